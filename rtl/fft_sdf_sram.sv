`default_nettype none
module fft_sdf_sram #(
    parameter int IQ_W = 10,
    parameter int LOG2D = 7,       // delay 2^LOG2D, 6 or 7
    parameter bit SECOND = 1'b0,
    parameter bit INV = 1'b0,
    parameter bit HALVE = 1'b1,
    parameter int OFFSET = 0       // cycles from the unit's input
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   sync,
    input  wire signed [IQ_W-1:0] x_re,
    input  wire signed [IQ_W-1:0] x_im,
    output logic signed [IQ_W-1:0] y_re,
    output logic signed [IQ_W-1:0] y_im,
    // sram wrapper ports
    output logic                  csb0,
    output logic                  web0,
    output logic [7:0]            addr0,
    output logic [31:0]           din0,
    output logic                  csb1,
    output logic [7:0]            addr1,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [31:0]           dout1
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

  // the first stage of fft_fwd sees position 0 in the cycle of sync itself, so a block off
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
      .a_re (signed'(dout1[IQ_W-1:0])),
      .a_im (signed'(dout1[16+IQ_W-1:16])),
      .x_re (x_re),
      .x_im (x_im),
      .fb_re(fb_re),
      .fb_im(fb_im),
      .y_re (y_re),
      .y_im (y_im)
  );

  // circular buffer
  // the read address trails the write address by D - 3, so the ports never meet on one word,
  // where the macro's read data would be undefined. both chip selects stay low because the
  // clock gate stops the line, and the data registers need no reset because no block reads a
  // word it has not written.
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
