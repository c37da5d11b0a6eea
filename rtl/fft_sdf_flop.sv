`default_nettype none
//! One single-path delay feedback stage of a transform with its delay line in flops
//! (D = 1 to 32), for fft_fwd and fft_inv.
//!
//! The stage keeps its own position counter, the position of the element at its input. The
//! counter needs only the bits that select the phase (bit log2 D) and the pair of the trivial
//! factor (bit log2 D + 1), so a stage with D = 1 counts with 2 flops and one with D = 32 with
//! 7. It is loaded on the unit's block start (sync, the cycle of position 0 at the unit's input)
//! with the position that the stage will see one cycle later, 1 - OFFSET; a start off the
//! 256-cycle grid therefore realigns every stage for the new block without a long strobe line.
//!
//! The delay line is a plain shift register of D words: the butterfly's feedback enters it in
//! the cycle it is formed and leaves D cycles later as the pair's a operand, which closes the
//! loop with exactly D cycles of storage and no other register in it.
module fft_sdf_flop #(
    parameter int IQ_W = 10,
    parameter int LOG2D = 0,       //! delay D = 2^LOG2D, 0..5
    parameter bit SECOND = 1'b0,   //! second stage of a radix-2^2 pair (trivial factor)
    parameter bit INV = 1'b0,      //! inverse transform arithmetic
    parameter bit HALVE = 1'b1,    //! the butterfly halves its results (else full size, saturated)
    parameter int OFFSET = 1       //! cycles from the unit's input to this stage's input
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sync,   //! the unit's input carries position 0 of a block
    input  wire signed [IQ_W-1:0] x_re,
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] y_re,  //! OFFSET + D + 1 cycles after the unit's input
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

  // ------------------------------------------------------------------ position of the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (sync) begin
      position <= START;
    end else begin
      position <= position + PB'(1);
    end
  end

  // The first stage of fft_inv sees position 0 in the cycle of sync itself, so a block that
  // starts off the grid is taken whole.
  if (OFFSET == 0) begin : g_first
    assign current = sync ? '0 : position;
  end else begin : g_later
    assign current = position;
  end

  assign jsel = SECOND & current[LOG2D+1];

  // ------------------------------------------------------------------ butterfly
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

  // ------------------------------------------------------------------ delay line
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
