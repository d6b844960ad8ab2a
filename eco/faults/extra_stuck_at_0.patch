deliberate test bug: the EXTRA flag of a candidate set is never set

--- a/build/eco/src/rtl/kittery_peak.v
+++ b/build/eco/src/rtl/kittery_peak.v
@@ -245,7 +245,7 @@
             end
 
             if (candidate_valid && !candidate_first && insert_count == insert_capacity) begin
-                set_extra[candidate_set] <= 1'b1;
+                set_extra[candidate_set] <= 1'b0;
             end
 
             if (candidate_end) begin
