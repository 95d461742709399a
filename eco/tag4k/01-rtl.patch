--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -26,7 +26,7 @@
   output logic        req,
   output logic        req_write,
   output logic [1:0]  req_table,
-  output logic [10:0] req_index,
+  output logic [11:0] req_index,
   output logic [1:0]  req_half,
   output logic [63:0] req_wdata,
   input  logic        ack_async,
@@ -139,12 +139,12 @@
   always_comb begin
     is_word    = hsize == 3'd2 && haddr[1:0] == 2'b00;
     is_double  = hsize == 3'd3 && haddr[2:0] == 3'b000;
-    is_tag     = haddr[15:13] == 3'b000 && is_word;
-    is_window  = haddr[15:11] == 5'b00100 && is_double;
-    is_counter = haddr[15:11] == 5'b00101 && (is_word || is_double);
-    is_control = haddr == 16'h3000 && is_word;
-    is_status  = haddr == 16'h3004 && is_word;
-    is_both    = haddr == 16'h3000 && is_double;
+    is_tag     = haddr[15:14] == 2'b00 && is_word;
+    is_window  = haddr[15:11] == 5'b01000 && is_double;
+    is_counter = haddr[15:11] == 5'b01001 && (is_word || is_double);
+    is_control = haddr == 16'h5000 && is_word;
+    is_status  = haddr == 16'h5004 && is_word;
+    is_both    = haddr == 16'h5000 && is_double;
 
     table_sel = is_tag ? TABLE_TAG : (is_window ? TABLE_WINDOW : TABLE_COUNTER);
     if (is_tag || (is_word && !haddr[2]))
@@ -243,7 +243,7 @@
     if (address_taken && (is_tag || is_window || is_counter)) begin
       req_write    <= hwrite;
       req_table    <= table_sel;
-      req_index    <= is_tag ? haddr[12:2] : {3'd0, haddr[10:3]};
+      req_index    <= is_tag ? haddr[13:2] : {4'd0, haddr[10:3]};
       req_half     <= table_half;
       upper_lane_q <= haddr[2];
     end
--- a/rtl/nancy_dam.sv
+++ b/rtl/nancy_dam.sv
@@ -123,7 +123,7 @@
   logic        req;
   logic        req_write;
   logic [1:0]  req_table;
-  logic [10:0] req_index;
+  logic [11:0] req_index;
   logic [1:0]  req_half;
   logic [63:0] req_wdata;
   logic        ack;
--- a/rtl/nancy_dam_pkg.sv
+++ b/rtl/nancy_dam_pkg.sv
@@ -38,7 +38,7 @@
     logic        valid;
     logic        write;
     logic [1:0]  table_sel;
-    logic [10:0] index;
+    logic [11:0] index;
     logic [1:0]  half;
     logic [63:0] wdata;
   } table_op_t;
--- a/rtl/table_bridge.sv
+++ b/rtl/table_bridge.sv
@@ -11,7 +11,7 @@
   input  logic        req_async,
   input  logic        req_write,
   input  logic [1:0]  req_table,
-  input  logic [10:0] req_index,
+  input  logic [11:0] req_index,
   input  logic [1:0]  req_half,
   input  logic [63:0] req_wdata,
   output logic        ack,
--- a/rtl/tag_lookup.sv
+++ b/rtl/tag_lookup.sv
@@ -25,6 +25,7 @@
 );
 
   localparam int BANKS = 2;
+  localparam int HALVES = 2;
   localparam int WAYS = 4;
 
   logic advance;
@@ -36,13 +37,16 @@
   lane_t [LANES-1:0] s3_header;
 
   logic op_tag;
-  logic [$clog2(BANKS*WAYS)-1:0] op_way_q;
+  logic [$clog2(HALVES*BANKS*WAYS)-1:0] op_way_q;
 
-  logic [BANKS-1:0]                    bank_read;
-  logic [BANKS-1:0][7:0]               bank_addr;
-  logic [BANKS-1:0][WAYS-1:0]          way_ce;
-  logic [BANKS-1:0][WAYS-1:0]          way_we;
-  logic [BANKS-1:0][WAYS-1:0][31:0]    way_rdata;
+  logic [BANKS-1:0]                         bank_read;
+  logic [BANKS-1:0][7:0]                    bank_addr;
+  logic [BANKS-1:0]                         bank_half;
+  logic [BANKS-1:0]                         bank_half_q;
+  logic [BANKS-1:0][HALVES-1:0][WAYS-1:0]       way_ce;
+  logic [BANKS-1:0][HALVES-1:0][WAYS-1:0]       way_we;
+  logic [BANKS-1:0][HALVES-1:0][WAYS-1:0][31:0] way_rdata;
+  logic [BANKS-1:0][WAYS-1:0][31:0]             pair_rdata;
 
   logic [LANES-1:0]       s2_hit;
   logic [LANES-1:0][7:0]  s2_window;
