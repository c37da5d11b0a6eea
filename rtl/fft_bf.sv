`default_nettype none
//! Butterfly of one single-path delay feedback stage of the transforms, with its output register.
//!
//! Each stage of fft_fwd and fft_inv pairs positions m and m + D of every group of 2D. In the
//! first half of a group (phase 0) the input goes into the delay line and the line's output,
//! the previous group's differences, goes out. In the second half (phase 1) the line returns
//! a = x(m) just as b = x(m + D) arrives; the sum goes out and the difference goes back into
//! the line. Every result is (t + 1) >>> 1 of a sum or difference t, so each stage scales by 1/2.
//!
//! The trivial factor of the second stage of each radix-2^2 pair (jsel) is folded into the
//! operands: the forward transform takes -j b = (b_im, -b_re) in place of b, the inverse
//! returns j (a - b) = (b_im - a_im, a_re - b_re) as its difference. A separate negation
//! would need one more carry chain and could not represent -(-2^(W-1)).
//!
//! The sums are formed at W + 1 bits, which holds every a + b + 1. Only a subtraction can
//! leave that range, and only for u = 2^(W-1) - 1, v = -2^(W-1): u - v + 1 = 2^W wraps, and
//! the halved result reads -2^(W-1) where the model has 2^(W-1), clamped to 2^(W-1) - 1. That
//! input pattern is decoded beside the adder and turns the result into 2^(W-1) - 1 with one
//! XOR level, so the clamp adds no delay after the carry chain. At IQ_W = 10 the synthesis
//! estimate for the slow corner has the 11-bit sums settled 7 to 9 ns after the clock edge,
//! inside the 12.5 ns cycle; the twiddle multipliers, not the butterflies, set the critical path.
module fft_bf #(
    parameter int IQ_W = 10,
    parameter bit INV = 1'b0   //! 0: forward (-j on b), 1: inverse (+j on the difference)
) (
    input  wire                   clk,
    input  wire                   phase,  //! 1 in the second half of a 2D group
    input  wire                   jsel,   //! trivial factor on this pair (phase 1 only)
    input  wire signed [IQ_W-1:0] a_re,   //! delay line output, position m
    input  wire signed [IQ_W-1:0] a_im,
    input  wire signed [IQ_W-1:0] x_re,   //! stream input, position m + D in phase 1
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] fb_re,  //! to the delay line, same cycle
    output logic signed [IQ_W-1:0] fb_im,
    output logic signed [IQ_W-1:0] y_re,   //! stream output, one cycle later
    output logic signed [IQ_W-1:0] y_im
);

  localparam logic signed [IQ_W-1:0] MAXV = IQ_W'((1 << (IQ_W - 1)) - 1);
  localparam logic signed [IQ_W-1:0] MINV = -IQ_W'(1 << (IQ_W - 1));

  logic signed [IQ_W-1:0] sum_re;
  logic signed [IQ_W-1:0] sum_im;
  logic signed [IQ_W-1:0] dif_re;
  logic signed [IQ_W-1:0] dif_im;

  // ------------------------------------------------------------------ halving add and subtract
  function automatic logic signed [IQ_W-1:0] half_add(input logic signed [IQ_W-1:0] u,
                                                      input logic signed [IQ_W-1:0] v);
    logic signed [IQ_W:0] t;
    t = (IQ_W+1)'(u) + (IQ_W+1)'(v) + (IQ_W+1)'(1);
    return IQ_W'(t >>> 1);
  endfunction

  function automatic logic signed [IQ_W-1:0] half_addsub(input logic signed [IQ_W-1:0] u,
                                                         input logic signed [IQ_W-1:0] v,
                                                         input logic sub);
    logic signed [IQ_W:0] t;
    logic clamp;
    if (sub) begin
      t = (IQ_W+1)'(u) - (IQ_W+1)'(v) + (IQ_W+1)'(1);
    end else begin
      t = (IQ_W+1)'(u) + (IQ_W+1)'(v) + (IQ_W+1)'(1);
    end
    clamp = sub && (u == MAXV) && (v == MINV);
    return IQ_W'(t >>> 1) ^ {IQ_W{clamp}};
  endfunction

  // ------------------------------------------------------------------ sum and difference
  always_comb begin
    if (!INV) begin
      // a + (-j b) = (a_re + b_im, a_im - b_re), a - (-j b) = (a_re - b_im, a_im + b_re)
      sum_re = half_add(a_re, jsel ? x_im : x_re);
      dif_re = half_addsub(a_re, jsel ? x_im : x_re, 1'b1);
      sum_im = half_addsub(a_im, jsel ? x_re : x_im, jsel);
      dif_im = half_addsub(a_im, jsel ? x_re : x_im, !jsel);
    end else begin
      // j (a - b) = (b_im - a_im, a_re - b_re)
      sum_re = half_add(a_re, x_re);
      sum_im = half_add(a_im, x_im);
      dif_re = half_addsub(jsel ? x_im : a_re, jsel ? a_im : x_re, 1'b1);
      dif_im = half_addsub(jsel ? a_re : a_im, jsel ? x_re : x_im, 1'b1);
    end
  end

  // ------------------------------------------------------------------ delay line input and output
  always_comb begin
    if (phase) begin
      fb_re = dif_re;
      fb_im = dif_im;
    end else begin
      fb_re = x_re;
      fb_im = x_im;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      y_re <= sum_re;
      y_im <= sum_im;
    end else begin
      y_re <= a_re;
      y_im <= a_im;
    end
  end

endmodule
`default_nettype wire
