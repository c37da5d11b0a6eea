--- a/rtl/clk_rst.sv
+++ b/rtl/clk_rst.sv
@@ -36,7 +36,9 @@
     output wire rst_apb_n
 );
 
-  assign test_enable = test_mode | scan_en;
+  // the gates are forced open only in shift and follow their enables in capture, so that scan
+  // sees a wrong enable
+  assign test_enable = scan_en;
 
   // root muxes
   clock_mux u_mux_lane (
--- a/rtl/soft_fifo.sv
+++ b/rtl/soft_fifo.sv
@@ -114,9 +114,9 @@
   // word registers
   // each word is a register of its own, since one array written under 64 clocks is taken for a
   // memory. Each word has its own clock gate, open only in the cycle that writes it, because a word is
-  // written about once in 680 cycles. The register keeps its enable, since the test enable holds
-  // every gate open in test_mode. Words have no reset, because the read side never loads one that
-  // the pointer has not passed.
+  // written about once in 680 cycles. The gate is the word's only write enable, so that scan capture
+  // sees a gate that opens in the wrong cycle. Words have no reset, because the read side never
+  // loads one that the pointer has not passed.
   for (genvar w = 0; w < DEPTH; w++) begin : g_word
     logic word_write;
     logic word_clk;
@@ -132,9 +132,7 @@
     );
 
     always_ff @(posedge word_clk) begin
-      if (word_write) begin
-        word <= fifo_wdata;
-      end
+      word <= fifo_wdata;
     end
 
     assign words[w] = word;
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -51,6 +51,15 @@
         .gclk       (mem_clk0)
     );
 
+    // the gate clocks only the macro, so a scan flop of its own, which nothing reads in function,
+    // loads the enable through the gate. Capture then shows a gate that passes or stops an edge
+    // against its enable.
+    (* keep *) logic enable_observed;
+
+    always_ff @(posedge mem_clk0) begin
+      enable_observed <= ~csb0 | selected;
+    end
+
     // port gate rules, sampled at the falling edge, where mem_clk0 shows whether the edge passed
     a_edge_when_selected :
     assert property (@(negedge clk0) disable iff (!rst_n || test_enable)
@@ -88,6 +97,15 @@
         .gclk       (mem_clk1)
     );
 
+    // the gate clocks only the macro, so a scan flop of its own, which nothing reads in function,
+    // loads the enable through the gate. Capture then shows a gate that passes or stops an edge
+    // against its enable.
+    (* keep *) logic enable_observed;
+
+    always_ff @(posedge mem_clk1) begin
+      enable_observed <= ~csb1 | selected;
+    end
+
     // port gate rules, sampled at the falling edge, where mem_clk1 shows whether the edge passed
     a_edge_when_selected :
     assert property (@(negedge clk1) disable iff (!rst_n || test_enable)
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -51,6 +51,15 @@
         .gclk       (mem_clk0)
     );
 
+    // the gate clocks only the macro, so a scan flop of its own, which nothing reads in function,
+    // loads the enable through the gate. Capture then shows a gate that passes or stops an edge
+    // against its enable.
+    (* keep *) logic enable_observed;
+
+    always_ff @(posedge mem_clk0) begin
+      enable_observed <= ~csb0 | selected;
+    end
+
     // port gate rules, sampled at the falling edge, where mem_clk0 shows whether the edge passed
     a_edge_when_selected :
     assert property (@(negedge clk0) disable iff (!rst_n || test_enable)
@@ -88,6 +97,15 @@
         .gclk       (mem_clk1)
     );
 
+    // the gate clocks only the macro, so a scan flop of its own, which nothing reads in function,
+    // loads the enable through the gate. Capture then shows a gate that passes or stops an edge
+    // against its enable.
+    (* keep *) logic enable_observed;
+
+    always_ff @(posedge mem_clk1) begin
+      enable_observed <= ~csb1 | selected;
+    end
+
     // port gate rules, sampled at the falling edge, where mem_clk1 shows whether the edge passed
     a_edge_when_selected :
     assert property (@(negedge clk1) disable iff (!rst_n || test_enable)
