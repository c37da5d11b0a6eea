`default_nettype none
//! Complex multiplier with rounding and saturation, two register stages.
//!
//! p = sat_OW(rnd(a * b, SHIFT)), with either operand optionally conjugated. Shared by the twiddle
//! stages of both transforms, the per-bin products, the coefficient update and the carrier
//! rotations, so that every product in the lane rounds the same way as the model
//! (round half up, then clamp).
//!
//! Stage 1 registers the four real products, stage 2 the rounded, clamped sums. One multiply per
//! stage: a 10 x 16 product alone takes about 6 ns at the slow corner, and the 27-bit sum with its
//! rounding and clamp about 4 ns, so the two cannot share a 12.5 ns cycle once clock-to-q, setup,
//! uncertainty and derates are paid. A conjugate is applied to the sums, never by negating an
//! operand, because the most negative operand has no positive twin.
module cmul #(
    parameter int AW = 10,      //! width of a (signed)
    parameter int BW = 16,      //! width of b (signed)
    parameter int OW = 10,      //! width of the product (signed)
    parameter int SHIFT = 14,   //! right shift with rounding, at least 1
    parameter bit CONJ_A = 1'b0,
    parameter bit CONJ_B = 1'b0
) (
    input  wire                 clk,
    input  wire signed [AW-1:0] a_re,
    input  wire signed [AW-1:0] a_im,
    input  wire signed [BW-1:0] b_re,
    input  wire signed [BW-1:0] b_im,
    output logic signed [OW-1:0] p_re,   //! two cycles after the operands
    output logic signed [OW-1:0] p_im
);

  localparam int PW = AW + BW;
  localparam int SW = PW + 1;
  localparam logic signed [SW-1:0] HALF = SW'(1) <<< (SHIFT - 1);
  localparam logic signed [SW-SHIFT-1:0] OMAX = (SW-SHIFT)'((1 << (OW - 1)) - 1);
  localparam logic signed [SW-SHIFT-1:0] OMIN = -(SW-SHIFT)'(1 << (OW - 1));

  logic signed [PW-1:0] prod_rr;
  logic signed [PW-1:0] prod_ii;
  logic signed [PW-1:0] prod_ri;
  logic signed [PW-1:0] prod_ir;
  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;
  logic signed [SW-SHIFT-1:0] rnd_re;
  logic signed [SW-SHIFT-1:0] rnd_im;

  // ------------------------------------------------------------------ stage 1: real products
  always_ff @(posedge clk) begin
    prod_rr <= a_re * b_re;
    prod_ii <= a_im * b_im;
    prod_ri <= a_re * b_im;
    prod_ir <= a_im * b_re;
  end

  // ------------------------------------------------------------------ stage 2: sums, rounding, clamp
  always_comb begin
    if (!CONJ_A && !CONJ_B) begin
      sum_re = SW'(prod_rr) - SW'(prod_ii);
      sum_im = SW'(prod_ri) + SW'(prod_ir);
    end else if (CONJ_A && !CONJ_B) begin
      sum_re = SW'(prod_rr) + SW'(prod_ii);
      sum_im = SW'(prod_ri) - SW'(prod_ir);
    end else if (!CONJ_A && CONJ_B) begin
      sum_re = SW'(prod_rr) + SW'(prod_ii);
      sum_im = SW'(prod_ir) - SW'(prod_ri);
    end else begin
      sum_re = SW'(prod_rr) - SW'(prod_ii);
      sum_im = -(SW'(prod_ri) + SW'(prod_ir));
    end
    rnd_re = (SW-SHIFT)'((sum_re + HALF) >>> SHIFT);
    rnd_im = (SW-SHIFT)'((sum_im + HALF) >>> SHIFT);
  end

  always_ff @(posedge clk) begin
    if (rnd_re > OMAX) begin
      p_re <= OMAX[OW-1:0];
    end else if (rnd_re < OMIN) begin
      p_re <= OMIN[OW-1:0];
    end else begin
      p_re <= rnd_re[OW-1:0];
    end
    if (rnd_im > OMAX) begin
      p_im <= OMAX[OW-1:0];
    end else if (rnd_im < OMIN) begin
      p_im <= OMIN[OW-1:0];
    end else begin
      p_im <= rnd_im[OW-1:0];
    end
  end

endmodule
`default_nettype wire
