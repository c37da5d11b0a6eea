`default_nettype none
module coef_update #(
    parameter int IQ_W = 10
) (
    // clock and reset
    input  wire                   clk,
    input  wire                   rst_n,

    // error elements from perbin
    input  wire                   ue_valid,
    input  wire       [7:0]       ue_idx,
    input  wire       [1:0]       ue_blk,
    input  wire signed [IQ_W-1:0] ue_re,
    input  wire signed [IQ_W-1:0] ue_im,
    input  wire       [31:0]      ue_w,

    // step size and adaptation
    input  wire [3:0][4:0]        meta_mu,
    input  wire [3:0]             meta_adapt,

    // u_coef port 1 address
    input  wire                   coef1_csb,
    input  wire       [7:0]       coef1_addr,

    // u_spec port 1
    output logic                  spec1_csb,
    output logic      [8:0]       spec1_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire       [31:0]      spec1_dout,
    /* verilator lint_on UNUSEDSIGNAL */

    // u_coef port 0
    output logic                  coef0_csb,
    output logic                  coef0_web,
    output logic      [7:0]       coef0_addr,
    output logic      [31:0]      coef0_din,
    input  wire       [31:0]      coef0_dout,

    // apb coefficient access
    input  wire                   coef_req,
    input  wire                   coef_we,
    input  wire       [7:0]       coef_addr,
    input  wire       [31:0]      coef_wdata,
    output logic                  coef_ack,
    output logic      [31:0]      coef_rdata,
    output logic                  coef_busy
);

  localparam int PW = 2 * IQ_W;
  localparam int SW = 2 * IQ_W + 1;
  localparam int AW = 2 * IQ_W + 3;   // coefficient, step and rounding bit

  typedef enum logic [2:0] {
    IDLE,
    PEND,
    ISSUED,
    RWAIT,
    DONE
  } apb_state_t;

  // update pipeline
  logic                   valid_2;
  logic [7:0]             idx_2;
  logic [1:0]             blk_2;
  logic signed [IQ_W-1:0] e_re_2;
  logic signed [IQ_W-1:0] e_im_2;

  logic                   valid_3;
  logic [7:0]             idx_3;
  logic [1:0]             blk_3;
  logic signed [IQ_W-1:0] e_re_3;
  logic signed [IQ_W-1:0] e_im_3;
  logic [31:0]            w_3;

  logic                   valid_4;
  logic [7:0]             idx_4;
  logic [1:0]             blk_4;
  logic [31:0]            w_4;
  logic signed [PW-1:0]   prod_rr;
  logic signed [PW-1:0]   prod_ii;
  logic signed [PW-1:0]   prod_ri;
  logic signed [PW-1:0]   prod_ir;

  logic                   valid_5;
  logic [7:0]             idx_5;
  logic [1:0]             blk_5;
  logic [31:0]            w_5;
  logic signed [SW-1:0]   grad_re;
  logic signed [SW-1:0]   grad_im;

  logic                   valid_6;
  logic [7:0]             idx_6;
  logic [1:0]             blk_6;
  logic [31:0]            w_6;
  logic signed [SW-1:0]   step_re;
  logic signed [SW-1:0]   step_im;
  logic                   round_re;
  logic                   round_im;

  // stage arithmetic
  logic signed [IQ_W-1:0] z_re;
  logic signed [IQ_W-1:0] z_im;
  logic [4:0]             mu_5;
  logic signed [31:0]     grad_re_wide;
  logic signed [31:0]     grad_im_wide;
  logic signed [AW-1:0]   sum_re;
  logic signed [AW-1:0]   sum_im;
  logic signed [15:0]     new_re;
  logic signed [15:0]     new_im;
  logic                   write_back;

  // apb access
  apb_state_t             state;
  logic                   apb_on_port;
  logic                   take;
  logic                   hazard;
  logic                   kill;
  logic [7:0]             pos_a;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      bitrev8[b] = value[7 - b];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [AW-1:0] value);
    if (value > AW'(32767)) begin
      return 16'sd32767;
    end
    if (value < -AW'(32768)) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // z read
  assign spec1_csb = ~ue_valid;
  assign spec1_addr = {ue_blk[0], ue_idx};

  // pipeline valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_2 <= ue_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  // products and step
  assign z_re = spec1_dout[IQ_W-1:0];
  assign z_im = spec1_dout[16+IQ_W-1:16];
  assign mu_5 = meta_mu[blk_5];
  assign grad_re_wide = 32'(grad_re);
  assign grad_im_wide = 32'(grad_im);

  always_ff @(posedge clk) begin
    idx_2  <= ue_idx;
    blk_2  <= ue_blk;
    e_re_2 <= ue_re;
    e_im_2 <= ue_im;

    idx_3  <= idx_2;
    blk_3  <= blk_2;
    e_re_3 <= e_re_2;
    e_im_3 <= e_im_2;
    w_3    <= ue_w;

    // conj(z) e
    idx_4   <= idx_3;
    blk_4   <= blk_3;
    w_4     <= w_3;
    prod_rr <= z_re * e_re_3;
    prod_ii <= z_im * e_im_3;
    prod_ri <= z_re * e_im_3;
    prod_ir <= z_im * e_re_3;

    idx_5   <= idx_4;
    blk_5   <= blk_4;
    w_5     <= w_4;
    grad_re <= SW'(prod_rr) + SW'(prod_ii);
    grad_im <= SW'(prod_ri) - SW'(prod_ir);

    // shift by mu, rounded
    idx_6    <= idx_5;
    blk_6    <= blk_5;
    w_6      <= w_5;
    step_re  <= SW'(grad_re_wide >>> mu_5);
    step_im  <= SW'(grad_im_wide >>> mu_5);
    round_re <= (mu_5 != 5'd0) && grad_re_wide[mu_5 - 5'd1];
    round_im <= (mu_5 != 5'd0) && grad_im_wide[mu_5 - 5'd1];
  end

  assign sum_re = AW'(signed'(w_6[15:0])) + AW'(step_re) + AW'({1'b0, round_re});
  assign sum_im = AW'(signed'(w_6[31:16])) + AW'(step_im) + AW'({1'b0, round_im});
  assign new_re = sat16(sum_re);
  assign new_im = sat16(sum_im);
  assign write_back = valid_6 & meta_adapt[blk_6];

  // apb access arbitration
  // an apb access waits while its bin is read on port 1 or is inside the update pipeline, so
  // that a write lands after the bin's update and never under it
  assign pos_a = bitrev8(coef_addr);
  assign hazard = (~coef1_csb & (coef1_addr == coef_addr))
                | (ue_valid & (ue_idx == pos_a))
                | (valid_2 & (idx_2 == pos_a))
                | (valid_3 & (idx_3 == pos_a))
                | (valid_4 & (idx_4 == pos_a))
                | (valid_5 & (idx_5 == pos_a));
  assign take = coef_req & ((state == IDLE) | (state == PEND)) & ~write_back & ~hazard;
  assign kill = apb_on_port & ~coef1_csb & (coef1_addr == coef0_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      apb_on_port <= 1'b0;
      coef_ack    <= 1'b0;
    end else begin
      apb_on_port <= take;
      coef_ack    <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ISSUED;
          end else if (coef_req) begin
            state <= PEND;
          end
        end
        PEND: begin
          if (take) begin
            state <= ISSUED;
          end
        end
        ISSUED: begin
          if (kill) begin
            state <= PEND;
          end else if (coef_we) begin
            state    <= DONE;
            coef_ack <= 1'b1;
          end else begin
            state <= RWAIT;
          end
        end
        RWAIT: begin
          state    <= DONE;
          coef_ack <= 1'b1;
        end
        default: begin
          if (!coef_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign coef_rdata = coef0_dout;
  // coef_busy has no register, because it must turn this unit's clock on while it is off
  assign coef_busy = coef_req | (state != IDLE);

  // port 0
  logic coef0_csb_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_csb_q <= 1'b1;
      coef0_web   <= 1'b1;
    end else begin
      coef0_csb_q <= ~(write_back | take);
      if (write_back) begin
        coef0_web <= 1'b0;
      end else if (take) begin
        coef0_web <= ~coef_we;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      coef0_addr <= bitrev8(idx_6);
      coef0_din  <= {new_im, new_re};
    end else if (take) begin
      coef0_addr <= coef_addr;
      coef0_din  <= coef_wdata;
    end
  end

  // port 1 drives a same-address read only in this cycle, so the collision is caught by
  // forcing csb0 high and the access retries
  assign coef0_csb = coef0_csb_q | kill;

endmodule
`default_nettype wire
