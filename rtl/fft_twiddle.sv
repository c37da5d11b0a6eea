`default_nettype none
//! Twiddle stage between two radix-2^2 pairs of a transform: y = sat_W(rnd(x W, 14)), with
//! W = C - jS in fft_fwd and C + jS in fft_inv, two cycles from x to y (rtl/cmul.sv).
//!
//! Pass p (0, 1, 2) follows the pair with delays 128/64, 32/16 or 8/4 in the forward
//! transform, and comes before the pair with the same delays in the inverse. At position q of
//! a span of 256 >> 2p positions it multiplies by W_256^e with e = n (k1 + 2 k2) 4^p, where
//! n = q mod (span / 4), k1 = bit (span / 2) and k2 = bit (span / 4) of q (the position's
//! radix-2^2 digits). The largest exponent is 189, so one quarter-wave table covers all.
//!
//! The exponent comes from a counter that runs three cycles ahead of the data: one cycle
//! forms e (n, 2n or 3n, a short add), two more read the table, so the twiddle reaches the
//! multiplier with the element and the stage adds only the multiplier's two cycles to the
//! data path.
module fft_twiddle #(
    parameter int IQ_W = 10,
    parameter int PASS = 0,       //! 0, 1 or 2
    parameter bit INV = 1'b0,     //! conjugate twiddles (inverse transform)
    parameter int OFFSET = 4      //! cycles from the unit's input to this stage's input, >= 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sync,   //! the unit's input carries position 0 of a block
    input  wire signed [IQ_W-1:0] x_re,
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] y_re,  //! OFFSET + 2 cycles after the unit's input
    output logic signed [IQ_W-1:0] y_im
);

  localparam int CW = 8 - 2 * PASS;          // position bits within a span
  localparam int NW = CW - 2;                // bits of n
  localparam logic [CW-1:0] START = CW'(4 - OFFSET);

  logic [CW-1:0]       ahead;                // position at the multiplier three cycles later
  logic [CW-1:0]       product;              // n (k1 + 2 k2)
  logic [7:0]          angle;
  logic signed [15:0]  tw_cos;
  logic signed [15:0]  tw_sin;

  // ------------------------------------------------------------------ exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= '0;
    end else if (sync) begin
      ahead <= START;
    end else begin
      ahead <= ahead + CW'(1);
    end
  end

  always_comb begin
    product = '0;
    if (ahead[CW-1]) begin
      product = product + CW'(ahead[NW-1:0]);
    end
    if (ahead[CW-2]) begin
      product = product + CW'({ahead[NW-1:0], 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    angle <= 8'(product) << (2 * PASS);
  end

  fft_twiddle_rom u_rom (
      .clk  (clk),
      .angle(angle),
      .cos_q(tw_cos),
      .sin_q(tw_sin)
  );

  // ------------------------------------------------------------------ product
  cmul #(
      .AW    (IQ_W),
      .BW    (16),
      .OW    (IQ_W),
      .SHIFT (14),
      .CONJ_A(1'b0),
      .CONJ_B(!INV)
  ) u_mul (
      .clk (clk),
      .a_re(x_re),
      .a_im(x_im),
      .b_re(tw_cos),
      .b_im(tw_sin),
      .p_re(y_re),
      .p_im(y_im)
  );

endmodule
`default_nettype wire
