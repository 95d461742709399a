--- a/rtl/counter_update.sv
+++ b/rtl/counter_update.sv
@@ -63,14 +63,16 @@
   // Place the register files
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     rf_128x64 u_ram (
-      .clk  (clk),
-      .reset(reset),
-      .ren  (counter_read[b]),
-      .raddr(counter_read_index[b]),
-      .wen  (p_leave && p_valid[b]),
-      .waddr(p_index[b]),
-      .wdata(p_entry[b]),
-      .rdata(rf_rdata[b])
+      .clk               (clk),
+      .reset             (reset),
+      .scan_en           (scan_en),
+      .ren               (counter_read[b]),
+      .raddr             (counter_read_index[b]),
+      .wen               (p_leave && p_valid[b]),
+      .write_clock_enable(p_valid[b]),
+      .waddr             (p_index[b]),
+      .wdata             (p_entry[b]),
+      .rdata             (rf_rdata[b])
     );
   end
 
--- a/rtl/rf_128x64.sv
+++ b/rtl/rf_128x64.sv
@@ -3,9 +3,11 @@
 module rf_128x64 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   input  logic        wen,
+  input  logic        write_clock_enable,
   input  logic [6:0]  waddr,
   input  logic [63:0] wdata,
   output logic [63:0] rdata
@@ -17,10 +19,29 @@
   logic        direct_q;
   logic        same_edge_write;
   logic        held_write;
+  logic        read_clk;
+  logic        write_clk;
+
+  // Clock each port of the macro only on its access
+  // The write port opens on an early term that covers every write, because
+  // the write enable itself settles late.
+  clock_gate u_read_gate (
+    .clk        (clk),
+    .enable     (ren),
+    .test_enable(scan_en),
+    .gated_clk  (read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk        (clk),
+    .enable     (write_clock_enable),
+    .test_enable(scan_en),
+    .gated_clk  (write_clk)
+  );
 
   fakeregfile_128x64 u_macro (
-    .rclk     (clk),
-    .wclk     (clk),
+    .rclk     (read_clk),
+    .wclk     (write_clk),
     .ren_in   (ren),
     .raddr_in (raddr),
     .wen_in   (wen),
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -3,6 +3,7 @@
 module sram_128x64 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
@@ -13,9 +14,18 @@
   logic [63:0] macro_rdata;
   logic [63:0] hold_q;
   logic        read_q;
+  logic        macro_clk;
+
+  // Clock the macro only on an access
+  clock_gate u_gate (
+    .clk        (clk),
+    .enable     (ce),
+    .test_enable(scan_en),
+    .gated_clk  (macro_clk)
+  );
 
   fakeram7_128x64 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (ce),
     .we_in  (we),
     .addr_in(addr),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -3,6 +3,7 @@
 module sram_256x32 (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -13,9 +14,18 @@
   logic [31:0] macro_rdata;
   logic [31:0] hold_q;
   logic        read_q;
+  logic        macro_clk;
+
+  // Clock the macro only on an access
+  clock_gate u_gate (
+    .clk        (clk),
+    .enable     (ce),
+    .test_enable(scan_en),
+    .gated_clk  (macro_clk)
+  );
 
   fakeram7_256x32 u_macro (
-    .clk    (clk),
+    .clk    (macro_clk),
     .ce_in  (ce),
     .we_in  (we),
     .addr_in(addr),
--- a/rtl/tag_lookup.sv
+++ b/rtl/tag_lookup.sv
@@ -132,13 +132,14 @@
     for (genvar h = 0; h < HALVES; h++) begin : g_half
       for (genvar w = 0; w < WAYS; w++) begin : g_way
         sram_256x32 u_ram (
-          .clk  (clk),
-          .reset(reset),
-          .ce   (way_ce[b][h][w]),
-          .we   (way_we[b][h][w]),
-          .addr (bank_addr[b]),
-          .wdata(op_s1.wdata[31:0]),
-          .rdata(way_rdata[b][h][w])
+          .clk    (clk),
+          .reset  (reset),
+          .scan_en(scan_en),
+          .ce     (way_ce[b][h][w]),
+          .we     (way_we[b][h][w]),
+          .addr   (bank_addr[b]),
+          .wdata  (op_s1.wdata[31:0]),
+          .rdata  (way_rdata[b][h][w])
         );
       end
     end
--- a/rtl/window_check.sv
+++ b/rtl/window_check.sv
@@ -121,13 +121,14 @@
   // Place the window macros
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     sram_128x64 u_ram (
-      .clk  (clk),
-      .reset(reset),
-      .ce   (bank_ce[b]),
-      .we   (bank_we[b]),
-      .addr (bank_addr[b]),
-      .wdata(op_s3.wdata),
-      .rdata(bank_rdata[b])
+      .clk    (clk),
+      .reset  (reset),
+      .scan_en(scan_en),
+      .ce     (bank_ce[b]),
+      .we     (bank_we[b]),
+      .addr   (bank_addr[b]),
+      .wdata  (op_s3.wdata),
+      .rdata  (bank_rdata[b])
     );
   end
 
