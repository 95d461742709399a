--- a/model/nancy_dam_model.sv
+++ b/model/nancy_dam_model.sv
@@ -225,8 +225,8 @@
         writes.push_back('{idx: s.idx, addr: addr, data: s.payload, mask: mask});
       end
 
-      // Count a flagged submessage
-      if (flag) begin
+      // Count a flagged submessage, or any good one when the window counts all
+      if (flag || wentry[54]) begin
         if (cnt_known[window] != '1) begin
           if (problem == "") problem = $sformatf("submessage %0d counts in counter %0d before it was written", s.idx, window);
           return;
