=====================================
Kittery-DOA top-level testbench
=====================================

The top-level testbench ``tb/kittery_tb.sv`` checks the block at its ports
against the reference model. It drives the input stream from a list of input
events, receives every report on the tracker side, and compares each report
beat with the model's expected beats, bit for bit and in order. It also
checks the AXI4-Stream rules, the reset behaviour of both ports and the
throughput and latency figures. The design is instantiated once as ``dut``
with its parameters as set in ``kittery_defs.vh``. ``scan_en`` and
``scan_in`` are held at 0, and ``test_mode`` is 0 outside the one test-mode
segment of the reset run (section 1.1).

1. Operation
============

1.1 Clocks and reset
--------------------

``clk`` runs at the period given by ``+period_ns`` (9.615 ns). ``trk_clk``
runs at 13.333 ns and starts 2.371 ns after ``clk``, so the two clocks keep
no fixed phase. ``rst_n`` is held low for the first 10 core cycles. Every
input signal is driven on the rising edge of ``clk`` and every report signal
is sampled on the rising edge of ``trk_clk``.

``+test_mode_reset=N`` sets ``test_mode`` to 1 together with the fall of
``rst_n`` at the Nth reset event of the run, and back to 0 at the next
reset event. The segment from that reset on runs in test mode, where
``rst_n`` bypasses the reset synchronizers. A reset number beyond the run's
resets fails the run.

1.2 Input events
----------------

The bench reads ``tests/cases/NAME.in`` and ``tests/cases/NAME.out``, where
NAME comes from ``+test``. Both files are written by ``tests/gen_cases.py``
from the reference model. ``NAME.in`` holds one 64-bit hex word a line, one
event each, in order. The event fields are as follows.

=========== ============================================================
Bits        Meaning
=========== ============================================================
[63:60]     Kind: 0 end of list, 1 input beat, 2 reset, 3 wait, 4 idle
[59:44]     Count: idle core cycles before a beat, or the length of a
            reset or an idle event
[33]        tuser of the beat
[32]        tlast of the beat
[31:0]      tdata of the beat
=========== ============================================================

A beat is offered after its idle cycles and held with tvalid at 1 until it
is accepted. The next beat can be offered in the cycle after the handshake.
A reset holds ``rst_n`` low for its count of core cycles. The event after a
reset is offered from the first cycle in which ``rst_n`` is high, while the
core domain is still in reset, so that the first access after each reset is
tested. A wait holds the input until every detection sent since the last
reset has been reported. An idle event holds tvalid low.

1.3 Expected reports
--------------------

``NAME.out`` holds one 68-bit hex word a line, one expected report beat
each, in order. The fields are as follows.

=========== ============================================================
Bits        Meaning
=========== ============================================================
[67]        End of list
[66]        Reset boundary, one for each reset event
[64]        tlast of the beat
[63:0]      tdata of the beat
=========== ============================================================

The beats listed ahead of a reset boundary belong to detections accepted
before that reset. Any prefix of them may arrive before the reset, and the
rest are lost when ``rst_n`` falls. Every beat after the last boundary must
arrive.

2. Checks
=========

The bench stops at the first failed check with ``BENCH FAIL`` and the reason,
then calls ``$fatal``. A run that passes every check ends with the line
``BENCH PASS``. The checks are as follows.

============================ =================================================
Check                        Rule
============================ =================================================
Report data                  Every report beat equals the next expected beat
                             in tdata and tlast. A beat past the end of the
                             list or past a reset boundary before its reset
                             fails, so a report cannot be duplicated.
Report count                 After the last reset, the reports received equal
                             the detection headers sent, so none is lost.
Report stream protocol       Once m_axis_tvalid is 1 it stays 1 until the
                             handshake, and m_axis_tdata and m_axis_tlast do
                             not change meanwhile.
Input ready in reset         s_axis_tready is 0 within 0.1 ns of rst_n
                             falling, at every core edge while rst_n is low,
                             and, outside test mode, at the two core edges
                             after it rises.
First transfer after reset   A beat offered as rst_n rises is accepted at
                             the fourth core edge after it rises, or at the
                             second in test mode, and at no other edge.
Report valid in reset        m_axis_tvalid is 0 within 0.1 ns of rst_n
                             falling, at every tracker edge while rst_n is
                             low, and, outside test mode, at the two tracker
                             edges after it rises.
Known outputs                s_axis_tready and m_axis_tvalid are 0 or 1 at
                             every edge after reset.
Input back-pressure          Where a run sets a minimum, s_axis_tready was
                             low for at least that many consecutive cycles
                             while a beat was offered.
