`default_nettype none
module fft_sdf_flop #(
    parameter int IQ_W = 10,
    parameter int LOG2D = 0,       // delay 2^LOG2D, 0 to 5
    parameter bit SECOND = 1'b0,
    parameter bit INV = 1'b0,
    parameter bit HALVE = 1'b1,
    parameter int OFFSET = 1       // cycles from the unit's input
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sync,
    input  wire signed [IQ_W-1:0] x_re,
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] y_re,
    output logic signed [IQ_W-1:0] y_im
);

  localparam int D = 1 << LOG2D;
  localparam int PB = LOG2D + 2;
  localparam logic [PB-1:0] START = PB'(1 - OFFSET);

  logic [PB-1:0]          position;
  logic [PB-1:0]          current;
  logic signed [IQ_W-1:0] line_re [D];
  logic signed [IQ_W-1:0] line_im [D];
  logic signed [IQ_W-1:0] fb_re;
  logic signed [IQ_W-1:0] fb_im;
  logic                   jsel;

  // position of the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (sync) begin
      position <= START;
    end else begin
      position <= position + PB'(1);
    end
  end

  // the first stage of fft_inv sees position 0 in the cycle of sync itself, so a block off
  // the grid is taken whole
  if (OFFSET == 0) begin : g_first
    assign current = sync ? '0 : position;
  end else begin : g_later
    assign current = position;
  end

  assign jsel = SECOND & current[LOG2D+1];

  // butterfly
  fft_bf #(
      .IQ_W (IQ_W),
      .INV  (INV),
      .HALVE(HALVE)
  ) u_bf (
      .clk  (clk),
      .phase(current[LOG2D]),
      .jsel (jsel),
      .a_re (line_re[D-1]),
      .a_im (line_im[D-1]),
      .x_re (x_re),
      .x_im (x_im),
      .fb_re(fb_re),
      .fb_im(fb_im),
      .y_re (y_re),
      .y_im (y_im)
  );

  // delay line
  always_ff @(posedge clk) begin
    line_re[0] <= fb_re;
    line_im[0] <= fb_im;
    for (int i = 1; i < D; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

endmodule
`default_nettype wire
