`default_nettype none
//! Root clock multiplexer: scan_clk replaces a functional clock in test mode.
//!
//! A kit mux cell is instantiated so that the clock tree builder and the constraints find a fixed
//! cell at each root (the architecture, section 5). The select is a static test pin, so no glitch
//! protection is needed: test_mode only changes with the clocks stopped.
module clock_mux (
    input  wire clk_func,   //! functional clock
    input  wire clk_test,   //! scan_clk
    input  wire test_mode,  //! static select
    output wire clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
      .A0(clk_func),
      .A1(clk_test),
      .S (test_mode),
      .X (clk_out)
  );

endmodule
`default_nettype wire
