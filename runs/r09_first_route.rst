==========================================================
r09: revision 1 routed, routed ECO and first whole sign-off
==========================================================

Revision 1 went from the placed design through the clock stage, global
route with repair and antenna repair, decap and fill, detailed routing on
met1 to met4 and a timing ECO on the routed database, then to its final DEF
and GDS (``make layout``). Revision 2 went through the same clock and
global-route stages on the same netlist. Both ran at 8 threads.

1. Stages
=========

Timing of the flow's own reports, in the flow's constraints (``scan_en``
free), clk setup at the slow corner and hold at the worst of both corners.
Placement and global route use estimated wires, the last two rows the
router's extraction of the routed wires.

=========================== ============ ============= =========== ==========================
Stage, revision 1           clk WNS      clk TNS       Hold        Routing
=========================== ============ ============= =========== ==========================
Detailed placement (ideal)  +0.151 ns    0             +0.075 ns
Clock tree and repair       +0.030 ns    0             +0.059 ns
Global route, before repair -1.705 ns    -309.0 ns     -0.090 ns   no edge short of tracks
Global route, repaired      -0.758 ns    -227.3 ns     +0.019 ns   23,463 tracks over the
                                                                   adjusted capacity
Detailed route              -0.603 ns    -272.0 ns     +0.060 ns   0 violations, 0 antennas
Routed ECO                  -0.466 ns    -154.5 ns     +0.060 ns   0 violations, 0 antennas
=========================== ============ ============= =========== ==========================

trk_clk met setup by 1.64 ns or more at every stage. The layout holds
145,562 cells besides taps, decap and fill (87,025 synthesized): 46,628
repair buffers, 7,614 hold buffers, 2,238 clock buffers and 57 antenna
diodes. Utilization rose from 51.8% after placement to 57.4%.

Hold repair inserted 2,307 buffers after the tree, 4,821 at global route
and 486 in the ECO, with ``scan_en`` free, so the shift paths are among
them.

2. Routed ECO
=============

The first ECO round stopped on legalization, because decap and fill filled
every free site:

::

    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 42092 sites short.
    [WARNING RCX-0913] Round 1 failed: DPL-0038

The decap cells are not fillers to the placer, so ``remove_fillers`` left
them. The ECO script now removes decap and fill, repairs, and places them
again. Two rounds were kept:

::

    [INFO RCX-0910] Routed: setup slack -0.577, total -244.668, hold slack 0.061, pins at or over limits 21.
    [INFO RCX-0911] Round 1 kept: setup slack -0.457, total -186.722, hold slack 0.062, pins at or over limits 3.
    [INFO RCX-0911] Round 2 kept: setup slack -0.442, total -140.667, hold slack 0.061, pins at or over limits 0.

The worst paths after the ECO lie inside the solver (``u_solver.trace``
and the lanes' ``u_plus_v_q`` and ``g_sum_q``): 38 levels of logic, 9.3 ns
of the 9.6 ns period before wires and clock skew.

3. Revision 2
=============

=========================== ============ ============= =========== ==========================
Stage, revision 2           clk WNS      clk TNS       Hold        Routing
=========================== ============ ============= =========== ==========================
Detailed placement (ideal)  +0.029 ns    0             +0.075 ns
Clock tree and repair       -0.477 ns    -34.5 ns      +0.057 ns
Global route, before repair -2.538 ns    -1257.7 ns    -0.170 ns   no edge short of tracks
Global route, repaired      -3.021 ns    -2259.0 ns    +0.045 ns   45,102 tracks over the
                                                                   adjusted capacity
=========================== ============ ============= =========== ==========================

The band of revision 2 routes globally with no gcell edge short of tracks,
so it has no overflow, but its timing is far from closed. The worst path
carries a solver lane's window register to the neighbouring lane across the
narrower band, through 16 repair buffers. Repair at global route made it
worse (-2.54 to -3.02 ns), as 3,649 hold buffers went in after setup
repair. Revision 2 was not routed in detail.

4. Extraction in the ECO
========================

Sign-off extracts with the kit's maximum RC rules and reads the routed ECO
0.11 ns worse than the flow did (-0.576 ns against -0.466 ns), and finds 62
pins over the slew limit where the flow found none. Two ECO variants
extracted with the kit's rules, as sign-off does, were tried and not kept:

=============================================== ============= ================
ECO variant, by its own extraction              clk WNS       Pins over limits
=============================================== ============= ================
Platform rules (kept), start                    -0.577 ns     21
Platform rules (kept), two rounds               -0.442 ns     0
Kit rules from the routed design, one round     -0.727 to     30 to 0
                                                -0.615 ns
Kit rules after the kept ECO, two rounds        -0.615 to     5 to 0
                                                -0.671 ns
=============================================== ============= ================

With the kit's rules the repair clears the slew misses but loses setup, and
neither variant was judged by sign-off before the deadline of this run.

5. Sign-off
===========

One whole ``signoff run`` of revision 1 (both modes, three corners) ran on
the kept ECO layout in 48 minutes. Its excerpt is in
``r09_signoff_report.txt``. Its verdict:

::

    SIGNOFF FAIL kittery_doa (not signed off): 26 passed; failed: drc, slack, electrical, record

LVS, antennas, routing, the power grid, IR drop (0.61%), clocks (port skew
0.24 ns, clock slew at typical 135 ps), crossings, equivalence and the
netlist's gate-level simulation passed. The failures are:

- setup in ``func`` at ss: -0.576 ns, 680 endpoints, on the parser's and
  the solver's long paths;
- recovery in ``func`` at ss: -0.354 ns at the core reset synchronizer;
- slew at ss (62 pins) and tt (2 pins) in both modes, on one buffer chain;
- the DRC deck, which had covered 572 of its 912 lines after 35 minutes and
  was stopped, so DRC is unchecked;
- the record, for want of a row in ``runs/signoff.csv``.

Hold met at every corner in both modes, +0.085 ns at ff, so the flow's hold
repair with ``scan_en`` free covered the shift paths.

6. Unchecked
============

DRC by the deck, the typical-corner clock slew in the flow, detailed routing
of revision 2 and any sign-off of revision 2.
