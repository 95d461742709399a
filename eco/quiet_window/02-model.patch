--- a/model/nancy_dam_model.sv
+++ b/model/nancy_dam_model.sv
@@ -214,7 +214,8 @@
       size_bytes = {wentry[53:33], 12'd0};
       end_byte = 34'(offset) + 34'(len);
       if (!wentry[63] || !wentry[62] || len > 56 || offset[2:0] != 0 || end_byte > size_bytes) begin
-        events.push_back('{idx: s.idx, word: {2'd3, offset[31:2], 8'(window), tag}});
+        // Drop a fault on a quiet window without its event
+        if (!wentry[55]) events.push_back('{idx: s.idx, word: {2'd3, offset[31:2], 8'(window), tag}});
         return;
       end
 
