`default_nettype none
//! Complex square with renormalisation, for the carrier's power chain (two register stages).
//!
//! z = m^2 = (a^2 - b^2) + j 2ab of a normalised mantissa m = a + jb, kept as its top OUT_W bits
//! after a left shift of 0 to 4 places; the shift goes out with the result and becomes part of
//! the term's exponent. Because m has one part with no redundant sign bit, |m|^2 >= 2^(2 IN_W - 4)
//! and the larger part of z has at most 4 redundant sign bits, so a five-way select replaces a
//! barrel shifter. A zero input gives a zero result with the shift clamped at 4.
//!
//! Stage 1 registers the two real products, stage 2 the shift and the select: a 13 x 13 product
//! after its 13-bit pre-add is most of a 12.5 ns cycle at the slow corner, and the count and the
//! select, which drives 24 result bits, take about 3 ns more.
module carrier_square #(
    parameter int IN_W  = 12,   //! mantissa width in (signed)
    parameter int OUT_W = 12    //! mantissa width out (signed)
) (
    input  wire                    clk,
    input  wire signed [IN_W-1:0]  in_re,
    input  wire signed [IN_W-1:0]  in_im,
    output logic signed [OUT_W-1:0] out_re,   //! two cycles after the input
    output logic signed [OUT_W-1:0] out_im,
    output logic [2:0]              out_shift //! 0..4
);

  localparam int SW = 2 * IN_W + 1;

  logic signed [IN_W:0]    sum;
  logic signed [IN_W:0]    diff;
  logic signed [SW-1:0]    prod_re;
  logic signed [SW-1:0]    prod_ri;
  logic signed [SW-1:0]    sq_re;
  logic signed [SW-1:0]    sq_im;
  logic [3:0]              differ;
  logic [2:0]              shift;
  logic signed [OUT_W-1:0] sel_re;
  logic signed [OUT_W-1:0] sel_im;

  // ------------------------------------------------------------------ stage 1: products
  // a^2 - b^2 as (a + b)(a - b): two multipliers instead of three, and no wide subtraction
  // in stage 2, where the count and the select already take their share of the cycle
  assign sum  = (IN_W+1)'(in_re) + (IN_W+1)'(in_im);
  assign diff = (IN_W+1)'(in_re) - (IN_W+1)'(in_im);

  always_ff @(posedge clk) begin
    prod_re <= SW'(sum * diff);
    prod_ri <= SW'(in_re * in_im);
  end

  // ------------------------------------------------------------------ stage 2: count, select
  // |a^2 - b^2| <= 2^(2 IN_W - 2) and |2ab| <= 2^(2 IN_W - 1), so both fit SW bits.
  // differ[k] marks bit SW-2-k differing from the bit above it in either part; the first such
  // bit from the top is the shift.
  always_comb begin
    sq_re = prod_re;
    sq_im = prod_ri <<< 1;
    for (int k = 0; k < 4; k++) begin
      differ[k] = (sq_re[SW-2-k] ^ sq_re[SW-1-k]) | (sq_im[SW-2-k] ^ sq_im[SW-1-k]);
    end
    if (differ[0]) begin
      shift = 3'd0;
    end else if (differ[1]) begin
      shift = 3'd1;
    end else if (differ[2]) begin
      shift = 3'd2;
    end else if (differ[3]) begin
      shift = 3'd3;
    end else begin
      shift = 3'd4;
    end
    case (shift)
      3'd0: begin
        sel_re = sq_re[SW-1 -: OUT_W];
        sel_im = sq_im[SW-1 -: OUT_W];
      end
      3'd1: begin
        sel_re = sq_re[SW-2 -: OUT_W];
        sel_im = sq_im[SW-2 -: OUT_W];
      end
      3'd2: begin
        sel_re = sq_re[SW-3 -: OUT_W];
        sel_im = sq_im[SW-3 -: OUT_W];
      end
      3'd3: begin
        sel_re = sq_re[SW-4 -: OUT_W];
        sel_im = sq_im[SW-4 -: OUT_W];
      end
      default: begin
        sel_re = sq_re[SW-5 -: OUT_W];
        sel_im = sq_im[SW-5 -: OUT_W];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    out_re    <= sel_re;
    out_im    <= sel_im;
    out_shift <= shift;
  end

endmodule
`default_nettype wire
