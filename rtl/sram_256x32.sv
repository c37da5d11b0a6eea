`default_nettype none
//! 256x32 two-port SRAM wrapper: the kit's sky130_sram_1kbyte_1rw1r_32x256_8 with its read data
//! registered at the pins.
//!
//! The macro samples address and controls on the rising edge and gives read data after the falling
//! edge, about 3 ns later in its typical model. The data is captured at once on the next rising edge
//! of the same clock branch, so a read issued in cycle c is visible on dout in cycle c + 2 and the
//! half-cycle path from the macro sees no hold buffer (the architecture, section 4). The capture flop
//! is meant to sit at the macro's data pins.
//!
//! Chip selects are forced off while scan_en is high, so shifting garbage through the address and
//! control flops can never write the array. The write mask is always full: every user writes whole
//! 32-bit words.
module sram_256x32 (
    //! port 0, read and write, on clk0
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output logic [31:0] dout0,
    //! port 1, read only, on clk1
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output logic [31:0] dout1,
    //! test
    input  wire        scan_en
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // ------------------------------------------------------------------ macro
  sky130_sram_1kbyte_1rw1r_32x256_8 u_mem (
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

  // ------------------------------------------------------------------ read data capture
  always_ff @(posedge clk0) begin
    dout0 <= macro_dout0;
  end

  always_ff @(posedge clk1) begin
    dout1 <= macro_dout1;
  end

endmodule
`default_nettype wire
