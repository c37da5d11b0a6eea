`default_nettype none
module fft_twiddle #(
    parameter int IQ_W = 10,
    parameter int PASS = 0,       // 0, 1 or 2
    parameter bit INV = 1'b0,     // conjugate twiddles
    parameter int OFFSET = 4      // at least 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sync,
    input  wire signed [IQ_W-1:0] x_re,
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] y_re,
    output logic signed [IQ_W-1:0] y_im
);

  localparam int CW = 8 - 2 * PASS;          // position bits within a span
  localparam int NW = CW - 2;
  localparam logic [CW-1:0] START = CW'(4 - OFFSET);

  logic [CW-1:0]       ahead;
  logic [CW-1:0]       product;              // n (k1 + 2 k2)
  logic [7:0]          angle;
  logic signed [15:0]  tw_cos;
  logic signed [15:0]  tw_sin;

  // exponent
  // the exponent counter runs three cycles ahead of the data, so the twiddle meets its
  // element at the multiplier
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

  // product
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
