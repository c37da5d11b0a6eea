`default_nettype none
module perbin #(
    parameter int IQ_W = 10
) (
    // gated clock and lane reset
    input  wire                    clk,
    input  wire                    rst_n,

    // forward transform output
    input  wire                    fo_valid,
    input  wire                    fo_first,
    input  wire        [1:0]       fo_kind,    // 0 idle, 1 data, 2 error
    input  wire        [1:0]       fo_blk,
    input  wire        [7:0]       fo_idx,
    input  wire signed [IQ_W-1:0]  fo_re,
    input  wire signed [IQ_W-1:0]  fo_im,

    // timing offset, 1/1024 sample
    input  wire [3:0][15:0]        meta_tau,

    // to the inverse transform
    output logic                   y_valid,
    output logic                   y_first,
    output logic       [1:0]       y_kind,
    output logic       [1:0]       y_blk,
    output logic       [7:0]       y_idx,
    output logic signed [IQ_W-1:0] y_re,
    output logic signed [IQ_W-1:0] y_im,

    // u_coef port 1
    output logic                   coef1_csb,
    output logic       [7:0]       coef1_addr,
    input  wire        [31:0]      coef1_dout,

    // u_spec port 0
    output logic                   spec0_csb,
    output logic                   spec0_web,
    output logic       [8:0]       spec0_addr,
    output logic       [31:0]      spec0_din,

    // error elements to coef_update
    output logic                   ue_valid,
    output logic       [7:0]       ue_idx,
    output logic       [1:0]       ue_blk,
    output logic signed [IQ_W-1:0] ue_re,
    output logic signed [IQ_W-1:0] ue_im,
    output logic       [31:0]      ue_w
);

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam int STAGES = 4;
  localparam logic signed [15:0] RAMP_ONE = 16'sd16384;

  // element tags
  logic              tag_valid [1:STAGES];
  logic              tag_first [1:STAGES];
  logic [1:0]        tag_kind  [1:STAGES];
  logic [1:0]        tag_blk   [1:STAGES];
  logic [7:0]        tag_idx   [1:STAGES];

  // ramp
  logic [7:0]        idx_ahead;
  logic [7:0]        bin_ahead;
  logic [15:0]       tau_ahead;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]       phase_ahead;       // bits 7:0 only round into bit 8
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]        angle_ahead;
  logic [9:0]        angle_q;
  logic [9:0]        second_angle [0:3];
  logic [9:0]        rom_angle;
  logic signed [15:0] rom_cos;
  logic signed [15:0] rom_sin;
  logic signed [15:0] ramp_re;
  logic signed [15:0] ramp_im;

  // products
  logic              fo_data;
  logic signed [IQ_W-1:0] x_re;
  logic signed [IQ_W-1:0] x_im;
  logic signed [IQ_W-1:0] z_re;
  logic signed [IQ_W-1:0] z_im;
  logic              spec_write;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      bitrev8[b] = value[7 - b];
    end
  endfunction

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        tag_valid[s] <= 1'b0;
        tag_first[s] <= 1'b0;
        tag_kind[s]  <= 2'd0;
        tag_blk[s]   <= 2'd0;
        tag_idx[s]   <= 8'd0;
      end
    end else begin
      tag_valid[1] <= fo_valid;
      tag_first[1] <= fo_first;
      tag_kind[1]  <= fo_kind;
      tag_blk[1]   <= fo_blk;
      tag_idx[1]   <= fo_idx;
      for (int s = 2; s <= STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
        tag_first[s] <= tag_first[s-1];
        tag_kind[s]  <= tag_kind[s-1];
        tag_blk[s]   <= tag_blk[s-1];
        tag_idx[s]   <= tag_idx[s-1];
      end
    end
  end

  // coefficient read
  // the port is addressed straight from fo, because a register would cost
  // a fifth cycle that the loop budget does not have
  assign coef1_addr = bitrev8(fo_idx);
  assign coef1_csb = ~(fo_valid & ((fo_kind == KIND_DATA) | (fo_kind == KIND_ERROR)));

  // ramp angle, two positions ahead
  // the lookup and the angle product do not fit one cycle, so the angle is formed two
  // positions ahead. ph18 = (-k' tau) mod 2^18 and angle = ((ph18 + 128) >> 8) mod 1024.
  assign idx_ahead = fo_idx + 8'd2;
  assign bin_ahead = bitrev8(idx_ahead);
  assign tau_ahead = meta_tau[fo_blk];
  assign phase_ahead = 18'd128 - 18'(signed'(bin_ahead)) * 18'(signed'(tau_ahead));
  assign angle_ahead = phase_ahead[17:8];

  always_ff @(posedge clk) begin
    angle_q <= angle_ahead;
  end

  // position 1 (bin 128) has its angle ready in a register per block, and position 0 is
  // forced to R = 1 at the multiplier
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      second_angle[b] <= 10'((meta_tau[b] + 16'd1) >> 1);
    end
  end

  assign rom_angle = fo_first ? second_angle[fo_blk] : angle_q;

  sincos_rom u_ramp_rom (
      .clk  (clk),
      .angle(rom_angle),
      .cos_q(rom_cos),
      .sin_q(rom_sin)
  );

  assign ramp_re = fo_first ? RAMP_ONE : rom_cos;
  assign ramp_im = fo_first ? 16'sd0 : rom_sin;

  // z = x r
  assign fo_data = fo_valid & (fo_kind == KIND_DATA);
  assign x_re = fo_data ? fo_re : '0;
  assign x_im = fo_data ? fo_im : '0;

  cmul #(
      .AW    (IQ_W),
      .BW    (16),
      .OW    (IQ_W),
      .SHIFT (14),
      .CONJ_A(1'b0),
      .CONJ_B(1'b0)
  ) u_ramp_mul (
      .clk (clk),
      .a_re(x_re),
      .a_im(x_im),
      .b_re(ramp_re),
      .b_im(ramp_im),
      .p_re(z_re),
      .p_im(z_im)
  );

  // spectrum store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_write <= 1'b0;
      spec0_csb  <= 1'b1;
    end else begin
      spec_write <= fo_data;
      spec0_csb  <= ~spec_write;
    end
  end

  assign spec0_web = 1'b0;
  assign spec0_addr = {tag_blk[2][0], tag_idx[2]};
  assign spec0_din = {{(16 - IQ_W){z_im[IQ_W-1]}}, z_im, {(16 - IQ_W){z_re[IQ_W-1]}}, z_re};

  // y = z w
  cmul #(
      .AW    (IQ_W),
      .BW    (16),
      .OW    (IQ_W),
      .SHIFT (11),
      .CONJ_A(1'b0),
      .CONJ_B(1'b0)
  ) u_coef_mul (
      .clk (clk),
      .a_re(z_re),
      .a_im(z_im),
      .b_re(coef1_dout[15:0]),
      .b_im(coef1_dout[31:16]),
      .p_re(y_re),
      .p_im(y_im)
  );

  assign y_valid = tag_valid[STAGES];
  assign y_first = tag_first[STAGES];
  assign y_kind = tag_kind[STAGES];
  assign y_blk = tag_blk[STAGES];
  assign y_idx = tag_idx[STAGES];

  // error elements to the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ue_valid <= 1'b0;
    end else begin
      ue_valid <= fo_valid & (fo_kind == KIND_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    ue_re <= fo_re;
    ue_im <= fo_im;
  end

  assign ue_idx = tag_idx[1];
  assign ue_blk = tag_blk[1];
  assign ue_w = coef1_dout;

endmodule
`default_nettype wire
