`default_nettype none
module fft_bf #(
    parameter int IQ_W = 10,
    parameter bit INV = 1'b0,   // 0 forward, 1 inverse
    parameter bit HALVE = 1'b1  // 1 halves with rounding half up, 0 saturates
) (
    input  wire                   clk,
    input  wire                   phase,
    input  wire                   jsel,   // trivial factor, phase 1 only
    input  wire signed [IQ_W-1:0] a_re,   // delay line output
    input  wire signed [IQ_W-1:0] a_im,
    input  wire signed [IQ_W-1:0] x_re,   // stream input
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] fb_re,  // to the delay line
    output logic signed [IQ_W-1:0] fb_im,
    output logic signed [IQ_W-1:0] y_re,   // one cycle later
    output logic signed [IQ_W-1:0] y_im
);

  localparam logic signed [IQ_W-1:0] MAXV = IQ_W'((1 << (IQ_W - 1)) - 1);
  localparam logic signed [IQ_W-1:0] MINV = -IQ_W'(1 << (IQ_W - 1));

  logic signed [IQ_W-1:0] sum_re;
  logic signed [IQ_W-1:0] sum_im;
  logic signed [IQ_W-1:0] dif_re;
  logic signed [IQ_W-1:0] dif_im;

  // halving or saturating add
  // halving, only u = max and v = min can wrap, and that one pattern is decoded beside the
  // adder and turned into the clamp by an xor, so the clamp adds no delay after the carry chain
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

  // sum and difference
  // the trivial factor is folded into the operands, because a separate negation costs a carry
  // chain and cannot represent the most negative value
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

  // delay line input and output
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
