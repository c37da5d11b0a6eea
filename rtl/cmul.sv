`default_nettype none
module cmul #(
    parameter int AW = 10,
    parameter int BW = 16,
    parameter int OW = 10,
    parameter int SHIFT = 14, // rounding shift, at least 1
    parameter bit CONJ_A = 1'b0,
    parameter bit CONJ_B = 1'b0
) (
    input  wire                 clk,
    input  wire signed [AW-1:0] a_re,
    input  wire signed [AW-1:0] a_im,
    input  wire signed [BW-1:0] b_re,
    input  wire signed [BW-1:0] b_im,
    output logic signed [OW-1:0] p_re,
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

  // real products
  // one multiply per stage, because a 10 x 16 product and the rounded 27-bit sum do not fit
  // one cycle together at the slow corner
  always_ff @(posedge clk) begin
    prod_rr <= a_re * b_re;
    prod_ii <= a_im * b_im;
    prod_ri <= a_re * b_im;
    prod_ir <= a_im * b_re;
  end

  // sums, rounding, clamp
  // a conjugate is applied to the sums, never by negating an operand, because the most
  // negative operand has no positive twin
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
