`default_nettype none
//! Per-bin stage: the timing offset's phase ramp and the adaptive coefficient, between the two
//! transforms.
//!
//! For every data element on the forward transform's output (position p, bin k = bitrev8(p)),
//! Z = X R(k) with R(k) = exp(-j 2 pi k' tau / 256) from the shared sine/cosine table, Z is written
//! to u_spec at {blk[0], p} for the block's later update, and Y = Z W(k) goes to the inverse
//! transform with the element's tags. Error elements read W(k) as well and leave on ue_* towards
//! coef_update. Both products go through cmul (rounded, clamped, two stages each).
//!
//! Latency. y carries the element that was on fo four cycles earlier: two for X R, two for Z W,
//! the figure that the critical loop's budget allows (the architecture, section 2). That needs
//! W(k) in the cycle Z leaves its multiplier, two cycles after fo, which is exactly the macro's
//! read latency. So u_coef port 1 is addressed in the cycle the element is on fo: the address is
//! fo_idx bit-reversed (wiring from the forward transform's output flops) and the chip select one
//! gate, the only logic between a register and a macro pin in this unit. Registering them here
//! would cost the fifth cycle. coef_update watches the same two nets
//! to keep APB accesses off the address being read.
//!
//! The ramp must be ready with X. The table alone takes about 4.6 ns at the slow corner and the
//! angle needs a 9 x 16 product before it, so the two do not share a cycle: the angle of
//! position p is computed from position p - 2 and looked up while p - 1 is on fo. That holds inside a slot, where the forward transform emits 256
//! positions back to back. Position 0 has k = 0 and R = 1 exactly, so it is forced at the
//! multiplier. Position 1 has k' = -128, whose angle, (tau + 1) >> 1, is kept for each of the
//! four block numbers in a register, so its lookup starts from a flop while position 0 is on fo.
//!
//! Non-data elements enter the ramp multiplier as zero: Y and Z are then zero, and the multipliers
//! stay still through the error and idle slots.
module perbin #(
    parameter int IQ_W = 10
) (
    //! gclk_perbin, and the lane reset (asynchronous, active low)
    input  wire                    clk,
    input  wire                    rst_n,

    //! Forward transform output, one element a cycle. Positions of a slot come back to back;
    //! fo_valid is low or fo_kind idle in any cycle that carries no new element.
    input  wire                    fo_valid,
    input  wire                    fo_first,
    input  wire        [1:0]       fo_kind,    //! 0 idle, 1 data, 2 error
    input  wire        [1:0]       fo_blk,
    input  wire        [7:0]       fo_idx,
    input  wire signed [IQ_W-1:0]  fo_re,
    input  wire signed [IQ_W-1:0]  fo_im,

    //! Timing offset by block number (lane_seq), signed, 1/1024 sample; steady while the block's
    //! data slot passes
    input  wire [3:0][15:0]        meta_tau,

    //! To the inverse transform: the element that was on fo four cycles earlier, Y for data and
    //! zero for valid error and idle elements
    output logic                   y_valid,
    output logic                   y_first,
    output logic       [1:0]       y_kind,
    output logic       [1:0]       y_blk,
    output logic       [7:0]       y_idx,
    output logic signed [IQ_W-1:0] y_re,
    output logic signed [IQ_W-1:0] y_im,

    //! u_coef port 1: read of W(k) in the cycle the data or error element is on fo; dout two
    //! cycles later
    output logic                   coef1_csb,
    output logic       [7:0]       coef1_addr,
    input  wire        [31:0]      coef1_dout,

    //! u_spec port 0: write of Z two cycles after fo, {Zi, Zr} each sign-extended to 16 bits
    output logic                   spec0_csb,
    output logic                   spec0_web,
    output logic       [8:0]       spec0_addr,
    output logic       [31:0]      spec0_din,

    //! To coef_update: an error element one cycle after fo, and its W(k) one cycle after that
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

  // element tags, stage s holding the element that was on fo s cycles ago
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
  logic [17:0]       phase_ahead;       // bits 7:0 only carry the rounding half into bit 8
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

  // ------------------------------------------------------------------ tag pipeline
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

  // ------------------------------------------------------------------ coefficient read
  // single user of port 1, so the address is not zeroed between reads
  assign coef1_addr = bitrev8(fo_idx);
  assign coef1_csb = ~(fo_valid & ((fo_kind == KIND_DATA) | (fo_kind == KIND_ERROR)));

  // ------------------------------------------------------------------ ramp angle, two positions ahead
  // ph18 = (-k' tau) mod 2^18, angle = ((ph18 + 128) >> 8) mod 1024, k' the signed bin
  assign idx_ahead = fo_idx + 8'd2;
  assign bin_ahead = bitrev8(idx_ahead);
  assign tau_ahead = meta_tau[fo_blk];
  assign phase_ahead = 18'd128 - 18'(signed'(bin_ahead)) * 18'(signed'(tau_ahead));
  assign angle_ahead = phase_ahead[17:8];

  always_ff @(posedge clk) begin
    angle_q <= angle_ahead;
  end

  // position 1, bin 128: ph18 = 128 tau, so the angle is bits 10:1 of tau + 1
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

  // ------------------------------------------------------------------ Z = X R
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

  // ------------------------------------------------------------------ spectrum store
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

  // ------------------------------------------------------------------ Y = Z W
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

  // ------------------------------------------------------------------ error elements to the update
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
