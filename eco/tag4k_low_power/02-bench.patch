--- a/tb/nancy_dam_tb.sv
+++ b/tb/nancy_dam_tb.sv
@@ -1158,7 +1158,9 @@
       wait_clk(100);
       writes_at_start = writes_accepted;
       window_start = edge_number;
+      $display("FIGURE workload_window_start_ns %0d", longint'($realtime));
       wait_clk(window_cycles);
+      $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
       if (flitq.size() == 0) fail("workload ran dry inside the measuring window");
       figure = (writes_accepted - writes_at_start) * 1000 / window_cycles;
       $display("FIGURE submessages_per_kcycle %0d", figure);
