`default_nettype none
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

  // the kit cell is instantiated, because an inferred gate lacks the scan enable and an
  // always_latch model opens on the wrong side of the edge in simulation
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .CLK (clk),
      .GATE(enable),
      .SCE (test_enable),
      .GCLK(gclk)
  );

endmodule
`default_nettype wire
