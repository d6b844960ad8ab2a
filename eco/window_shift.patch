diff --git a/doc/model.rst b/doc/model.rst
index 2e78336..676a675 100644
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -183,9 +183,10 @@ framing      8,769  27      Truncated, over-long, early-ended and headerless
                             packets of each type, unknown types, settings with
                             K = 0, 5, 7 and wrong lengths, a detection before
                             any settings
-numeric      4,548  15      Zero and full-scale input, noiseless sources at K = 1
+numeric      4,645  16      Zero and full-scale input, noiseless sources at K = 1
                             and 4, K above the number of sources, edges, a
-                            plateau and two equal pairs on a slope
+                            plateau, two equal pairs on a slope and a first
+                            pivot that raises its row's window shift
 settings     4,459  14      Threshold one below, at and one above a peak's d, K
                             and threshold changes between detections
 reset        15,361 20      Resets during a detection, a steering load and
diff --git a/doc/plan.rst b/doc/plan.rst
index bc26025..c7afd40 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -229,7 +229,7 @@ Step                                  Plan       Design
 ===================================== ========== ==========
 Parser and queue                      4          about 5
 Accumulator to cov_ready              330        322
-Solver, cov_ready to commit (K = 4)   750        700
+Solver, cov_ready to commit (K = 4)   750        701
 Lane fill and drain                   30         about 55
 Scan                                  3,072 / L  3,072
 Peak unit                             140        up to 136
@@ -238,7 +238,7 @@ Report FIFO and port                  30         about 20
 
 The design column comes from the unit testbenches (accumulator, solver,
 scan and peak), whose chapters give the runs. The top-level testbench's
-latency run measures 4,307 cycles at L = 1 against the limit of
+latency run measures 4,308 cycles at L = 1 against the limit of
 3,072 + 1,500 = 4,572, and its workload run 3,072 cycles a detection in
 steady state.
 
diff --git a/doc/solver.rst b/doc/solver.rst
index 22ce845..dca31b1 100644
--- a/doc/solver.rst
+++ b/doc/solver.rst
@@ -237,16 +237,22 @@ writes the 12 basis rows with ``bs_wr_mask`` = 1111 (columns k >= K zero),
 and pulses ``bs_commit`` with the descriptor, RANK added, one cycle after
 the last write.
 
+A row's window shift counts a write to the row two cycles after it. The
+sequencer reads a shift only after the pipeline has drained, or, after a
+pivot's write, once the write has ended, so every shift that it reads
+counts every word written to its row. The unit bench checks this at each
+read.
+
 The cycle count from ``cov_ready`` to ``bs_commit`` with ``bs_free`` at 1
 depends only on K, as measured by the unit bench.
 
 ===== ============ =================================================
 K     Cycles       Main parts
 ===== ============ =================================================
-1     256          Stream 152, Gram-Schmidt of one row, output
-2     400
-3     548
-4     700          Stream 152, elimination 4 pivots, back
+1     257          Stream 152, Gram-Schmidt of one row, output
+2     401
+3     549
+4     701          Stream 152, elimination 4 pivots, back
                    substitution 3 passes, Gram-Schmidt 4 steps,
                    output 19
 ===== ============ =================================================
diff --git a/doc/testbench.rst b/doc/testbench.rst
index cd03e95..8560fe3 100644
--- a/doc/testbench.rst
+++ b/doc/testbench.rst
@@ -238,8 +238,10 @@ Run                                     What it shows
                                         packet.
 +test=numeric                           All-zero and full-scale input, a noiseless     R5, R6, S2
                                         source at K = 4 and on a grid angle at
-                                        K = 1, K above the number of sources, and
-                                        equal neighbouring values on a slope.
+                                        K = 1, K above the number of sources,
+                                        equal neighbouring values on a slope, and
+                                        a first pivot at K = 2 that raises its
+                                        row's window shift.
 +test=settings                          Threshold and K changed between                --
                                         back-to-back detections, and the threshold
                                         at and around a peak's d.
@@ -278,9 +280,9 @@ follows.
 L   Figure            Value    Limit
 === ================= ======== ===================================================
 3   detection_cycles  1,024    3,072 / L = 1,024 (30,721 cycles over 30 intervals)
-3   latency_cycles    2,267    3,072 / L + 1,500 = 2,524
+3   latency_cycles    2,268    3,072 / L + 1,500 = 2,524
 1   detection_cycles  3,072    3,072 (92,161 cycles over 30 intervals)
-1   latency_cycles    4,307    4,572
+1   latency_cycles    4,308    4,572
 === ================= ======== ===================================================
 
 A copy of ``workload.out`` with one bit changed in its twentieth beat fails
