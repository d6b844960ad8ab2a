deliberate test bug: the factors start before the pivot's write reaches its row's window shift

--- a/build/eco/src/rtl/kittery_solver.v
+++ b/build/eco/src/rtl/kittery_solver.v
@@ -895,7 +895,7 @@
                 // pivot write is the one row write that no drain precedes, so
                 // the wait holds until it has fallen.
                 S_PIVOT_WAIT: begin
-                    if (!cordic_busy && !cordic_start && !pivot_write) begin
+                    if (!cordic_busy && !cordic_start) begin
                         if (step == last_step) begin
                             if (order == 3'd1) begin
                                 phase <= P_ORTHO;
