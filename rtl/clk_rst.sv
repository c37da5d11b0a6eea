`default_nettype none
//! Clock roots, engine clock gates and reset synchronisers of the lane.
//!
//! Each of the three functional clocks passes a root mux, where scan_clk replaces it while
//! test_mode is high; the trees are built from the mux outputs, so that a tree's insertion and
//! skew are measured from one fixed cell in both modes (the architecture, section 5).
//!
//! Behind the lane root sit eight clock gates: one for each of the six engines, and a second clone
//! for each transform, so that every macro row of a transform has a gate of its own next to it (rows B and
//! C). A single gate per transform would drive a net across two macro rows and need a buffer stage
//! of its own, about 0.3 ns of insertion that the 3.5 ns lane budget does not have (the design
//! review's insertion case, finding DR-10). The enables come from flops in lane_seq, so the
//! latch in each gate sees a full low phase of settled enable. Test enable is test_mode | scan_en:
//! every gate is open in shift, and in capture while test_mode is set.
//!
//! Resets assert at once and release on the second edge of their own root clock. rst_n reaches
//! the lane and the FEC domain through one synchroniser each, presetn the APB domain; the
//! handshake halves combine the two resets themselves.
module clk_rst (
    //! clock and reset pins
    input  wire clk_lane,
    input  wire clk_fec,
    input  wire pclk,
    input  wire scan_clk,
    input  wire test_mode,     //! static while clocks run
    input  wire scan_en,
    input  wire rst_n,         //! asynchronous, active low
    input  wire presetn,       //! asynchronous, active low
    //! gate enables, registered on clk_lane_root in lane_seq
    input  wire en_ffw,
    input  wire en_ffi,
    input  wire en_perbin,
    input  wire en_update,
    input  wire en_carrier,
    input  wire en_derot,
    //! root clocks
    output wire clk_lane_root,
    output wire clk_fec_root,
    output wire pclk_root,
    //! gated lane clocks; _b and _c feed macro rows B and C
    output wire gclk_ffw_b,
    output wire gclk_ffw_c,
    output wire gclk_ffi_b,
    output wire gclk_ffi_c,
    output wire gclk_perbin,
    output wire gclk_update,
    output wire gclk_carrier,
    output wire gclk_derot,
    //! domain resets, active low, released synchronously to each root
    output wire rst_lane_n,
    output wire rst_fec_n,
    output wire rst_apb_n
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // ------------------------------------------------------------------ root muxes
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

  // ------------------------------------------------------------------ engine gates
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

  // ------------------------------------------------------------------ reset synchronisers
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