@@ -60,7 +64,7 @@
   if (LANES > 1) begin : g_split
     assign tag_split = s1_lookup[0] && s1_lookup[1]
                        && s1_lane[0].tag[0] == s1_lane[1].tag[0]
-                       && s1_lane[0].tag[8:1] != s1_lane[1].tag[8:1];
+                       && s1_lane[0].tag[9:1] != s1_lane[1].tag[9:1];
   end else begin : g_no_split
     assign tag_split = 1'b0;
   end
@@ -93,53 +97,73 @@
   assign op_tag = op_s1.valid && op_s1.table_sel == TABLE_TAG;
 
   // Address each bank from the lowest lane that uses it
+  // Set bit 9 picks the macro of each pair, and set bits 8:1 address it.
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
       bank_read[b] = 1'b0;
       bank_addr[b] = op_s1.index[10:3];
+      bank_half[b] = op_s1.index[11];
       for (int l = LANES - 1; l >= 0; l--) begin
         if (s1_lookup[l] && s1_lane[l].tag[0] == 1'(b)) begin
           bank_read[b] = 1'b1;
           bank_addr[b] = s1_lane[l].tag[8:1];
+          bank_half[b] = s1_lane[l].tag[9];
         end
       end
     end
   end
 
-  // Enable the ways for lanes or the access
+  // Enable the selected macro of each pair for lanes or the access
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
-      for (int w = 0; w < WAYS; w++) begin
-        logic op_way;
-        op_way = op_tag && op_s1.index[2] == 1'(b) && op_s1.index[1:0] == 2'(w);
-        way_ce[b][w] = advance && (bank_read[b] || op_way);
-        way_we[b][w] = op_way && op_s1.write;
+      for (int h = 0; h < HALVES; h++) begin
+        for (int w = 0; w < WAYS; w++) begin
+          logic op_way;
+          op_way = op_tag && op_s1.index[2] == 1'(b) && op_s1.index[1:0] == 2'(w);
+          way_ce[b][h][w] = advance && (bank_read[b] || op_way) && bank_half[b] == 1'(h);
+          way_we[b][h][w] = op_way && op_s1.write && op_s1.index[11] == 1'(h);
+        end
       end
     end
   end
 
   // Place the tag macros
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
-    for (genvar w = 0; w < WAYS; w++) begin : g_way
-      sram_256x32 u_ram (
-        .clk  (clk),
-        .reset(reset),
-        .ce   (way_ce[b][w]),
-        .we   (way_we[b][w]),
-        .addr (bank_addr[b]),
-        .wdata(op_s1.wdata[31:0]),
-        .rdata(way_rdata[b][w])
-      );
+    for (genvar h = 0; h < HALVES; h++) begin : g_half
+      for (genvar w = 0; w < WAYS; w++) begin : g_way
+        sram_256x32 u_ram (
+          .clk  (clk),
+          .reset(reset),
+          .ce   (way_ce[b][h][w]),
+          .we   (way_we[b][h][w]),
+          .addr (bank_addr[b]),
+          .wdata(op_s1.wdata[31:0]),
+          .rdata(way_rdata[b][h][w])
+        );
+      end
     end
   end
 
+  // Remember which macro of each pair was read
+  always_ff @(posedge clk) begin
+    if (advance)
+      bank_half_q <= bank_half;
+  end
+
+  // Select the read macro of each pair
+  always_comb begin
+    for (int b = 0; b < BANKS; b++)
+      for (int w = 0; w < WAYS; w++)
+        pair_rdata[b][w] = way_rdata[b][bank_half_q[b]][w];
+  end
+
   // Remember the way of a table read
   always_ff @(posedge clk) begin
     if (advance && op_tag)
-      op_way_q <= op_s1.index[2:0];
+      op_way_q <= {op_s1.index[11], op_s1.index[2:0]};
   end
 
-  assign tag_rdata = way_rdata[op_way_q[2]][op_way_q[1:0]];
+  assign tag_rdata = way_rdata[op_way_q[2]][op_way_q[3]][op_way_q[1:0]];
 
   // Compare the four ways of each lane's bank
   always_comb begin
@@ -149,11 +173,11 @@
       for (int b = 0; b < BANKS; b++) begin
         window[b] = '0;
         for (int w = 0; w < WAYS; w++)
-          match[b][w] = way_rdata[b][w][31]
-                        && way_rdata[b][w][22:8] == s2_header[l].tag[23:9];
+          match[b][w] = pair_rdata[b][w][31]
+                        && pair_rdata[b][w][22:8] == s2_header[l].tag[23:9];
         for (int w = WAYS - 1; w >= 0; w--)
           if (match[b][w])
-            window[b] = way_rdata[b][w][7:0];
+            window[b] = pair_rdata[b][w][7:0];
       end
       s2_hit[l]    = s2_valid[l] && !s2_header[l].malformed
                      && |match[s2_header[l].tag[0]];
