--- a/model/nancy_dam_model.sv
+++ b/model/nancy_dam_model.sv
@@ -71,8 +71,8 @@
 
   // One consistent history of the table accesses against the traffic
   class nd_world;
-    bit [31:0]  tag_mem   [2048];
-    bit         tag_known [2048];
+    bit [31:0]  tag_mem   [4096];
+    bit         tag_known [4096];
     bit [63:0]  win_mem   [256];
     bit         win_known [256];
     bit [63:0]  cnt_mem   [256];
@@ -176,7 +176,7 @@
       bit [5:0]  len    = s.header[29:24];
       bit        flag   = s.header[30];
       bit [31:0] offset = s.header[63:32];
-      int        set    = int'(tag[8:0]);
+      int        set    = int'(tag[9:0]);
       int        hit_way;
       int        window;
       bit [63:0] wentry, centry;
