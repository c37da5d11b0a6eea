`default_nettype none
module clk_rst (
    // pins
    input  wire clk_lane,
    input  wire clk_fec,
    input  wire pclk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire rst_n,
    input  wire presetn,
    // gate enables from lane_seq
    input  wire en_ffw,
    input  wire en_ffi,
    input  wire en_perbin,
    input  wire en_update,
    input  wire en_carrier,
    input  wire en_derot,
    // root clocks
    output wire clk_lane_root,
    output wire clk_fec_root,
    output wire pclk_root,
    // gated lane clocks
    output wire gclk_ffw_b,
    output wire gclk_ffw_c,
    output wire gclk_ffi_b,
    output wire gclk_ffi_c,
    output wire gclk_perbin,
    output wire gclk_update,
    output wire gclk_carrier,
    output wire gclk_derot,
    output wire test_enable,
    // domain resets
    output wire rst_lane_n,
    output wire rst_fec_n,
    output wire rst_apb_n
);

  assign test_enable = test_mode | scan_en;

  // root muxes
  clock_mux u_mux_lane (
      .clk_func (clk_lane),
      .clk_test (scan_clk),
      .test_mode(test_mode),
      .clk_out  (clk_lane_root)
  );

  clock_mux u_mux_fec (
      .clk_func (clk_fec),
      .clk_test (scan_clk),
      .test_mode(test_mode),
      .clk_out  (clk_fec_root)
  );

  clock_mux u_mux_pclk (
      .clk_func (pclk),
      .clk_test (scan_clk),
      .test_mode(test_mode),
      .clk_out  (pclk_root)
  );

  // engine gates
  // each transform gets one gate per macro row, because a single gate driving both rows
  // needs a buffer stage that the lane insertion limit cannot afford
  clock_gate u_gate_ffw_b (
      .clk        (clk_lane_root),
      .enable     (en_ffw),
      .test_enable(test_enable),
      .gclk       (gclk_ffw_b)
  );

  clock_gate u_gate_ffw_c (
      .clk        (clk_lane_root),
      .enable     (en_ffw),
      .test_enable(test_enable),
      .gclk       (gclk_ffw_c)
  );

  clock_gate u_gate_ffi_b (
      .clk        (clk_lane_root),
      .enable     (en_ffi),
      .test_enable(test_enable),
      .gclk       (gclk_ffi_b)
  );

  clock_gate u_gate_ffi_c (
      .clk        (clk_lane_root),
      .enable     (en_ffi),
      .test_enable(test_enable),
      .gclk       (gclk_ffi_c)
  );

  clock_gate u_gate_perbin (
      .clk        (clk_lane_root),
      .enable     (en_perbin),
      .test_enable(test_enable),
      .gclk       (gclk_perbin)
  );

  clock_gate u_gate_update (
      .clk        (clk_lane_root),
      .enable     (en_update),
      .test_enable(test_enable),
      .gclk       (gclk_update)
  );

  clock_gate u_gate_carrier (
      .clk        (clk_lane_root),
      .enable     (en_carrier),
      .test_enable(test_enable),
      .gclk       (gclk_carrier)
  );

  clock_gate u_gate_derot (
      .clk        (clk_lane_root),
      .enable     (en_derot),
      .test_enable(test_enable),
      .gclk       (gclk_derot)
  );

  // reset synchronisers
  reset_sync u_rsync_lane (
      .clk      (clk_lane_root),
      .rst_in_n (rst_n),
      .test_mode(test_mode),
      .rst_out_n(rst_lane_n)
  );

  reset_sync u_rsync_fec (
      .clk      (clk_fec_root),
      .rst_in_n (rst_n),
      .test_mode(test_mode),
      .rst_out_n(rst_fec_n)
  );

  reset_sync u_rsync_apb (
      .clk      (pclk_root),
      .rst_in_n (presetn),
      .test_mode(test_mode),
      .rst_out_n(rst_apb_n)
  );

endmodule
`default_nettype wire
