`default_nettype none
module derot_slice #(
    parameter int IQ_W = 10,
    parameter int T_DS = 47   // odd, from p + 15 to 57
) (
    // gated derotation clock
    input  wire clk,
    input  wire rst_n,
    // error slot start
    input  wire       err_start,
    input  wire [1:0] err_blk,
    // carrier phase
    input  wire        phi_valid,
    input  wire [1:0]  phi_blk,
    input  wire [15:0] phi,
    // block metadata
    input  wire [3:0]      meta_mode,        // 0 oqpsk, 1 8psk
    input  wire [3:0][7:0] meta_llr_scale,   // 16 is 1.0
    // u_sym port 1
    output logic        sym1_csb,
    output logic [7:0]  sym1_addr,
    input  wire  [31:0] sym1_dout,
    // u_sym port 0
    output logic        sym0_csb_der,
    output logic        sym0_web_der,
    output logic [7:0]  sym0_addr_der,
    output logic [31:0] sym0_din_der,
    input  wire  [31:0] sym0_dout,
    // error slot input
    output logic signed [IQ_W-1:0] es_re,
    output logic signed [IQ_W-1:0] es_im,
    // soft beats
    output logic        fifo_wr,
    output logic [31:0] fifo_wdata
);

  // decision radius and error gain
  localparam int A = 48 << (IQ_W - 9);
  localparam int A_Q = (A * 46341 + 32768) >> 16;   // A / sqrt(2)
  localparam int A_C = (A * 60547 + 32768) >> 16;   // A cos(pi/8)
  localparam int A_S = (A * 25080 + 32768) >> 16;   // A sin(pi/8)
  localparam int ERR_SHIFT = 2;

  // schedule, cycles after err_start
  localparam int RD_LOAD = T_DS - 1;      // port 1 address registered for sample 0
  localparam int SLICE = T_DS + 4;        // sample 0's derotated value on the slicer
  localparam int ASSEMBLE = T_DS + 8;     // sample 0's llrs complete
  localparam int ERR_RD_LOAD = 63;        // port 0 address registered for symbol 0's error
  localparam int ROT_IN = 66;             // symbol 0's error on the rotation's input
  localparam int LAST = 260;              // es back to zero

  localparam logic signed [IQ_W:0] E_Q = (IQ_W+1)'(A_Q);
  localparam logic signed [IQ_W:0] E_C = (IQ_W+1)'(A_C);
  localparam logic signed [IQ_W:0] E_S = (IQ_W+1)'(A_S);

  // schedule
  logic       active;
  logic [8:0] cnt;
  logic       mode_q;
  logic [7:0] scale_q;
  logic [8:0] rd_j;
  logic [8:0] sl_j;
  logic [8:0] as_j;
  logic [8:0] err_rd_i;
  logic [8:0] rot_p;
  logic       rd_on;
  logic       sl_on;
  logic       as_on;
  logic       err_rd_on;
  logic       rot_on;

  // derotation
  logic [9:0]              a10;
  logic signed [15:0]      cos_phi;
  logic signed [15:0]      sin_phi;
  logic signed [IQ_W-1:0]  r_re;
  logic signed [IQ_W-1:0]  r_im;

  // slicer
  logic signed [IQ_W:0]    abs_diff;
  logic                    big_re;
  logic signed [IQ_W:0]    e_big_re;
  logic signed [IQ_W:0]    e_small_re;
  logic signed [IQ_W:0]    e_big_im;
  logic signed [IQ_W:0]    e_small_im;
  logic signed [IQ_W:0]    e_q_re;
  logic signed [IQ_W:0]    e_q_im;
  logic signed [IQ_W-1:0]  e_re;
  logic signed [IQ_W-1:0]  e_im;
  logic signed [IQ_W-1:0]  e_hold_re;
  logic signed [IQ_W-1:0]  e_hold_im;

  // llrs
  logic signed [IQ_W-1:0]  l1_re;
  logic signed [IQ_W-1:0]  l1_im;
  logic signed [IQ_W:0]    l1_diff;
  logic signed [IQ_W+8:0]  l2_re;
  logic signed [IQ_W+8:0]  l2_im;
  logic signed [IQ_W+9:0]  sector_product;
  logic signed [IQ_W:0]    l2_sector;
  logic signed [IQ_W+9:0]  l3_sector;
  logic [4:0]              l3_re;
  logic [4:0]              l3_im;
  logic [4:0]              l4_re;
  logic [4:0]              l4_im;
  logic [4:0]              l4_sector;
  logic [4:0]              b0_hold;
  logic [14:0]             symbol;
  logic [14:0]             symbol_hold;

  // error stream
  logic                    rot_even;
  logic                    rot_odd;
  logic signed [IQ_W-1:0]  eq_hold;
  logic signed [IQ_W-1:0]  rot_in_re;
  logic signed [IQ_W-1:0]  rot_in_im;
  logic signed [IQ_W-1:0]  rot_re;
  logic signed [IQ_W-1:0]  rot_im;
  logic                    es_on;

  // phi is sampled at a fixed cycle instead of on phi_valid, because the schedule always
  // puts this block's phase there and the next block's later
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    unused_phi_valid;
  logic [1:0]              unused_phi_blk;
  logic [31:0]             sym0_word;
  logic [31:0]             sym1_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_phi_valid = phi_valid;
  assign unused_phi_blk = phi_blk;
  assign sym0_word = sym0_dout;
  assign sym1_word = sym1_dout;

  // schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      cnt     <= '0;
      mode_q  <= 1'b0;
    end else if (err_start) begin
      active  <= 1'b1;
      cnt     <= 9'd1;
      mode_q  <= meta_mode[err_blk];
    end else if (active) begin
      cnt <= cnt + 9'd1;
      if (cnt == 9'(LAST - 1)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (err_start) begin
      scale_q <= meta_llr_scale[err_blk];
    end
  end

  // step indices
  always_comb begin
    rd_j      = cnt - 9'(RD_LOAD);
    sl_j      = cnt - 9'(SLICE);
    as_j      = cnt - 9'(ASSEMBLE);
    err_rd_i  = cnt - 9'(ERR_RD_LOAD);
    rot_p     = cnt - 9'(ROT_IN - 1);
    rd_on     = active && cnt >= 9'(RD_LOAD) && rd_j <= 9'd191 && (!mode_q || !rd_j[0]);
    sl_on     = active && cnt >= 9'(SLICE) && sl_j <= 9'd191;
    as_on     = active && cnt >= 9'(ASSEMBLE) && as_j <= 9'd191;
    err_rd_on = active && cnt >= 9'(ERR_RD_LOAD) && err_rd_i <= 9'd190 && !err_rd_i[0];
    rot_on    = active && cnt >= 9'(ROT_IN - 1) && rot_p <= 9'd191;
  end

  // sample reads, port 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym1_csb  <= 1'b1;
      sym1_addr <= '0;
    end else begin
      sym1_csb  <= !rd_on;
      sym1_addr <= rd_on ? rd_j[7:0] : 8'd0;
    end
  end

  // sin and cos of phi
  always_ff @(posedge clk) begin
    if (active && cnt == 9'(T_DS)) begin
      a10 <= 10'((phi + 16'd32) >> 6);
    end
  end

  sincos_rom u_sincos (
      .clk  (clk),
      .angle(a10),
      .cos_q(cos_phi),
      .sin_q(sin_phi)
  );

  // derotation
  cmul #(
      .AW    (IQ_W),
      .BW    (16),
      .OW    (IQ_W),
      .SHIFT (14),
      .CONJ_A(1'b0),
      .CONJ_B(1'b1)
  ) u_derotate (
      .clk (clk),
      .a_re(sym1_word[IQ_W-1:0]),
      .a_im(sym1_word[16+IQ_W-1:16]),
      .b_re(cos_phi),
      .b_im(sin_phi),
      .p_re(r_re),
      .p_im(r_im)
  );

  // slicer and error
  // both candidate errors are formed side by side, so the sector choice is a select at the
  // end rather than a chain of adders
  always_comb begin
    case ({r_re[IQ_W-1], r_im[IQ_W-1]})
      2'b00: abs_diff = (IQ_W+1)'(r_re) - (IQ_W+1)'(r_im);
      2'b01: abs_diff = (IQ_W+1)'(r_re) + (IQ_W+1)'(r_im);
      2'b10: abs_diff = -(IQ_W+1)'(r_re) - (IQ_W+1)'(r_im);
      default: abs_diff = (IQ_W+1)'(r_im) - (IQ_W+1)'(r_re);
    endcase
    big_re = !abs_diff[IQ_W];
    e_big_re   = (r_re[IQ_W-1] ? -E_C : E_C) - (IQ_W+1)'(r_re);
    e_small_re = (r_re[IQ_W-1] ? -E_S : E_S) - (IQ_W+1)'(r_re);
    e_big_im   = (r_im[IQ_W-1] ? -E_C : E_C) - (IQ_W+1)'(r_im);
    e_small_im = (r_im[IQ_W-1] ? -E_S : E_S) - (IQ_W+1)'(r_im);
    e_q_re     = (r_re[IQ_W-1] ? -E_Q : E_Q) - (IQ_W+1)'(r_re);
    e_q_im     = (r_im[IQ_W-1] ? -E_Q : E_Q) - (IQ_W+1)'(r_im);
    if (!mode_q) begin
      e_re = sat_w(e_q_re);
      e_im = sat_w(e_q_im);
    end else if (big_re) begin
      e_re = sat_w(e_big_re);
      e_im = sat_w(e_small_im);
    end else begin
      e_re = sat_w(e_small_re);
      e_im = sat_w(e_big_im);
    end
  end

  // error hold
  always_ff @(posedge clk) begin
    if (sl_on && !sl_j[0]) begin
      e_hold_re <= e_re;
      e_hold_im <= e_im;
    end
  end

  // error writes and reads, port 0
  // errors are written in odd cycles and read back in even ones, which needs T_DS odd
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym0_csb_der  <= 1'b1;
      sym0_web_der  <= 1'b0;
      sym0_addr_der <= '0;
      sym0_din_der  <= '0;
    end else if (sl_on && sl_j[0]) begin
      sym0_csb_der  <= 1'b0;
      sym0_web_der  <= 1'b0;
      sym0_addr_der <= {sl_j[7:1], 1'b0};
      sym0_din_der  <= {16'(mode_q ? e_hold_im : e_im), 16'(e_hold_re)};
    end else if (err_rd_on) begin
      sym0_csb_der  <= 1'b0;
      sym0_web_der  <= 1'b1;
      sym0_addr_der <= err_rd_i[7:0];
      sym0_din_der  <= '0;
    end else begin
      sym0_csb_der  <= 1'b1;
      sym0_web_der  <= 1'b0;
      sym0_addr_der <= '0;
      sym0_din_der  <= '0;
    end
  end

  // llrs
  assign sector_product = l1_diff * $signed(10'd181);

  always_ff @(posedge clk) begin
    l1_re     <= r_re;
    l1_im     <= r_im;
    l1_diff   <= abs_diff;
    l2_re     <= l1_re * $signed({1'b0, scale_q});
    l2_im     <= l1_im * $signed({1'b0, scale_q});
    l2_sector <= (IQ_W+1)'(sector_product >>> 8);
    l3_re     <= llr5(32'(l2_re));
    l3_im     <= llr5(32'(l2_im));
    l3_sector <= l2_sector * $signed({1'b0, scale_q});
    l4_re     <= l3_re;
    l4_im     <= l3_im;
    l4_sector <= llr5(32'(l3_sector));
  end

  // soft beats
  always_comb begin
    if (mode_q) begin
      symbol = {l4_im, l4_re, l4_sector};
    end else begin
      symbol = {5'd0, l4_im, b0_hold};
    end
  end

  always_ff @(posedge clk) begin
    if (as_on && !as_j[0]) begin
      b0_hold <= l4_re;
    end
    if (as_on && as_j[0] == !mode_q && !as_j[1]) begin
      symbol_hold <= symbol;
    end
    if (as_on && as_j[0] == !mode_q && as_j[1]) begin
      fifo_wdata <= {as_j[7:2] == 6'd0, mode_q, symbol, symbol_hold};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= 1'b0;
    end else begin
      fifo_wr <= as_on && as_j[0] == !mode_q && as_j[1];
    end
  end

  // error stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_even <= 1'b0;
      rot_odd  <= 1'b0;
      es_on    <= 1'b0;
    end else begin
      rot_even <= rot_on && !rot_p[0];
      rot_odd  <= rot_on && rot_p[0] && !mode_q;
      es_on    <= active && cnt >= 9'(ROT_IN + 1) && cnt <= 9'(LAST - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rot_even) begin
      eq_hold <= sym0_word[16+IQ_W-1:16];
    end
  end

  always_comb begin
    rot_in_re = '0;
    rot_in_im = '0;
    if (rot_even) begin
      rot_in_re = sym0_word[IQ_W-1:0];
      rot_in_im = mode_q ? sym0_word[16+IQ_W-1:16] : '0;
    end else if (rot_odd) begin
      rot_in_im = eq_hold;
    end
  end

  cmul #(
      .AW    (IQ_W),
      .BW    (16),
      .OW    (IQ_W),
      .SHIFT (14 - ERR_SHIFT),
      .CONJ_A(1'b0),
      .CONJ_B(1'b0)
  ) u_rotate (
      .clk (clk),
      .a_re(rot_in_re),
      .a_im(rot_in_im),
      .b_re(cos_phi),
      .b_im(sin_phi),
      .p_re(rot_re),
      .p_im(rot_im)
  );

  // es must be zero from reset on, because it is ored with the intake samples
  assign es_re = es_on ? rot_re : '0;
  assign es_im = es_on ? rot_im : '0;

  // helpers
  function automatic logic signed [IQ_W-1:0] sat_w(input logic signed [IQ_W:0] value);
    if (value > (IQ_W+1)'((1 << (IQ_W - 1)) - 1)) begin
      return IQ_W'((1 << (IQ_W - 1)) - 1);
    end else if (value < -(IQ_W+1)'(1 << (IQ_W - 1))) begin
      return IQ_W'(-(1 << (IQ_W - 1)));
    end else begin
      return value[IQ_W-1:0];
    end
  endfunction

  function automatic logic [4:0] llr5(input logic signed [31:0] product);
    logic signed [31:0] rounded;
    rounded = (product + 32'sd8) >>> 4;
    if (rounded > 32'sd15) begin
      return 5'd15;
    end else if (rounded < -32'sd15) begin
      return 5'h11;
    end else begin
      return rounded[4:0];
    end
  endfunction

endmodule
`default_nettype wire
