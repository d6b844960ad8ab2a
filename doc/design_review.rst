============================
Kittery-DOA design review
============================

The plan was reviewed against the requirements before design work began,
a second time later, and a third time for release 1.2 (spare cells and the
EXTRA change, then made in metal alone). Findings R1 to R10 come from the
first review, S1 to S3 from the second and E1 to E4 from the third. F1 and
F2 are faults of release 1.1 that the patched copy and the constraints of
release 1.3 mend. Each gives the case that failed, its severity, the
change made, and the test or run that shows it closed. The state column
gives the result as of the commit named in the README, from the
testbench's runs and the layout runs named there.

1. Findings
===========

The findings and their state are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 15 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - At L = 3, detection d + 1 starts mid-round. With one candidate set its minima overwrite those of d, or the lanes stall (1,164 cycles a detection).
     - High
     - Two candidate sets chosen by detection parity. The refinement of d overlaps the search of d + 1.
     - Bench runs straddle and workload
     - closed: passes at L = 1; the scan and peak unit benches and a top-level run of an L = 3 build also pass
   * - R2
     - The report port stalls for 100 us. The lanes cannot stall, the FIFO overflows and reports are lost.
     - High
     - Report FIFO space for 1 + K beats is reserved before a detection enters the lanes.
     - Bench run stalls
     - closed: passes
   * - R3
     - A short, long or reset-cut steering load leaves a mixed grid. After power-up the banks are random.
     - High
     - Grid-valid bit, set only by exactly 3,072 words ending on tlast. Writes stop at 3,072. Detections report GRID while it is clear.
     - Bench run steering
     - closed: passes
   * - R4
     - With framing by tlast alone, a truncated packet swallows the next one.
     - High
     - A header (tuser) always starts a packet. Stray beats are dropped and counted.
     - Bench run framing
     - closed: passes
   * - R5
     - Cholesky pivots round to zero or below at K = 4 with one strong source, or on zero input.
     - High
     - Block exponent on R, diagonal loading, pivot floors and the RANK status bit.
     - Model tests, bench run numeric
     - closed: passes
   * - R6
     - d(t) rounds below zero at a clean target.
     - Medium
     - d is signed and clamped to 1 LSB before the threshold, refinement and 1/d. 1/d saturates.
     - Model tests, bench run numeric
     - closed: passes
   * - R7
     - Six bank buses and both basis buses along the band need 430 to 590 tracks against about 340.
     - High
     - Banks in the south row, queue and covariance in the north row, lanes in the north-east bay. About 170 tracks cross the band.
     - First placement's global route and congestion map
     - closed: both revisions route with no router violation and pass sign-off's routing check (runs r13 to r15); revision 2's band, 54 um shallower, crowds most: global route used 37,100 tracks of the adjusted capacity's margin there against 25,229 in revision 1, and its wires routed round the band carried revision 2's slew misses until the routed ECO buffered them (run r14); 559 to 1,332 nets cross each cut of the band, more than the 170 planned (run r04)
   * - R8
     - The lane cluster had no room between the banks.
     - Medium
     - Lanes, basis store, peak and report go in the north-east bay and band.
     - Utilization per region, both outlines
     - closed: band 51.0%, bay 51.9% (revision 2: 55.6%, 55.1%), run r04
   * - R9
     - Port-1 tie-offs on the macros' outer edges cannot be routed with the rows flush with the die edge.
     - High
     - Each macro row stands 10 um inside its die edge.
     - First routed layout
     - closed: the routed layouts of both revisions have no open and no unrouted net, and sign-off's routing and LVS checks pass (runs r13 to r15)
   * - R10
     - A flow that repairs only func never repairs shift hold at ff.
     - Medium
     - The flow repairs with scan_en free.
     - Shift hold at ff in the first full sign-off run
     - closed: hold in both modes at ff is +0.078 ns in revision 1 and +0.027 ns in revision 2 in the whole sign-off runs (run r15)
   * - S1
     - A steering-load header clears grid-valid while five good detections are still ahead of it, so they lose their peaks.
     - High
     - Grid-valid is cleared only after the lanes have drained, just before the first bank write.
     - Bench run steering
     - closed: passes
   * - S2
     - On a slope, two equal values (90, 60, 60, 20) make a false peak at the first 60.
     - High
     - A run of equal values counts as one point. It is a peak only if both outer neighbours are higher, and it is refined at its lowest angle.
     - Bench run numeric, peak unit test
     - closed: passes
   * - S3
     - A detection before any settings packet runs with K = 0 and can hang the solver. K = 5 is accepted.
     - High
     - A settings-valid bit is cleared by reset and such detections report SETTINGS. Settings with K outside 1 to 4 are dropped and counted.
     - Bench run framing
     - closed: passes
   * - E1
     - K = 1: detection A in set 0 has two minima below the threshold, B uses set 1, C uses set 0 with no valid candidate. A flag cleared at the set's first candidate is never cleared, so C reports no peaks with EXTRA. An error report between two computed ones reads the flag of the set under refinement.
     - High
     - Each flag is cleared where its set's search starts (angle 0, with its count) and the header bit is gated off on error reports.
     - Bench run straddle of the patched copy: both cases, each report checked against the patched model
     - closed: the copy's twelve runs pass (``make eco-function``), and fault extra_no_clear fails six of them
   * - E2
     - The mutant draw (30 and 20 over about 8,600 lines) reaches the ten new lines only a few percent of the time.
     - Medium
     - Both sign-off configurations list three faults on the new logic: the flag stuck at 0, the other set's flag, no clear at angle 0.
     - Faults check of both sign-off configurations
     - revision 1: its whole sign-off run passed the faults check, 4 of 4 with pivot_wait_early (run record r18); revision 2 pending; closed for release 1.2 at commit fd62b47, where both whole sign-off runs of the metal change passed it, 3 of 3 (run record r16, section 5)
   * - E3
     - Spare clusters fixed before placement change release 1.1's placement and routing, which revision 2 closed at +0.055 ns only after many trials.
     - High
     - The spares are a stage of their own on the routed layouts, in the free sites of decap and fill.
     - Whole sign-off of both revisions; timing before and after the spare stage in run record r16
     - revision 1's new layout with spares ended SIGNOFF PASS in a whole run with the release bars (run record r18); revision 2 pending; closed for release 1.2 at commit fd62b47, where both bases with spares ended SIGNOFF PASS in whole runs with the release bars (run record r16), setup +0.108 and +0.054 ns against +0.109 and +0.055 ns before the spares
   * - E4
     - The header bit is a constant 0 in release 1.1's RTL, so a metal change needs a set-full compare, set and clear logic for two flags and the header gating (about 25 gates with xor2 and mux2), not eight gates in one cluster. The report port's stream registers are on trk_clk, and every spare flop was a clk sink.
     - Medium
     - The change is mapped onto cells first and the mix sized from it (floorplan chapter, section 9). Four trk_clk spare flops stand by the report port, and every spare flop is in the base's scan chains.
     - Cell map in run record r16; scan shift test
     - closed for release 1.2 at commit fd62b47: the metal change took 41 spares in revision 1 and 39 in revision 2, in five clusters each (run record r16, section 5), and the scan shift test passed through every chain of both bases with spares, with four trk_clk spares in chain 7's tracker-clock run; no longer applies to the new layouts, which carry the change in their RTL and leave every spare free
   * - F1
     - At K = 2 the elimination factor of step 0 reads a stale window shift when the loaded first pivot (2^20 + 149) raises its row's shift, since a row's shift counts a write two cycles after it.
     - High
     - S_PIVOT_WAIT holds until the pivot's write has reached its row's window shift.
     - Bench run numeric and the solver unit bench's case of that detection in the patched copy, both seen failing before the fix (report beat 55, case 72); the unit bench's check at each read of a shift; fault pivot_wait_early
     - closed in RTL: the copy's twelve runs and solver unit bench pass (``make eco-function``), and sign-off's bench check passes on the copy (run record r18); revision 1 signed off (SIGNOFF PASS, run record r18), revision 2's layout not closed
   * - F2
     - scan_en is timed in no sign-off mode: release 1.1's constraints fix it by case analysis in both modes, so no path from it to the scan flops' and clock gates' enables is checked.
     - Medium
     - scan_en is free in the shift mode, timed at the tester's 40 ns with its 10.0 ns budget at both corners.
     - Sign-off slack in the shift mode
     - revision 1: sign-off's slack check passes in the shift mode with scan_en free, setup and hold at every corner (run record r18); revision 2's layout not closed