diff --git a/rtl/kittery_solver.v b/rtl/kittery_solver.v
index 79eb3a7..76fc4a1 100644
--- a/rtl/kittery_solver.v
+++ b/rtl/kittery_solver.v
@@ -891,8 +891,11 @@ module kittery_solver (
                     end
                 end
 
+                // A row's window shift shows a write two cycles later. The
+                // pivot write is the one row write that no drain precedes, so
+                // the wait holds until it has fallen.
                 S_PIVOT_WAIT: begin
-                    if (!cordic_busy && !cordic_start) begin
+                    if (!cordic_busy && !cordic_start && !pivot_write) begin
                         if (step == last_step) begin
                             if (order == 3'd1) begin
                                 phase <= P_ORTHO;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 4e5709c..62cb961 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -276,9 +276,28 @@ def framing():
 NUMERIC_PLATEAU = 180
 NUMERIC_SLOPES = (56, 63)
 
+# K = 2 scene whose loaded first pivot, 2^20 + 149, is the only word of row 0
+# at or above 2^20, so writing it back raises the row's window shift
+NUMERIC_PIVOT = """
+6025,-565 6960,3929 4141,4419 1362,2698 1714,3420 429,-10 2304,1320 -470,-975 1022,-332 4230,150 3141,2406 3521,1615
+11094,2877 9587,7277 8081,7963 3714,10060 -3069,13805 -4453,9114 -8896,6288 -8800,7671 -12445,-911 -8054,-1589 -8061,-5494 -5911,-6263
+1726,2560 -670,4923 1564,5098 -1552,-107 -956,467 -447,-821 3751,784 2742,1917 2343,3902 1681,5583 -2971,5128 -1919,6980
+976,5019 155,3236 -686,1306 -2319,-339 -1709,1041 512,16 2716,1023 1617,3007 1326,3278 2072,6547 -968,4690 -5021,4649
+-7597,-6457 -3809,-7935 2829,-8756 3106,-7329 2692,-4476 5347,841 5531,578 3212,1042 81,784 24,2765 73,-1816 767,-940
+5945,-8472 7518,-3521 7869,257 6661,2571 5980,3910 3817,5361 -1722,3015 543,4068 -191,866 -316,-2336 1404,834 1696,-56
+-2820,-9672 2806,-5873 2065,-3905 1597,-683 1179,-1925 1193,443 324,-857 -2704,-1362 -2749,-1033 -1432,-1241 1381,-3397 1928,-4426
+3471,-2833 6757,-1709 6076,653 7454,1020 7156,3934 4842,6766 3295,9818 -1529,11487 -5056,8329 -9180,6970 -10710,1892 -10314,2228
+"""
+
+
+def table_samples(text):
+    """8 x 12 complex samples from rows of I,Q pairs."""
+    return np.array([[complex(*map(int, pair.split(","))) for pair in row.split()]
+                     for row in text.split("\n") if row])
+
 
 def numeric():
-    """Zero, full-scale and noiseless inputs; plateau and equal-pair cases."""
+    """Zero, full-scale and noiseless inputs; plateau, equal-pair and pivot cases."""
     rng = np.random.default_rng(7)
     grid = duplicated_grid((NUMERIC_PLATEAU,) + NUMERIC_SLOPES)
     cases = [
@@ -297,6 +316,7 @@ def numeric():
         (4, packets.snapshots(rng, [60.0, NUMERIC_PLATEAU], 30.0)),
         (2, packets.snapshots(rng, [0.0, 255.0], 30.0)),
         (2, packets.snapshots(rng, [1.0, 254.0], None)),
+        (2, table_samples(NUMERIC_PIVOT)),
     ]
     events = load(grid)
     order = None
diff --git a/tests/unit/solver/make_cases.py b/tests/unit/solver/make_cases.py
index b946cce..90ed747 100644
--- a/tests/unit/solver/make_cases.py
+++ b/tests/unit/solver/make_cases.py
@@ -24,6 +24,7 @@ import numpy as np
 
 sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
 from model import solver  # noqa: E402
+from tests.gen_cases import NUMERIC_PIVOT, table_samples  # noqa: E402
 
 CHANNELS = 12
 SNAPSHOTS = 8
@@ -172,6 +173,9 @@ def main(path):
         words = covariance_words(scene(2, [20, 25], 10000))
         cases.append(("store busy", order, words, 900, False))
 
+    # First pivot written back at a new power of two of its row, at K = 2
+    cases.append(("pivot raises window", 2, covariance_words(table_samples(NUMERIC_PIVOT)), 0, False))
+
     tokens = []
     figures = {"orthogonality": [], "subspace": [], "subspace_order_above": []}
     for index, (name, order, words, delay, status) in enumerate(cases):
diff --git a/tests/unit/solver/solver_tb.sv b/tests/unit/solver/solver_tb.sv
index 659bba8..cd479a3 100644
--- a/tests/unit/solver/solver_tb.sv
+++ b/tests/unit/solver/solver_tb.sv
@@ -177,6 +177,40 @@ module solver_tb;
         cycle <= cycle + 1;
     end
 
+    // Window shifts read only once they count every write to their row:
+    // a write shows in the shift two cycles later
+    wire [3:0] row_writes = {dut.rows[3].u_row.write_enable, dut.rows[2].u_row.write_enable,
+                             dut.rows[1].u_row.write_enable, dut.rows[0].u_row.write_enable};
+    reg  [3:0] row_writes_before = 4'd0;
+    wire [3:0] row_settling = row_writes | row_writes_before;
+    wire       factor_reads = dut.state == dut.S_FACTOR &&
+                              (dut.phase == dut.P_ELIMINATE || dut.phase == dut.P_BACK);
+    wire [3:0] source_row = 4'd1 << dut.tag_source[1];
+    reg  [3:0] window_reads;
+
+    always @(*) begin
+        case (dut.tag_kind[1])
+            dut.K_SOURCE, dut.K_UPDATE: window_reads = source_row;
+            dut.K_OWN, dut.K_INNER:     window_reads = dut.tag_lanes[1];
+            default:                    window_reads = 4'd0;
+        endcase
+        if (!dut.tag_valid[1]) begin
+            window_reads = 4'd0;
+        end
+    end
+
+    always @(posedge clk) begin
+        row_writes_before <= row_writes;
+        if (rst_n && factor_reads && row_settling[dut.step]) begin
+            $error("factor read the window shift of row %0d within two cycles of its write", dut.step);
+            errors++;
+        end
+        if (rst_n && (window_reads & row_settling) != 4'd0) begin
+            $error("lane window of rows %b read within two cycles of their write", window_reads & row_settling);
+            errors++;
+        end
+    end
+
     // Start of a detection, seen from the sequencer
     always @(posedge clk) begin
         if (!rst_n) begin
