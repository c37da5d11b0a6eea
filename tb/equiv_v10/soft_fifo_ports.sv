`default_nettype none
module soft_fifo_ports (
    input  wire         clk_lane_root,
    input  wire         rst_lane_n,
    input  wire         fifo_wr,
    input  wire  [31:0] fifo_wdata,
    output logic [ 6:0] fifo_free,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         clk_fec_root,
    input  wire         rst_fec_n,
    output logic        m_valid,
    input  wire         m_ready,
    output logic [31:0] m_data
);

  soft_fifo u_soft_fifo (
      .clk_lane_root(clk_lane_root),
      .rst_lane_n   (rst_lane_n),
      .fifo_wr      (fifo_wr),
      .fifo_wdata   (fifo_wdata),
      .fifo_free    (fifo_free),
      .clk_fec_root (clk_fec_root),
      .rst_fec_n    (rst_fec_n),
      .m_valid      (m_valid),
      .m_ready      (m_ready),
      .m_data       (m_data)
  );

endmodule
`default_nettype wire
