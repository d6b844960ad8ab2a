deliberate test bug: the EXTRA flag is not cleared at angle 0

--- a/build/eco/src/rtl/kittery_peak.v
+++ b/build/eco/src/rtl/kittery_peak.v
@@ -239,7 +239,6 @@
 
             if (candidate_first) begin
                 set_count[candidate_set] <= 3'd0;
-                set_extra[candidate_set] <= 1'b0;
             end else if (insert) begin
                 set_count[candidate_set] <= grown_count;
             end
