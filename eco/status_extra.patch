Status bit 4 (EXTRA) of the report header: peak unit RTL, model, vectors'
generator, unit expectations, testbench vector folder and specification.
Applied with patch -p1 to the copy of the project under build/eco/src.

--- a/rtl/kittery_peak.v
+++ b/rtl/kittery_peak.v
@@ -123,6 +123,7 @@
     reg        refine_set;
     reg  [1:0] set_busy;
     reg  [1:0] set_done;
+    reg  [1:0] set_extra;
     reg  [2:0] set_count [0:1];
 
     // Slot fields: angle, d, fall d(t - 1) - d(t), rise d(t + 1) - d(t)
@@ -216,7 +217,9 @@
     // Set control
     // ------------------------------------------------------------------------
     // A set is busy from its pk_start until its report is written, and done
-    // once its last angle has been searched.
+    // once its last angle has been searched. Its EXTRA flag is cleared at
+    // angle 0 with its count, not at its first candidate, so a detection
+    // with no candidate never reports the flag of the set's last detection.
     wire release_set;
 
     always @(posedge clk or negedge rst_n) begin
@@ -225,6 +228,7 @@
             refine_set   <= 1'b0;
             set_busy     <= 2'b00;
             set_done     <= 2'b00;
+            set_extra    <= 2'b00;
             set_count[0] <= 3'd0;
             set_count[1] <= 3'd0;
         end else begin
@@ -235,10 +239,15 @@
 
             if (candidate_first) begin
                 set_count[candidate_set] <= 3'd0;
+                set_extra[candidate_set] <= 1'b0;
             end else if (insert) begin
                 set_count[candidate_set] <= grown_count;
             end
 
+            if (candidate_valid && !candidate_first && insert_count == insert_capacity) begin
+                set_extra[candidate_set] <= 1'b1;
+            end
+
             if (candidate_end) begin
                 set_done[candidate_set] <= 1'b1;
             end
@@ -352,8 +361,10 @@
     // ------------------------------------------------------------------------
     // Report beats
     // ------------------------------------------------------------------------
