==========================================
r08: clock tree depth and gated branches
==========================================

The first clock stage gave clk an insertion delay of 7.02 to 7.63 ns with
603 ps of skew at the slow corner, on a 4.8 mm die whose clock pins stand on
the west edge. The tree builder's own report gave the cause:

::

    [WARNING CTS-0927] clk reaches a clock gate or divider 4108.4 ps before its last register.
    [INFO CTS-0102]  Path depth 20 - 23
    [INFO CTS-0901]  Latency 7022.7 - 7625.5 ps, skew 602.9 ps, largest slew at a register 209.0 ps

Several unit clock gates drive registers spread along the die. Their sinks
were counted on the placed design:

=================================== ======= ==================
Gate                                Sinks   Span of the sinks
=================================== ======= ==================
u_solver.u_clock_gate               8,099   3596 x 1189 um
u_scan lane 0 gate                  2,347   824 x 715 um
u_basis.u_input_gate                199     3922 x 707 um
u_parser.u_work_gate                122     3672 x 672 um
u_scan.u_pipeline_gate              235     3382 x 190 um
=================================== ======= ==================

The clock travels from the west edge to such a gate and then back across
the die below it, 3.5 to 4.1 ns in all, and every free branch is padded to
match with chains of six to eleven single-load buffers. A clkbuf stage costs
0.3 to 0.55 ns at the slow corner (0.07 to 0.2 ns at the fast corner).

Trials on the same placement, clk insertion at the slow corner from the
tree builder's report:

============================================================ ===============
Tree settings                                                clk insertion
============================================================ ===============
clkbuf_4/8/16, as before                                     7.02 - 7.63 ns
clkbuf_8/16, gates copied by the builder, buffers 1 mm apart 6.27 - 6.78 ns
gates split by script into 0.6 x 0.4 mm tiles                7.48 - 7.88 ns
gates split into 1.2 mm columns, leaves of 40, 1.5 mm        6.61 - 7.22 ns
copied gates, wide wires on every level (-apply_ndr full)    6.36 - 6.78 ns
copied gates, leaves of 24, 0.25 ns slew target              6.32 - 6.91 ns
copied gates, no inverters, looser slew                      6.14 - 7.06 ns
gates not balanced (-no_insertion_delay)                     4.98 - 8.85 ns
============================================================ ===============

The second row went into ``flow/kittery_doa/clock.tcl``. Splitting the
gates by script moved the depth from below the gates to above them, since
the builder still balances every branch to the deepest; leaving the gated
branches unbalanced gave 3.9 ns of skew. The tree stays about three times
as deep as the die needs until the unit gates are split by region in the
RTL, which is outside the layout flow.

The clock stage now builds that tree, reads the constraints again with the
tree built, and repairs design rules, setup and hold. The measured trees in
revision 1 (``scripts/clock_report.tcl``, derates included):

======== ========= ================= ======== ============= =============
Clock    Corner    Insertion         Skew     Port regs     SRAM clk0
======== ========= ================= ======== ============= =============
clk      ss        6.65 to 7.22 ns   0.58 ns  -0.03 ns      -0.12 ns
clk      ff        2.34 to 2.58 ns   0.25 ns  -0.03 ns      -0.09 ns
trk_clk  ss        3.60 to 3.83 ns   0.22 ns  -0.14 ns      none
trk_clk  ff        1.32 to 1.42 ns   0.10 ns  -0.06 ns      none
======== ========= ================= ======== ============= =============

Port registers lie well inside the 0.3 ns of the mean that sign-off allows,
and the SRAM clock pins inside 0.5 ns, on the register tree. Slew at the
registers is 0.20 ns at the slow corner and 0.11 ns at the fast corner; the
typical corner, which sign-off holds to 0.15 ns, was not measured by the
flow.

After the clock stage, clk setup was +0.03 ns and hold +0.059 ns on
placement estimates, with 2,307 hold buffers. The deep tree costs setup
through the 5% derate on branches that the launch and capture paths do not
share: 0.16 ns on the worst routed path.