Watchdog                     No handshake on either port for
                             6 x (3,072 / L + 1,500) core cycles, outside
                             idle, reset and held periods, fails the run, as
                             does a run past 2,000,000 core cycles.
Throughput                   In the workload run without stalls, the span
                             from the second report header to the last is at
                             most 3,072 / L core cycles for each interval,
                             plus 2 cycles for sampling in the tracker clock.
Latency                      In the latency run without stalls,
                             latency_cycles is at most 3,072 / L + 1,500,
                             plus the same 2 cycles.
Vector files                 Both files end with an end-of-list line, the
                             resets equal the boundaries, and the reports
                             after the last boundary equal the detections
                             after the last reset.
============================ =================================================

3. Options
==========

Each run is selected by ``+test`` and shaped by the options below. A run's
defaults depend on its name, and any option given on the command line
overrides them.

================== ======= ====================================================
Plusarg            Default Meaning
================== ======= ====================================================
+test=NAME         --      Vector files to use
+seed=N            1       Seed of ``$urandom`` for stalls and gaps
+stall=PERCENT     0       Chance that m_axis_tready is 0 in a tracker cycle
+hold=CYCLES       0       m_axis_tready held at 0 for this many core cycles
                           from the first report beat offered
+hold_every=N      0       Repeat the hold after every N reports (0: once)
+hold_reset=1      0       Hold m_axis_tready at 0 before every second reset,
                           from the last wait ahead of it, so that the reset
                           meets a full report FIFO
+trk_stop=CYCLES   0       Stop trk_clk at every second reset, starting with
                           the second, until this many core cycles after
                           rst_n rises, so the tracker side stays in reset
+test_mode_reset=N 0       Run from the Nth reset event to the next in test
                           mode (0: never)
+gap=PERCENT       0       Chance of 1 to 8 extra idle cycles before a beat
+backpressure=N    0       Minimum input back-pressure, in core cycles
+watchdog=CYCLES   see 2   Cycles without a handshake before the run fails
+max_cycles=N      2000000 Longest run in core cycles
+period_ns=T       9.615   Core clock period
================== ======= ====================================================

The runs that change these defaults are set as follows.

============= ==========================================================
Run           Defaults
============= ==========================================================
stalls        +stall=30 +hold=11000 +backpressure=1000
reset         +stall=50 +hold_reset=1 +trk_stop=4000 +test_mode_reset=4
backpressure  +stall=50 +gap=20 +backpressure=100
============= ==========================================================

The 11,000-cycle hold exceeds the 10,400 core cycles (100 us) of the second
stall case of the design review.

4. Figures
==========

Two runs print figures for sign-off. They are printed, and held to the
limits of section 2, only when the report port is not stalled.

================= ========== =================================================
Figure            Run        Definition
================= ========== =================================================
detection_cycles  workload   Mean interval between the handshakes of
                             consecutive report headers, from the second
                             report to the last, in core cycles, rounded to
                             the nearest cycle. The first report, which
                             waits for the pipeline to fill, is left out.
lanes             workload   L, from ``KITTERY_LANES``
latency_cycles    latency    Largest number of core cycles from the
                             handshake of a detection's last sample to the
                             handshake of its report's last beat
================= ========== =================================================

A report header is seen in the tracker clock, so each end of the span can be
off by up to 1.4 core cycles. Over the 22 intervals of 24 detections the
mean moves by at most 0.13 cycle.

5. Runs
=======

Sign-off runs each of the following plusarg sets once, with
``+period_ns=9.615`` added last. The table gives what each run shows and
the design-review finding that it covers.

======================================= ============================================== ==========
Run                                     What it shows                                  Finding
======================================= ============================================== ==========
+test=workload                          Grid load, settings and 32 back-to-back        R1
                                        detections of mixed K. Gives
                                        detection_cycles and lanes, and the
                                        activity for power.
+test=latency                           Single detections with a wait after each,      --
                                        K = 1 to 4. Gives latency_cycles.
+test=straddle                          Back-to-back detections with peaks near        R1
                                        angles 1 to 3 and 252 to 254, where a lane
                                        round holds two detections.
+test=stalls +seed=1                    An 11,000-cycle report stall and 30% random    R2
                                        stalls. The queue fills and s_axis_tready
                                        falls, and every report arrives once, in
                                        order.
+test=steering                          Short, long, truncated and reset-cut           R3, S1
                                        steering loads, detections before any load,
                                        and a load that arrives while five
                                        detections are ahead of it, which keep the
                                        old grid.
+test=framing                           Truncated, over-long and headerless            R4, S3
                                        packets of every type, early tlast,
                                        unknown types, settings with K = 0, 5 and
                                        7 or a wrong length, and a detection before
                                        any settings, each followed by a good
                                        packet.
