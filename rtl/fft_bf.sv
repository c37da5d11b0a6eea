`default_nettype none
//! Butterfly of one single-path delay feedback stage of the transforms, with its output register.
//!
//! Each stage of fft_fwd and fft_inv pairs positions m and m + D of every group of 2D. In the
//! first half of a group (phase 0) the input goes into the delay line and the line's output,
//! the previous group's differences, goes out. In the second half (phase 1) the line returns
//! a = x(m) just as b = x(m + D) arrives; the sum goes out and the difference goes back into
//! the line.
//!
//! A halving stage (HALVE = 1) gives (t + 1) >>> 1 of each sum or difference t; a full-size stage
//! (HALVE = 0) gives t saturated to IQ_W bits. Each transform chooses per stage (its HALVE mask):
//! fft_fwd halves in 5 of its 8 stages and fft_inv in 3, which keeps the signal within a few dB
//! of full scale all the way through instead of losing a bit per stage. The first design halved
//! in every stage; the bit-exact model's precision study then measured 11.8 dB noise-free MER at
//! IQ_W = 9 (8PSK), because a noise-like block leaves a transform that divides by 256 four bits
//! under full scale, and the inverse transform's output sat six bits under it. With the masks the
//! same study gives 27.5 dB (OQPSK) and 28.0 dB (8PSK). Rounding stays half up: its error has the
//! same mean square as an unbiased rule's, and with these masks its mean collects where the lane
//! discards it.
//!
//! The trivial factor of the second stage of each radix-2^2 pair (jsel) is folded into the
//! operands: the forward transform takes -j b = (b_im, -b_re) in place of b, the inverse
//! returns j (a - b) = (b_im - a_im, a_re - b_re) as its difference. A separate negation
//! would need one more carry chain and could not represent -(-2^(W-1)).
//!
//! The sums are formed at W + 1 bits, which holds every a + b + 1 and every a - b. Halving, only
//! a subtraction can leave W bits, and only for u = 2^(W-1) - 1, v = -2^(W-1): u - v + 1 = 2^W
//! wraps, and the halved result reads -2^(W-1) where the model has 2^(W-1), clamped to
//! 2^(W-1) - 1. That input pattern is decoded beside the adder and turns the result into
//! 2^(W-1) - 1 with one XOR level, so the clamp adds no delay after the carry chain. At full
//! size the overflow shows as bits W and W-1 of t differing, and a mux after the carry chain
//! replaces t by the limit of its sign. Synthesis for speed at the slow corner puts one whole
//! stage (IQ_W = 12, D = 8) at 3.6 ns full size against 4.1 ns halving (forward), 3.6 ns either
//! way (inverse), far inside the 12.5 ns cycle; built for area, as in the lane, the twiddle
//! multipliers and not the butterflies set the critical path. Full-size stages are also smaller:
//! fft_fwd drops from 9,041 to 8,956 cells and fft_inv from 8,804 to 8,590 at IQ_W = 9.
module fft_bf #(
    parameter int IQ_W = 10,
    parameter bit INV = 1'b0,   //! 0: forward (-j on b), 1: inverse (+j on the difference)
    parameter bit HALVE = 1'b1  //! 1: results halved, rounding half up; 0: full size, saturated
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

  // ------------------------------------------------------------------ halving or saturating add
  function automatic logic signed [IQ_W-1:0] combine(input logic signed [IQ_W-1:0] u,
                                                     input logic signed [IQ_W-1:0] v,
                                                     input logic sub);
    logic signed [IQ_W:0] t;
    logic clamp;
    if (HALVE) begin
      if (sub) begin
        t = (IQ_W+1)'(u) - (IQ_W+1)'(v) + (IQ_W+1)'(1);
      end else begin
        t = (IQ_W+1)'(u) + (IQ_W+1)'(v) + (IQ_W+1)'(1);
      end
      clamp = sub && (u == MAXV) && (v == MINV);
      return IQ_W'(t >>> 1) ^ {IQ_W{clamp}};
    end else begin
      if (sub) begin
        t = (IQ_W+1)'(u) - (IQ_W+1)'(v);
      end else begin
        t = (IQ_W+1)'(u) + (IQ_W+1)'(v);
      end
      if (t[IQ_W] != t[IQ_W-1]) begin
        return t[IQ_W] ? MINV : MAXV;
      end
      return IQ_W'(t);
    end
  endfunction

  // ------------------------------------------------------------------ sum and difference
  always_comb begin
    if (!INV) begin
      // a + (-j b) = (a_re + b_im, a_im - b_re), a - (-j b) = (a_re - b_im, a_im + b_re)
      sum_re = combine(a_re, jsel ? x_im : x_re, 1'b0);
      dif_re = combine(a_re, jsel ? x_im : x_re, 1'b1);
      sum_im = combine(a_im, jsel ? x_re : x_im, jsel);
      dif_im = combine(a_im, jsel ? x_re : x_im, !jsel);
    end else begin
      // j (a - b) = (b_im - a_im, a_re - b_re)
      sum_re = combine(a_re, x_re, 1'b0);
      sum_im = combine(a_im, x_im, 1'b0);
      dif_re = combine(jsel ? x_im : a_re, jsel ? a_im : x_re, 1'b1);
      dif_im = combine(jsel ? a_re : a_im, jsel ? x_re : x_im, 1'b1);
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
