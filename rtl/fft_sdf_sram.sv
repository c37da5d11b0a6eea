`default_nettype none
//! One single-path delay feedback stage of a transform with its delay line in a 256x32 SRAM
//! (D = 64 or 128), for fft_fwd and fft_inv. The macro and its wrapper stand outside; this
//! module drives the wrapper's ports.
//!
//! The line is a 256-word circular buffer. Port 0 writes the registered feedback word every
//! cycle at the write pointer; port 1 reads every cycle at the write pointer minus (D - 3).
//! The feedback formed in cycle t is in the din register in cycle t + 1, and the word read at
//! address wptr(t + 1) is presented in cycle t + D - 2 and comes back from the wrapper's read
//! register in cycle t + D, as a for the pair's second element: a loop of exactly D cycles.
//! The two addresses differ by D - 3 (61 or 125) in every cycle, so the ports never touch one
//! word in one cycle, where the macro's read data would be undefined. A word lives D - 3
//! cycles in the array, so any buffer of D - 2 words would do; the full 256 words let both
//! 8-bit pointers wrap by themselves.
//!
//! Both chip selects stay low: the line shifts every cycle that the clock runs, and the engine's
//! clock gate, not the chip select, stops it. The wrapper forces them high in scan shift.
//! The pointers are control state with a reset; the data registers have none, since the first
//! block after reset never reads a word that it has not written.
//!
//! Data word: re in [IQ_W-1:0], im in [16+IQ_W-1:16], the other bits zero.
module fft_sdf_sram #(
    parameter int IQ_W = 10,
    parameter int LOG2D = 7,       //! delay D = 2^LOG2D, 6 or 7
    parameter bit SECOND = 1'b0,   //! second stage of a radix-2^2 pair (trivial factor)
    parameter bit INV = 1'b0,      //! inverse transform arithmetic
    parameter bit HALVE = 1'b1,    //! the butterfly halves its results (else full size, saturated)
    parameter int OFFSET = 0       //! cycles from the unit's input to this stage's input
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sync,   //! the unit's input carries position 0 of a block
    input  wire signed [IQ_W-1:0] x_re,
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] y_re,  //! OFFSET + D + 1 cycles after the unit's input
    output logic signed [IQ_W-1:0] y_im,
    //! SRAM wrapper, port 0 (write) and port 1 (read, data 2 cycles after the address)
    output logic                  csb0,
    output logic                  web0,
    output logic [7:0]            addr0,
    output logic [31:0]           din0,
    output logic                  csb1,
    output logic [7:0]            addr1,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [31:0]           dout1   //! bits above each IQ_W-bit half are zero
    /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int D = 1 << LOG2D;
  localparam int PB = LOG2D + 2;
  localparam logic [PB-1:0] START = PB'(1 - OFFSET);
  localparam logic [7:0] READ_START = 8'(3 - D);

  logic [PB-1:0]          position;
  logic [PB-1:0]          current;
  logic [7:0]             wptr;
  logic [7:0]             rptr;
  logic signed [IQ_W-1:0] din_re;
  logic signed [IQ_W-1:0] din_im;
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

  // The first stage of fft_fwd sees position 0 in the cycle of sync itself, so a block that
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
      .a_re (signed'(dout1[IQ_W-1:0])),
      .a_im (signed'(dout1[16+IQ_W-1:16])),
      .x_re (x_re),
      .x_im (x_im),
      .fb_re(fb_re),
      .fb_im(fb_im),
      .y_re (y_re),
      .y_im (y_im)
  );

  // ------------------------------------------------------------------ circular buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr <= '0;
      rptr <= READ_START;
    end else begin
      wptr <= wptr + 8'd1;
      rptr <= rptr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    din_re <= fb_re;
    din_im <= fb_im;
  end

  assign csb0 = 1'b0;
  assign web0 = 1'b0;
  assign addr0 = wptr;
  assign din0 = {{(16 - IQ_W){1'b0}}, din_im, {(16 - IQ_W){1'b0}}, din_re};
  assign csb1 = 1'b0;
  assign addr1 = rptr;

endmodule
`default_nettype wire