+test=numeric                           All-zero and full-scale input, a noiseless     R5, R6, S2
                                        source at K = 4 and on a grid angle at
                                        K = 1, K above the number of sources, and
                                        equal neighbouring values on a slope.
+test=settings                          Threshold and K changed between                --
                                        back-to-back detections, and the threshold
                                        at and around a peak's d.
+test=reset +seed=2                     Resets during a detection, during a            --
                                        steering load and while reports leave,
                                        each followed by a beat in the first cycle
                                        after rst_n rises. Reports are held before
                                        every second reset, and trk_clk stops
                                        across the others. A fourth reset, during
                                        a detection, starts a segment in test
                                        mode with a grid load and two detections.
+test=backpressure +seed=3              Random input gaps, a full queue and 50%        R2
                                        random report stalls.
+test=stalls +seed=7 +stall=70          The stall run with other timing.               R2
+test=backpressure +seed=11 +stall=90   The back-pressure run with 90% report stalls.  R2
======================================= ============================================== ==========

6. Running the bench
====================

``tclsh tb/run_bench.tcl`` builds the bench in the two-state simulator from
``tb/kittery_tb.f`` and runs every run that ``design.json`` lists. It prints
each run's last line and figures, and exits with 1 if any run fails. Runs
given on the command line replace the list, and ``-four-state`` runs them in
the four-state simulator instead. The logs are written to ``build/bench``.

7. Results
==========

All twelve runs pass on the RTL in the two-state simulator at L = 3 and at
L = 1, and in the four-state simulator at L = 1. Together they take 4.6 s at
L = 3 and 8.4 s at L = 1 in the two-state simulator. The figures are as
follows.

=== ================= ======== ===================================================
L   Figure            Value    Limit
=== ================= ======== ===================================================
3   detection_cycles  1,024    3,072 / L = 1,024 (30,721 cycles over 30 intervals)
3   latency_cycles    2,267    3,072 / L + 1,500 = 2,524
1   detection_cycles  3,072    3,072 (92,161 cycles over 30 intervals)
1   latency_cycles    4,307    4,572
=== ================= ======== ===================================================

A copy of ``workload.out`` with one bit changed in its twentieth beat fails
at that beat, which shows that the comparison can fail. Gate-level runs
have not been made yet.

8. Mutants
==========

Sign-off's mutation check runs every bench run on each mutant of its draw.
Five mutants of the draws seen so far survived the bench. Four of them
survived an earlier version of the bench, and two of those are now caught.
The other three change no port behaviour. They are as follows.

================================== ===========================================
Mutant                             Outcome
================================== ===========================================
Core reset synchronizer ignores    Caught by the reset run. In its test-mode
test_mode                          segment the first beat is accepted at the
                                   fifth core edge instead of the second.
Basis store write pointer held on  Caught by the throughput check. The store
buffer 1                           becomes single-buffered, so the solver
                                   waits for the lanes, and the workload takes
                                   3,119 cycles a detection at L = 1.
Bit 2 of the imaginary magnitude   No port behaviour changes (section 8.1).
of solver row 0 taken from the
inverted sign
Solver loads cordic_odd without    No port behaviour changes (section 8.2).
waiting for norm_ready
Solver lane 0 result stage         No port behaviour changes (section 8.3).
enabled for every tag of the lane
================================== ===========================================

8.1 Row 0 magnitude
-------------------

The mutant inverts bit 2 of the one's-complement magnitude of the imaginary
part of every word written to solver row 0. Each use of the row's window
shift follows the write of a word whose imaginary part is 0 (the pivot, or
the zeroed column of a back-substitution pass). The mutant therefore always
sets bit 2 of the row's OR register and never clears it, so the window shift
becomes the larger of the true shift and -14. The two differ only when every
word of row 0 lies between -4 and 3, where the true shift is -17 to -15.

The window is then still an exact left shift of the words, by up to three
bits less. Every quantity formed from it carries the shift in its exponent:
the elimination and back-substitution factors, the Gram-Schmidt inner
products, the reciprocal and root of the norm, and the output scale. Each
product is the same number scaled by a power of two, its normalized mantissa
is the same, and the update and output shifts move with it, so every row
word and basis word is unchanged. A shift clamped at 31 drops only terms
below half an LSB of the rounded result. The bit-accurate model with the
mutant's change agrees. Over 4,000 random detections built to make row 0
small (channels 0 to K - 1 silent or within a few LSB), the shift changed
in 1,003 and the basis words were the same in every one. The lowest update
shift among them was 9, so the clamp at 0, which the mutant could reach only
from a shift below 3, was never near.

