deliberate test bug: the header takes the EXTRA flag of the other candidate set

--- a/build/eco/src/rtl/kittery_peak.v
+++ b/build/eco/src/rtl/kittery_peak.v
@@ -362,7 +362,7 @@
     // Report beats
     // ------------------------------------------------------------------------
     // An error header leaves while refine_set belongs to another detection
-    wire        head_extra  = !head_error && set_extra[refine_set];
+    wire        head_extra  = !head_error && set_extra[!refine_set];
     wire [63:0] header_beat = {head_tag, head_drops, 5'd0, head_order, 1'b0,
                                head_error ? 3'd0 : head_count, 23'd0, head_extra, head_status};
     wire [63:0] peak_beat   = {work_position, 16'd0, divider_quotient};
