`default_nettype none
module clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

  // test_mode only changes with the clocks stopped, so the mux needs no glitch protection
  sky130_fd_sc_hd__mux2_4 u_cell (
      .A0(clk_func),
      .A1(clk_test),
      .S (test_mode),
      .X (clk_out)
  );

endmodule
`default_nettype wire