8.2 Root exponent parity
------------------------

The mutant loads cordic_odd in every cycle of S_NORM_WAIT instead of only in
the cycle with norm_ready. The CORDIC reads root_odd only in the first cycle
of an operation, to form its starting x and y. A reciprocal overwrites both
in its second cycle, and its result comes from the quotient digits alone. A
square root starts only on the edge that leaves S_NORM_WAIT with norm_ready
set, where both designs load the same value, and its first cycle falls in
S_FACTOR or S_SCALE, where neither design changes cordic_odd. The extra loads
therefore reach no register that an output depends on.

8.3 Lane 0 result enable
------------------------

The mutant enables the result stage of solver lane 0 for every valid tag
that includes the lane. The factor-product tags, which leave the
accumulators alone in the design, then add their product to lane 0's
accumulator. Lane 0 is among the lanes of the factor products of every back
substitution step and of the scale pass. It is never among those of an
elimination step, which are lanes k + 1 to K - 1, or of a Gram-Schmidt step,
which are the lanes after the step.

The accumulator of lane 0 is read only by the lane's next accumulate or
store that does not start a sum, and as the norm q_0 after the twelfth inner
product of Gram-Schmidt step 0. The normalizer reads accumulators only for
the rows after the step, never lane 0. Update and output results are formed
from the old row word or from zero, and the pivots and the trace are taken
from stream stores and updates. The passes are separated by the drain of the
pipeline, so no other tag falls between them.

After back substitution, the next result of lane 0 is the first inner
product of Gram-Schmidt step 0, which starts a new sum. After the scale pass
come the output pass, which neither reads nor writes the accumulator, and
then the next detection's stream, whose first word starts a new sum. Error
detections issue no tags, and a reset leaves every tag invalid, so the next
result of lane 0 is again the first word of a stream. Every extra term is
therefore overwritten before it is read.

The twelve runs of section 5 and the solver's unit testbench (Kittery-DOA
solver, section 7) pass on the mutant in the two-state simulator at L = 1. A
copy of the mutant was also run with a monitor that marks lane 0's
accumulator after each extra enable, clears the mark on a result that starts
a sum, and counts reads of a marked accumulator. Over the twelve runs it saw
698 extra enables and 428 marks cleared, 211 by a first inner product and
217 by a first stream word. Over each of the two runs of the unit testbench
it saw 177 and 124 (56 and 68). It counted no read of a marked accumulator.
The same monitor counted 39 such reads in the unit testbench when the inner
products were made to continue the previous sum, which shows that it can
fail.

9. The patched copy
===================

The released sources stay as they are. Two patches, which
``make eco-source`` applies in turn to a copy of the project under
``build/eco/src``, add the EXTRA status bit (status bit 4) and the solver's
wait for a pivot's write (design review, F1). The first changes the peak
unit, the model, the vectors' generator, the peak unit's expectations, the
bench's vector folder (``+cases=DIR``) and the interface table. The second
changes the solver, the numeric run's vectors and the solver unit bench.
The copy's vectors and expectations are written afresh from the patched
model, and ``make eco-function`` runs the copy's model tests, the peak and
solver unit benches, all twelve runs of section 5, each report checked beat
by beat against the patched model, and the four-state check on the copy's
RTL.

The twelve runs are kept, and the EXTRA cases extend two of them. The
straddle run gains twelve detections after its first 24: K = 4 with
exactly four and with five minima below the threshold, the case of a set
reused after a detection with no valid candidate (design review, E1), and
an error report between two computed ones, once back to back and once with
a wait, so that the set under refinement still holds its flag when the
error header leaves. The reset run gains two detections before its first
reset, so that reports with EXTRA set are received before a reset and
after the last one. The generator fails if any of these cases is missing.
Over all cases, reports that carry K peaks have EXTRA set 20 times and
clear 3 times at K = 1, and set 57 times and clear twice at K = 4.

The numeric run gains a K = 2 detection whose loaded first pivot
(2^20 + 149) is the only word of row 0 at or above 2^20, so that its write
raises the row's window shift. The solver unit bench takes the same scene
as a case of its own, and checks at each read of a window shift that no
write to that row lies within the two cycles before. Without the wait the
numeric run fails at report beat 55 and the unit bench at case 72.

The mutant draw seldom reaches the EXTRA bit's ten lines or the wait's one
term, so both sign-off configurations list four faults (``eco/faults``):
the flag stuck at 0, the other set's flag, no clear at angle 0, and the
wait that ends before the pivot's write (``pivot_wait_early``). Each must
fail the copy's bench in the faults check of the whole sign-off run.