+    // An error header leaves while refine_set belongs to another detection
+    wire        head_extra  = !head_error && set_extra[refine_set];
     wire [63:0] header_beat = {head_tag, head_drops, 5'd0, head_order, 1'b0,
-                               head_error ? 3'd0 : head_count, 24'd0, head_status};
+                               head_error ? 3'd0 : head_count, 23'd0, head_extra, head_status};
     wire [63:0] peak_beat   = {work_position, 16'd0, divider_quotient};
 
     wire write_header = head_alone || head_ready;
--- a/model/peak.py
+++ b/model/peak.py
@@ -4,16 +4,17 @@
 """Bit-accurate model of the peak unit and the report beats.
 
     found = peaks(d, order, threshold)
-    beats = report(fields, found)
+    beats = report(fields, found, has_extra(d, order, threshold))
 
 peaks() takes the 256 values of d (unsigned, each at least 1) of one
 detection, its model order K and its threshold. It returns the refined peaks
 in report order, as (angle, spectrum) pairs of the peak beat's fields.
 
 report() takes the descriptor fields of one detection (a mapping with tag,
-drops, order and status) and the list from peaks(). It returns the report
-beats as (data, last) pairs, header first. A detection with an error status
-(FRAME, GRID or SETTINGS) gets a header alone, whatever the list holds.
+drops, order and status), the list from peaks() and the flag from
+has_extra(). It returns the report beats as (data, last) pairs, header
+first. A detection with an error status (FRAME, GRID or SETTINGS) gets a
+header alone, with EXTRA clear, whatever the list and flag hold.
 
 The rules, which the RTL follows exactly:
 
@@ -29,6 +30,8 @@
   and the angle field is 256 t + f, with f taking the sign of a - b.
   The offset lies in (-1/2, 1/2], so f is in -128 .. 128.
 * The spectrum field is floor(2^32 / d(t)), saturated to 2^32 - 1.
+* EXTRA (header bit 4) is set when the detection has more peaks than
+  min(K, 4), so that at least one is not reported.
 """
 
 ANGLES = 256
@@ -115,30 +118,43 @@
     return [(256 * t + fraction(a, b), spectrum(value)) for value, t, a, b in kept]
 
 
+def has_extra(d, order, threshold):
+    """True when d has more peaks than min(K, 4), so one went unreported.
+
+    The RTL sets its flag when a peak meets the kept set already full. The
+    set grows by one with each peak until it is full, so that is this count.
+    """
+    values = [int(v) for v in d]
+    return len(candidates(values, threshold)) > min(order, SLOTS)
+
+
 # ----------------------------------------------------------------------------
 # Report beats
 # ----------------------------------------------------------------------------
-def header(fields, count):
-    """Header beat of a report with count peak beats."""
+def header(fields, count, extra):
+    """Header beat of a report with count peak beats and the EXTRA flag."""
     word = (fields["tag"] & 0xFFFF) << 48
     word |= min(fields["drops"], 255) << 40
     word |= (fields["order"] & 0x7) << 32
     word |= (count & 0x7) << 28
+    word |= int(bool(extra)) << 4
     word |= fields["status"] & 0xF
     return word
 
 
-def report(fields, found):
+def report(fields, found, extra):
     """Report beats of one detection as (data, last) pairs.
 
     fields is a mapping with the descriptor fields tag, drops, order and
-    status (other keys are ignored). found is the list that peaks() gave.
-    A detection with FRAME, GRID or SETTINGS in its status is reported with
-    its header alone. The last pair has last = 1.
+    status (other keys are ignored). found is the list that peaks() gave
+    and extra the flag that has_extra() gave. A detection with FRAME, GRID
+    or SETTINGS in its status is reported with its header alone and EXTRA
+    clear. The last pair has last = 1.
     """
     if fields["status"] & STATUS_ERRORS:
         found = []
-    beats = [header(fields, len(found))]
+        extra = False
+    beats = [header(fields, len(found), extra)]
     for angle, value in found:
         beats.append(((angle & 0xFFFF) << 48) | (value & WORD))
     return [(word, int(i == len(beats) - 1)) for i, word in enumerate(beats)]
--- a/model/kittery.py
+++ b/model/kittery.py
@@ -19,8 +19,8 @@
 words stay.
 
 The chain for one detection is the units' own bit-accurate models:
-parser, accum.covariance, solver.solve, lane.spectrum, peak.peaks and
-peak.report.
+parser, accum.covariance, solver.solve, lane.spectrum, peak.peaks,
+peak.has_extra and peak.report.
 """
 
 from dataclasses import dataclass
@@ -51,6 +51,7 @@
     w_re, w_im, rank_limited = solver.solve(re_words, im_words, diag_max, order)
     d = lane.spectrum(w_re, w_im, grid_i, grid_q)
     found = peak.peaks(d, order, threshold)
+    extra = peak.has_extra(d, order, threshold)
     return {
         "re_words": re_words,
         "im_words": im_words,
@@ -60,6 +61,7 @@
         "rank_limited": bool(rank_limited),
         "d": [int(v) for v in d],
         "peaks": found,
+        "extra": extra,
     }
 
 
@@ -68,15 +70,17 @@
     status = record.status
     stages = None
     found = []
+    extra = False
     if not status & STATUS_ERRORS:
         stages = compute(record.samples, record.order, record.threshold,
                          record.grid_i, record.grid_q)
         found = stages["peaks"]
+        extra = stages["extra"]
         if stages["rank_limited"]:
             status |= parser.STATUS_RANK
     desc = {"tag": record.tag, "drops": record.drops, "order": record.order,
             "status": status, "threshold": record.threshold}
-    beats = [Report(int(data), int(last)) for data, last in peak.report(desc, found)]
+    beats = [Report(int(data), int(last)) for data, last in peak.report(desc, found, extra)]
     return beats, stages
 
 
@@ -116,7 +120,7 @@
             data = line.data
             current = {"tag": data >> 48, "drops": (data >> 40) & 0xFF,
                        "order": (data >> 32) & 0x7, "count": (data >> 28) & 0x7,
-                       "status": data & 0xF, "peaks": []}
+                       "extra": (data >> 4) & 1, "status": data & 0xF, "peaks": []}
         else:
             current["peaks"].append((line.data >> 48, line.data & 0xFFFFFFFF))
         if line.last:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -15,7 +15,7 @@
 ROOT = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT))
 
-from model import kittery, packets  # noqa: E402
+from model import kittery, packets, peak  # noqa: E402
 from model.packets import Beat, Idle, Reset, Wait  # noqa: E402
 
 CASES = ROOT / "tests" / "cases"
@@ -23,6 +23,8 @@
 
 THRESHOLD = 1 << 25
 OPEN = (1 << 32) - 1
+STATUS_ERRORS = 0x7
+STATUS_FRAME = 0x1
 
 
 # ----------------------------------------------------------------------------
@@ -49,6 +51,8 @@
 
 def write(name, events, folder=CASES):
     lines = kittery.run(events)
+    if name in CONTENTS:
+        CONTENTS[name](events, lines)
     with open(folder / f"{name}.in", "w") as handle:
         handle.write(BANNER + "\n")
         for event in events:
@@ -108,6 +112,14 @@
     return np.roll(grid_i, -step, axis=0), np.roll(grid_q, -step, axis=0)
 
 
+def threshold_below(samples, order, count):
+    """Threshold with exactly count of the detection's minima below it."""
+    d = kittery.compute(samples, order, OPEN, *GRID)["d"]
+    values = sorted(value for value, *_ in peak.candidates(d, 1 << 32))
+    assert len(values) > count and (count == 0 or values[count - 1] < values[count])
+    return values[count]
+
+
 def duplicated_grid(pairs):
     """Standard grid with angle t + 1 a copy of angle t for each t in pairs."""
     grid_i, grid_q = (part.copy() for part in GRID)
@@ -146,7 +158,8 @@
 
 
 def straddle():
-    """Back-to-back detections with peaks at both ends of the grid."""
+    """Back-to-back detections with peaks at both ends of the grid, then
+    EXTRA set and clear from one candidate set to the next."""
     rng = np.random.default_rng(3)
     low = (1.2, 1.6, 2.0, 2.5, 3.0, 0.3)
     high = (252.4, 253.0, 253.6, 254.2, 254.7, 252.0)
@@ -158,6 +171,24 @@
         if order == 4:
             angles.append(rng.uniform(60, 190))
         events += packets.detection(tag, packets.snapshots(rng, angles, rng.uniform(20, 40)))
+
+    # K and the number of minima below the threshold (None for an open
+    # threshold), from set 0 on
+    plan = ((4, 4), (4, 5), (1, 2), (1, 1), (1, 0), (1, None), (1, None))
+    for tag, (order, count) in enumerate(plan, 24):
+        samples = scene(rng, order, 25.0)
+        threshold = OPEN if count is None else threshold_below(samples, order, count)
+        events += packets.settings(order, threshold)
+        events += packets.detection(tag, samples)
+
+    # FRAME reports behind set 0, one while set 1's next search runs and one
+    # while set 1 still holds its last EXTRA
+    events += cut(packets.detection(31, scene(rng, 1, 25.0)), 40, last=1)
+    events += packets.detection(32, scene(rng, 1, 25.0))
+    events += packets.detection(33, scene(rng, 1, 25.0))
+    events += cut(packets.detection(34, scene(rng, 1, 25.0)), 40, last=1)
+    events.append(Wait())
+    events += packets.detection(35, scene(rng, 1, 25.0))
     return events
 
 
@@ -306,7 +337,14 @@
     def detect():
         return packets.detection(next(tags), scene(rng, 2, 25.0))
 
-    events = load() + packets.settings(2, OPEN) + detect() + detect()
+    # Two reports received ahead of the first reset, from their own seed and
+    # tags so that the detections after them stay as they were
+    early = np.random.default_rng(19)
+    events = load() + packets.settings(2, OPEN)
+    for tag in (0x80, 0x81):
+        events += packets.detection(tag, scene(early, 2, 25.0))
+    events.append(Wait())
+    events += detect() + detect()
 
     # During a detection
     events += cut(detect(), 40) + [Reset(5)]
@@ -344,6 +382,93 @@
     return events
 
 
+# ----------------------------------------------------------------------------
+# EXTRA contents
+# ----------------------------------------------------------------------------
+def segments(lines):
+    """Report headers between resets. Each computed one has its candidate
+    set, which alternates from set 0 after every reset, and errors have
+    None."""
+    result = [[]]
+    computed = 0
+    for report in kittery.reports(lines):
+        if report == kittery.BOUNDARY:
+            result.append([])
+            computed = 0
+        elif report["status"] & STATUS_ERRORS:
+            result[-1].append(dict(report, set=None))
+        else:
+            result[-1].append(dict(report, set=computed % 2))
+            computed += 1
+    return result
+
+
+def waits(events):
+    """For each detection header, whether a wait or idle comes after the
+    previous detection header."""
+    result = []
+    paused = False
+    for event in events:
+        if isinstance(event, (Wait, Idle)):
+            paused = True
+        elif isinstance(event, Beat) and event.user and event.data >> 28 == packets.TYPE_DETECTION:
+            result.append(paused)
+            paused = False
+    return result
+
+
+def full(report, order):
+    return report["set"] is not None and report["order"] == order and report["count"] == order
+
+
+def straddle_contents(events, lines):
+    """EXTRA set and clear at K = 1 and 4, back-to-back sets, the reuse of a
+    set after a detection with no candidate, and errors between sets."""
+    assert not any(isinstance(event, Reset) for event in events)
+    (reports,) = segments(lines)
+    paused = waits(events)
+    assert len(reports) == len(paused)
+    for order in (1, 4):
+        assert {r["extra"] for r in reports if full(r, order)} == {0, 1}, order
+
+    # Sixteen or more computed detections back to back
+    run = longest = 0
+    for report, pause in zip(reports, paused):
+        run = 0 if pause or report["set"] is None else run + 1
+        longest = max(longest, run)
+    assert longest >= 16
+
+    # K = 1: set 0 with EXTRA, set 1, then set 0 with no candidate
+    assert any(full(a, 1) and a["set"] == 0 and a["extra"] and b["order"] == 1
+               and c["order"] == 1 and c["set"] == 0 and c["count"] == 0 and not c["extra"]
+               for a, b, c in zip(reports, reports[1:], reports[2:]))
+
+    # Set 1 with EXTRA, set 0, a FRAME error, then set 1, with and without a
+    # pause before the last. With the pause, set 1 still holds EXTRA when the
+    # error header leaves.
+    for pause in (False, True):
+        assert any(z["set"] == 1 and z["extra"] and a["set"] == 0
+                   and e["status"] & STATUS_FRAME and not e["extra"]
+                   and b["set"] == 1 and after == pause
+                   for z, a, e, b, after in zip(reports, reports[1:], reports[2:],
+                                                reports[3:], paused[3:])), pause
+
+
+def reset_contents(events, lines):
+    """EXTRA set on reports received before the first reset, which a wait
+    ahead of it ensures, and on reports after the last reset."""
+    first = next(i for i, event in enumerate(events) if isinstance(event, Reset))
+    wait = max(i for i, event in enumerate(events[:first]) if isinstance(event, Wait))
+    assert any(r["extra"] for r in segments(kittery.run(events[:wait]))[0])
+    assert any(r["extra"] for r in segments(lines)[-1])
+
+
+CONTENTS = {
+    "straddle": straddle_contents,
+    "reset": reset_contents,
+}
+
+
 RUNS = {
     "workload": workload,
     "latency": latency,
--- a/tests/unit/peak/make_cases.py
+++ b/tests/unit/peak/make_cases.py
@@ -246,14 +246,17 @@
 
 def coverage(beats):
     """Counts of the cases that the expected beats hold."""
-    counts = dict.fromkeys(["reports", "errors", "peak beats", "full K = 4", "saturated",
-                            "half step", "offset < 0", "offset > 0"], 0)
+    counts = dict.fromkeys(["reports", "errors", "peak beats", "full K = 4", "extra",
+                            "full, no extra", "saturated", "half step", "offset < 0",
+                            "offset > 0"], 0)
     for report in beats:
         head = report[0][0]
         found = (head >> 28) & 7
         counts["reports"] += 1
         counts["errors"] += int(bool(head & 7))
         counts["full K = 4"] += int(found == 4)
+        counts["extra"] += (head >> 4) & 1
+        counts["full, no extra"] += int(found == (head >> 32) & 7 and not head & 0x17)
         for data, _ in report[1:]:
             fraction = (data >> 48) & 0xFF
             counts["peak beats"] += 1
@@ -284,10 +287,12 @@
     reports = []
     for detection in detections:
         found = []
+        extra = False
         if detection["d"] is not None:
             found = peak.peaks(detection["d"], detection["order"], detection["threshold"])
+            extra = peak.has_extra(detection["d"], detection["order"], detection["threshold"])
         segment = 0 if detection["tag"] in before and reset else int(reset)
-        reports.append(peak.report(detection, found))
+        reports.append(peak.report(detection, found, extra))
         for data, last in reports[-1]:
             lines.append("%018x\n" % ((1 << 68) | (segment << 65) | (last << 64) | data))
     lines.append("0" * 18 + "\n")
--- a/tests/unit/peak/test_peak.py
+++ b/tests/unit/peak/test_peak.py
@@ -78,6 +78,27 @@
     assert [a >> 8 for a, _ in peak.peaks(d, 1, OPEN)] == [100]
 
 
+def test_extra_counts_peaks_past_k():
+    d = [1000] * 256
+    for t, value in [(200, 30), (100, 10), (50, 20), (220, 10)]:
+        d[t] = value
+    assert not peak.has_extra(d, 4, OPEN)
+    assert peak.has_extra(d, 3, OPEN)
+    assert peak.has_extra(d, 1, OPEN)
+    assert peak.has_extra(d, 1, 11)
+    assert not peak.has_extra(d, 2, 11)
+    assert peak.has_extra(d, 2, 21)
+    assert not peak.has_extra(d, 3, 21)
+    assert not peak.has_extra(d, 1, 10)
+
+
+def test_extra_ignores_runs_at_the_edges():
+    d = spectrum_with(500, 0, [4, 4, 4, 9])
+    d[251:256] = [9, 7, 7, 7, 7]
+    d[100:103] = [60, 20, 60]
+    assert not peak.has_extra(d, 1, OPEN)
+
+
 # ----------------------------------------------------------------------------
 # Arithmetic
 # ----------------------------------------------------------------------------
@@ -106,13 +127,18 @@
 # ----------------------------------------------------------------------------
 def test_header_layout():
     desc = {"tag": 0xBEEF, "drops": 255, "order": 3, "status": 8}
-    beats = peak.report(desc, [(0x1234, 0x89ABCDEF)])
+    beats = peak.report(desc, [(0x1234, 0x89ABCDEF)], False)
     assert beats == [(0xBEEF_FF03_1000_0008, 0), (0x1234_0000_89AB_CDEF, 1)]
+    beats = peak.report(desc, [(0x1234, 0x89ABCDEF)], True)
+    assert beats[0] == (0xBEEF_FF03_1000_0018, 0)
 
 
 def test_error_report_has_no_peaks():
     desc = {"tag": 7, "drops": 0, "order": 0, "status": 4}
-    assert peak.report(desc, [(0x1234, 5)]) == [(0x0007_0000_0000_0004, 1)]
+    assert peak.report(desc, [(0x1234, 5)], False) == [(0x0007_0000_0000_0004, 1)]
+    for status in (1, 2, 4, 9):
+        desc = {"tag": 7, "drops": 0, "order": 2, "status": status}
+        assert peak.report(desc, [(0x1234, 5)], True) == [(0x0007_0002_0000_0000 | status, 1)]
 
 
 def test_descriptor_fields():
--- a/tb/kittery_tb.sv
+++ b/tb/kittery_tb.sv
@@ -88,6 +88,7 @@
     // Run options
     // ------------------------------------------------------------------------
     string  test;
+    string  cases;
     string  in_path;
     string  out_path;
     real    period_ns;
@@ -195,6 +196,8 @@
         begin
             if (!$value$plusargs("test=%s", test))
                 fail("no +test=NAME given");
+            if (!$value$plusargs("cases=%s", cases))
+                cases = "tests/cases";
             if (!$value$plusargs("period_ns=%f", period_ns))
                 period_ns = 9.615;
             if (!$value$plusargs("seed=%d", seed))
@@ -251,8 +254,8 @@
         integer tail_reports;
         reg     ahead;
         begin
-            in_path  = $sformatf("tests/cases/%0s.in", test);
-            out_path = $sformatf("tests/cases/%0s.out", test);
+            in_path  = $sformatf("%0s/%0s.in", cases, test);
+            out_path = $sformatf("%0s/%0s.out", cases, test);
             for (i = 0; i < IN_DEPTH; i = i + 1)
                 in_events[i] = IN_EMPTY;
             for (i = 0; i < OUT_DEPTH; i = i + 1)
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -153,16 +153,18 @@
 [34:32]     order        K used for this detection (0 with SETTINGS)
 [31]        --           0
 [30:28]     peaks        Number of peak beats that follow (0 to K)
-[27:4]      --           0
+[27:5]      --           0
+[4]         EXTRA        1 when the detection had more peaks than K, so that
+                         at least one was not reported
 [3:0]       status       Bit 0 FRAME, bit 1 GRID, bit 2 SETTINGS, bit 3 RANK
 =========== ============ ======================================================
 
-FRAME, GRID and SETTINGS are errors: such a report has no peaks. RANK is a
-warning: a pivot of the solver's factorizations fell below its floor, so the
-model order exceeds the rank of the data, and the peaks are still reported.
-The loaded pivot of data whose rank is below K lies close to the floor,
-so rounding decides, and RANK can be 0 when K exceeds the rank of
-noiseless data.
+FRAME, GRID and SETTINGS are errors: such a report has no peaks and EXTRA
+at 0. RANK is a warning: a pivot of the solver's factorizations fell below
+its floor, so the model order exceeds the rank of the data, and the peaks
+are still reported. The loaded pivot of data whose rank is below K lies
+close to the floor, so rounding decides, and RANK can be 0 when K exceeds
+the rank of noiseless data. EXTRA can be set together with RANK.
 
 Each peak beat is laid out as follows.
 
@@ -199,7 +201,9 @@
 whose neighbours on both sides are higher and whose value is below the
 threshold. A run that touches angle 0 or 255 is never a peak. The K peaks
 with the lowest d are kept, and each is refined by a parabola through
-d(t - 1), d(t) and d(t + 1), where t is the lowest angle of the run.
+d(t - 1), d(t) and d(t + 1), where t is the lowest angle of the run. A
+detection with more than K peaks is reported with exactly K peak beats and
+EXTRA set. With K peaks or fewer, EXTRA is 0.
 
 5. Reset
 ========
--- a/doc/peak.rst
+++ b/doc/peak.rst
@@ -87,6 +87,14 @@
 soon as it reaches the head. A computed detection waits until its last
 angle has been searched, then gets its header with the number of peaks
 found and its peak beats. RANK and the other header fields pass through.
+
+Each set also has an EXTRA flag. It is cleared where the set's search
+starts, at angle 0 with the set's count, and set by a candidate that meets
+the set already full. The clear does not wait for a candidate, so a set
+reused by a detection with none below its threshold reports EXTRA at 0. The
+header of a computed detection takes the flag of the set being refined, and
+an error header carries 0, because the set being refined then belongs to
+another detection.
 Each announced detection holds at least one reserved report beat until its
 report is written, so the report FIFO's depth bounds the queue.
 
--- a/doc/model.rst
+++ b/doc/model.rst
@@ -192,8 +192,11 @@
 workload     6,199  32      Grid, then 32 detections back to back, K changed every
                             three, one to three random sources at 5 to 35 dB
 latency      3,773  7       One detection at a time, K = 4, 4, 3, 2, 1, 4, 4
-straddle     5,449  24      24 detections back to back, peaks near angles 1 to 3
-                            and 252 to 254, one source at angle 0.3 (an edge)
+straddle     6,516  36      24 detections back to back, peaks near angles 1 to 3
+                            and 252 to 254, one source at angle 0.3 (an edge),
+                            then K = 4 and 1 with thresholds that leave K + 1,
+                            K or no peaks below them, and FRAME reports between
+                            the two candidate sets
 stalls       6,179  32      32 detections back to back at K = 4 with open threshold
 steering     17,730 15      Detections before any load, short, long, truncated
                             and reset-cut loads, a load of a grid shifted by ten
@@ -207,9 +210,11 @@
                             plateau and two equal pairs on a slope
 settings     4,459  14      Threshold one below, at and one above a peak's d, K
                             and threshold changes between detections
-reset        15,166 18      Resets during a detection, a steering load and
+reset        15,361 20      Resets during a detection, a steering load and
                             leaving reports, each followed at once by a beat,
-                            and one reset in test mode
+                            and one reset in test mode, with EXTRA set on
+                            reports received before the first reset and after
+                            the last
 backpressure 5,023  20      Idle gaps of 0 to 17 cycles between beats, settings
                             changes
 ============ ====== ======= =======================================================
--- a/doc/testbench.rst
+++ b/doc/testbench.rst
@@ -140,6 +140,8 @@
 Plusarg            Default Meaning
 ================== ======= ====================================================
 +test=NAME         --      Vector files to use
++cases=DIR         tests/  Folder of the vector files
+                   cases
 +seed=N            1       Seed of ``$urandom`` for stalls and gaps
 +stall=PERCENT     0       Chance that m_axis_tready is 0 in a tracker cycle
 +hold=CYCLES       0       m_axis_tready held at 0 for this many core cycles
@@ -215,7 +217,10 @@
                                         K = 1 to 4. Gives latency_cycles.
 +test=straddle                          Back-to-back detections with peaks near        R1
                                         angles 1 to 3 and 252 to 254, where a lane
-                                        round holds two detections.
+                                        round holds two detections. Then EXTRA set
+                                        and clear at K = 1 and 4, a set reused
+                                        after a detection with no peak, and FRAME
+                                        reports between the two sets.
 +test=stalls +seed=1                    An 11,000-cycle report stall and 30% random    R2
                                         stalls. The queue fills and s_axis_tready
                                         falls, and every report arrives once, in
