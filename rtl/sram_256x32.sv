`default_nettype none
module sram_256x32 #(
    parameter bit GATE_PORT0 = 1'b0,
    parameter bit GATE_PORT1 = 1'b0
) (
    // port 0, read and write
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output logic [31:0] dout0,
    // port 1, read only
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output logic [31:0] dout1,
    // test
    input  wire        scan_en,
    input  wire        test_enable,
    input  wire        rst_n
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        mem_clk0;
  logic        mem_clk1;

  // port clocks
  // a gated port is clocked only in cycles that select it and in the cycle after, because the
  // macro draws its clock power whether it is selected or not. The edge after an access
  // registers the chip select off before the clock stops, since a port whose last registered
  // state is a selected one keeps that access enabled. The gate is also open in reset, so that a
  // port leaves reset with its power-up state cleared. The capture registers stay on the ungated
  // clock.
  if (GATE_PORT0) begin : g_gate0
    logic selected;

    always_ff @(posedge clk0 or negedge rst_n) begin
      if (!rst_n) begin
        selected <= 1'b1;
      end else begin
        selected <= ~csb0;
      end
    end

    clock_gate u_gate (
        .clk        (clk0),
        .enable     (~csb0 | selected),
        .test_enable(test_enable),
        .gclk       (mem_clk0)
    );

    // port gate rules, sampled at the falling edge, where mem_clk0 shows whether the edge passed
    a_edge_when_selected :
    assert property (@(negedge clk0) disable iff (!rst_n || test_enable)
                     $past(rst_n) && (!$past(csb0) || !$past(csb0, 2)) |-> mem_clk0)
    else $error("no clk0 edge at the macro in a selected cycle or the cycle after");

    a_no_edge_when_idle :
    assert property (@(negedge clk0) disable iff (!rst_n || test_enable)
                     $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && !$past(test_enable) &&
                     !$past(test_enable, 2) && $past(csb0) && $past(csb0, 2) |-> !mem_clk0)
    else $error("clk0 edge at the macro after two idle cycles");

    a_idle_in_reset :
    assert property (@(posedge clk0) $past(1'b1) && !rst_n |-> csb0)
    else $error("port 0 selected at an edge in reset");
  end else begin : g_free0
    assign mem_clk0 = clk0;
  end

  if (GATE_PORT1) begin : g_gate1
    logic selected;

    always_ff @(posedge clk1 or negedge rst_n) begin
      if (!rst_n) begin
        selected <= 1'b1;
      end else begin
        selected <= ~csb1;
      end
    end

    clock_gate u_gate (
        .clk        (clk1),
        .enable     (~csb1 | selected),
        .test_enable(test_enable),
        .gclk       (mem_clk1)
    );

    // port gate rules, sampled at the falling edge, where mem_clk1 shows whether the edge passed
    a_edge_when_selected :
    assert property (@(negedge clk1) disable iff (!rst_n || test_enable)
                     $past(rst_n) && (!$past(csb1) || !$past(csb1, 2)) |-> mem_clk1)
    else $error("no clk1 edge at the macro in a selected cycle or the cycle after");

    a_no_edge_when_idle :
    assert property (@(negedge clk1) disable iff (!rst_n || test_enable)
                     $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && !$past(test_enable) &&
                     !$past(test_enable, 2) && $past(csb1) && $past(csb1, 2) |-> !mem_clk1)
    else $error("clk1 edge at the macro after two idle cycles");

    a_idle_in_reset :
    assert property (@(posedge clk1) $past(1'b1) && !rst_n |-> csb1)
    else $error("port 1 selected at an edge in reset");
  end else begin : g_free1
    assign mem_clk1 = clk1;
  end

  // macro
  // chip selects are forced off in scan shift, so that shifting cannot write the array
  sky130_sram_1kbyte_1rw1r_32x256_8 u_mem (
      .clk0  (mem_clk0),
      .csb0  (csb0 | scan_en),
      .web0  (web0),
      .wmask0(4'hf),
      .addr0 (addr0),
      .din0  (din0),
      .dout0 (macro_dout0),
      .clk1  (mem_clk1),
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
