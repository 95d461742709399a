--- a/rtl/window_check.sv
+++ b/rtl/window_check.sv
@@ -25,6 +25,7 @@
   output logic [LANES-1:0][ADDR_BITS-1:0] chk_addr,
   output logic [LANES-1:0]          chk_count,
   output logic [LANES-1:0][1:0]     chk_event_kind,
+  output logic [LANES-1:0]          chk_quiet,
   output logic                      idle
 );
 
@@ -45,6 +46,11 @@
   // the change where the flag's loads read it.
   (* keep *) logic [LANES-1:0] counts;
 
+  // Keep the quiet bit as a net
+  // Synthesis keeps it whole, so that the metal-only ECO on the base finds
+  // the bit where the macros return it, ahead of the bounds compare.
+  (* keep *) logic [LANES-1:0] quiet;
+
   logic [BANKS-1:0]        bank_read;
   logic [BANKS-1:0][6:0]   bank_addr;
   logic [BANKS-1:0]        bank_ce;
@@ -186,16 +192,20 @@
 
       count_every[l]    = bank_rdata[s4_window[l][0]][54];
       counts[l]         = s4_header[l].flag || count_every[l];
+      quiet[l]          = bank_rdata[s4_window[l][0]][55];
       chk_event_kind[l] = 2'd0;
       chk_write[l]      = 1'b0;
       chk_count[l]      = 1'b0;
+      chk_quiet[l]      = 1'b0;
       if (s4_valid[l]) begin
         if (s4_header[l].malformed)
           chk_event_kind[l] = EVENT_BOUNDS;
         else if (!s4_hit[l])
           chk_event_kind[l] = EVENT_TAG_MISS;
-        else if (fault)
+        else if (fault) begin
           chk_event_kind[l] = EVENT_BOUNDS;
+          chk_quiet[l]      = quiet[l];
+        end
         else begin
           chk_write[l] = s4_header[l].length != 6'd0;
           chk_count[l] = counts[l];
--- a/rtl/event_queue.sv
+++ b/rtl/event_queue.sv
@@ -11,6 +11,7 @@
   input  lane_t [LANES-1:0]         s4_lane,
   input  logic [LANES-1:0][7:0]     s4_window,
   input  logic [LANES-1:0][1:0]     chk_event_kind,
+  input  logic [LANES-1:0]          chk_quiet,
   input  logic [LANES-1:0]          chk_cross,
   input  logic [LANES-1:0][31:0]    chk_cross_count,
   input  logic                      load_p_check,
@@ -51,11 +52,14 @@
   wire  [EVENT_DEPTH-1:0][63:0] entry;
 
   // Build each lane's event in the CHECK cycle
+  // A bounds fault on a quiet window still loads its event word, which is
+  // never pushed because its valid bit stays low. Only the valid bit changes,
+  // so the metal-only ECO on the base leaves the event word's logic alone.
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       logic fault;
       fault          = chk_event_kind[l] != 2'd0;
-      check_valid[l] = fault || chk_cross[l];
+      check_valid[l] = (fault && !chk_quiet[l]) || chk_cross[l];
       check_event[l] = {fault ? chk_event_kind[l] : EVENT_CROSSING,
                         fault ? s4_lane[l].offset[31:2] : chk_cross_count[l][29:0],
                         s4_window[l],
--- a/rtl/nancy_dam.sv
+++ b/rtl/nancy_dam.sv
@@ -93,6 +93,7 @@
   logic [LANES-1:0][ADDR_BITS-1:0]  chk_addr;
   logic [LANES-1:0]                 chk_count;
   logic [LANES-1:0][1:0]            chk_event_kind;
+  logic [LANES-1:0]                 chk_quiet;
   logic [LANES-1:0]                 chk_cross;
   logic [LANES-1:0][31:0]           chk_cross_count;
   logic                             chk_counter_write;
@@ -264,6 +265,7 @@
     .chk_addr          (chk_addr),
     .chk_count         (chk_count),
     .chk_event_kind    (chk_event_kind),
+    .chk_quiet         (chk_quiet),
     .idle              (window_idle)
   );
 
@@ -322,6 +324,7 @@
     .s4_lane        (s4_lane),
     .s4_window      (s4_window),
     .chk_event_kind (chk_event_kind),
+    .chk_quiet      (chk_quiet),
     .chk_cross      (chk_cross),
     .chk_cross_count(chk_cross_count),
     .load_p_check   (load_p_check),
