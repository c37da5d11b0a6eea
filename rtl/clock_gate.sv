`default_nettype none
//! Engine clock gate: the kit's latch-based gate with a test enable.
//!
//! One instance per engine and macro row, so that each gate drives its own leaf buffers (the
//! architecture, section 5). The kit cell is instantiated rather than inferred, because synthesis
//! would otherwise pick a gate without the scan enable, and because the simulator must see the
//! cell's latch: an always_latch model opens on the wrong side of the edge.
module clock_gate (
    input  wire clk,          //! ungated clock
    input  wire enable,       //! from a register on clk; sampled while clk is low
    input  wire test_enable,  //! test_mode | scan_en: clock always on
    output wire gclk          //! gated clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .CLK (clk),
      .GATE(enable),
      .SCE (test_enable),
      .GCLK(gclk)
  );

endmodule
`default_nettype wire
