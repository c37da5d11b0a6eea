`default_nettype none
module sram_512x32 (
    // port 0, read and write
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output logic [31:0] dout0,
    // port 1, read only
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output logic [31:0] dout1,
    // test
    input  wire        scan_en
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // macro
  // chip selects are forced off in scan shift, so that shifting cannot write the array
  sky130_sram_2kbyte_1rw1r_32x512_8 u_mem (
      .clk0  (clk0),
      .csb0  (csb0 | scan_en),
      .web0  (web0),
      .wmask0(4'hf),
      .addr0 (addr0),
      .din0  (din0),
      .dout0 (macro_dout0),
      .clk1  (clk1),
      .csb1  (csb1 | scan_en),
      .addr1 (addr1),
      .dout1 (macro_dout1)
  );

  // read data capture
  // read data comes after the falling edge and is captured at once on the same clock branch,
  // so the half-cycle path needs no hold buffer
  always_ff @(posedge clk0) begin
    dout0 <= macro_dout0;
  end

  always_ff @(posedge clk1) begin
    dout1 <= macro_dout1;
  end

endmodule
`default_nettype wire
