--- a/rtl/window_check.sv
+++ b/rtl/window_check.sv
@@ -38,6 +38,12 @@
   logic op_window;
   logic op_counter;
   logic op_bank_q;
+  logic [LANES-1:0] count_every;
+
+  // Keep the counting condition as a net
+  // Synthesis keeps it whole, so that the ECO on the released layouts finds
+  // the change where the flag's loads read it.
+  (* keep *) logic [LANES-1:0] counts;
 
   logic [BANKS-1:0]        bank_read;
   logic [BANKS-1:0][6:0]   bank_addr;
@@ -178,6 +184,8 @@
               || s4_header[l].length > 6'd56
               || s4_header[l].offset[2:0] != 3'd0;
 
+      count_every[l]    = bank_rdata[s4_window[l][0]][54];
+      counts[l]         = s4_header[l].flag || count_every[l];
       chk_event_kind[l] = 2'd0;
       chk_write[l]      = 1'b0;
       chk_count[l]      = 1'b0;
@@ -190,7 +198,7 @@
           chk_event_kind[l] = EVENT_BOUNDS;
         else begin
           chk_write[l] = s4_header[l].length != 6'd0;
-          chk_count[l] = s4_header[l].flag;
+          chk_count[l] = counts[l];
         end
       end
 
