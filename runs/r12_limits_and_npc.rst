==========================================
r12: slew, load and npc.2 on revision 1
==========================================

r11's whole sign-off run of revision 1 failed slew at ss (15 pins, worst
0.746 ns) and the DRC deck (32 npc.2 markers). r12 found the causes on
that layout, changed the flow (commits ``c633514``, ``a5fcfe1``,
``35a8862``), and judged each layout with ``signoff run --only
slack,electrical``. All layout runs were made at 7 threads; the flow
repeats exactly at that count (the first rebuild of r11's commit gave its
ECO figures to the picosecond).

1. Causes
=========

- Slew, scan outputs: 10 of the 15 pins lay on one buffer chain
  (load_slew215219 to load_slew215236); traced back from load_slew215220
  it starts at scan_out_gate_2, the gate before scan_out[2]. Functional mode holds test_mode at 0, so
  the AND gate before each scan_out drives a constant and the flow's
  timer reads no slew behind it; sign-off reads those slews in both modes.
  The chains ended up to 4.2 mm from their pins on the west edge, and the
  router took those wires round the south SRAM row, at up to 2.3 times
  their length (in a trial below, a 700 um hop routed in 1,650 um, down to
  the die's south edge and back).
- Slew, extraction: on the remaining pins the ECO's quick extraction of
  nets away from a limit read a buffer input at 0.42 ns or less; the full
  extraction read 0.67 ns there and sign-off 0.75 ns. The same layout read
  through sign-off's own parasitics in the flow's timer gave 0.75 ns, so
  the gap is in the extraction, not the timer.
- Slew, clock trunks: three pins of the clk tree read 0.56 to 0.59 ns at
  sign-off, on a 2.2 mm trunk net with two loads. On the final layout
  below the flow's full extraction reads no clock pin over 0.42 ns, and
  sign-off none over 0.5 ns.
- npc.2: every one of the 32 markers lies on the edge of an and2_0 cell,
  beside a decap, buf_1 or o21ai cell (marker centres matched against the
  placed cells of the final database).
- Load: on the first layout of the new flow, one SRAM output
  (``u_st_2.u_macro/dout0[7]``) read 27.86 fF at sign-off against its
  27.56 fF limit, into an inv_6 placed by the ECO; the full extraction in
  the flow read 26.3 fF.

2. Trials
=========

Each row is one layout of revision 1 from the same synthesized netlist
unless it says otherwise. Setup is the flow's own after the functional ECO
(the flow reads 0.04 to 0.09 ns below sign-off on these layouts).

=============================================== ============ ==============
Change                                          Setup, flow  Limits left
=============================================== ============ ==============
r11's flow, rebuilt                             +0.005 ns    19 pins (own)
ECO timing rounds with full extraction          -0.417 ns    29 pins
Shift-mode limit stage, after the row above     --           27 of 60 pins
Clock buffers 600 um apart, full extraction     -0.559 ns    7 pins
  in the timing rounds
Clock buffers 800 um apart                      -0.553 ns    2 pins
Loop chains, clock slew aim 0.4 ns              -0.239 ns    457 pins
Loop chains                                     -0.234 ns    5 (clock)
Loop chains, and2_0 left out in synthesis       -0.987 ns    20 pins
  (new netlist)
Serpentine chains, and2_0 swapped, scan_en      -0.252 ns    14 (stopped)
Loop chains, and2_0 swapped, scan_en (final)    -0.034 ns    2, then 0
SRAM output load limit in the functional ECO    -0.474 ns    16 pins
=============================================== ============ ==============

"scan_en" is the flow-only setup exception on scan_en (its setup is the
shift mode's). With it, the functional repair no longer worked on paths
from scan_en to the clock gates' test enables, which were the worst four
endpoints of the loop-chain trial (-0.23 ns) and which no mode times at
the functional period. A slew margin of 20% in the shift stage left
0.97 ns on the same hops; an SRAM output load limit in the functional ECO
spent the round on SRAM read paths. Both were dropped.

3. The flow now
===============

- Chains loop out of and back to the west edge; all start and end within
  240 um of it.
- and2_0 is swapped for and2_1 (same footprint and pins) at the floorplan
  and is kept out of every repair.
- After the functional ECO, stage 11_shift_eco repairs limits under the
  shift constraints with full extraction, then gives a buffer that still
  drives too long a wire buf_8, and makes the load of an SRAM output over
  26 fF a size smaller; on the final layout these were one buf_2 on a scan
  hop and the inv_6 above.

4. Sign-off
===========

``signoff run --only slack,electrical`` on the first layout of the new
flow (before the resize step): setup +0.041 ns, hold +0.111 ns; electrical
failed on two slew pins of one scan hop (0.775 ns) and the SRAM output's
load above. On the final layout both groups pass.

The whole run of the final layout (``--record``, excerpt in
``r12_signoff_report.txt``) ends SIGNOFF PASS: 29 checks pass, among them
slack (setup +0.041 ns, hold +0.111 ns), electrical, drc (no npc.2
marker), lvs, equiv, rtl, gatesim, ir and routing; power 213.6 mW.

5. Other checks on the final layout
===================================

- ``make check``: the layout check passes on both revisions.
- ``make scan-shift``: 8 chains of 2,652 or 2,653 flops, all shift.
- ``make xcheck-netlist``: the four-state check passes.
- ``make equivalence``: the synthesized netlist, the placed netlists of both
  revisions and the final (revision 1) and global-route (revision 2)
  netlists are equivalent to the RTL or to the placed netlist.
- ``make views``: the hand-off views are written and their check passes.
- ``make ci`` on a clean clone of commit ``ec04e2b`` (26 minutes) passed,
  and its final DEF of revision 1 was the same as the signed-off one, line
  for line, leaving out the writer's header.

6. Revision 2
=============

Revision 2 with the same flow: setup -1.36 ns at global route with no
overflow. A trial route through both ECO stages (``make
build/kittery_doa_r2/final.odb``) ended at -1.18 ns of setup in the flow
and 19 pins over the 0.42 ns slew aim; no sign-off run was made.
