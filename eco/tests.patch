--- a/tests/unit/clock_gates_tb.sv
+++ b/tests/unit/clock_gates_tb.sv
@@ -187,6 +187,10 @@
   for (genvar w = 0; w < WORDS; w++) begin : g_word
     assign word_clk[w] = u_lane.u_soft_fifo.g_word[w].word_clk;
     assign free_word_clk[w] = u_free.u_soft_fifo.g_word[w].word_clk;
+    // release 1.3: the gate is the word's only write enable, so a word gate held open would
+    // write its word in every cycle. The free copy's word gates therefore follow their enables,
+    // and are checked against the lane's below; the lane's words are checked against the writes.
+    initial force u_free.u_soft_fifo.g_word[w].u_gate.test_enable = 1'b0;
   end
 
   function automatic string port_name(input int p);
@@ -439,9 +443,12 @@
 
     // the free copy and the test enable
     if (cycle_test_enable !== 1'b0) fail($sformatf("cycle %0d: test enable not low", cycle));
-    if (free_engine_clk !== '1 || free_port_clk !== '1 || free_word_clk !== '1) begin
+    if (free_engine_clk !== '1 || free_port_clk !== '1) begin
       fail($sformatf("cycle %0d: a gate of the free copy is closed", cycle));
     end
+    if (free_word_clk !== word_clk) begin
+      fail($sformatf("cycle %0d: the free copy's word gates differ from the lane's", cycle));
+    end
   endtask
 
   // the first two edges are left out, because a macro's chip select and a port's selected flop
