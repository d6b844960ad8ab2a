==============================================
r13: the core clock tree, and revision 2
==============================================

r13 starts from commit ``65f44de`` (revision 1 signed off in r12). It
looked for the cause of revision 2's loss against revision 1, tried clock
trees built from the floorplan against the builder's tree, and placed
revision 2 at a higher target density. Layout runs were made at 2 to 8
threads; where a run at 7 threads repeated one made at another count, the
figures agreed to the picosecond. Setup is the flow's own (clk, slow
corner, derates and uncertainty included) unless a row says sign-off.

1. Why revision 2 lost 1.2 ns
=============================

Both revisions lay out one netlist (995,199 um2 of cells, 132,752 um2 more
after the scan swap). Revision 2's die is 54.40 um lower, and its north
macro row moves south by as much, so the band between the rows is 54 um
shallower over the 1.95 mm where the two rows overlap. The SRAMs block
met1 to met4, so every east-west wire there runs through the band. The
outline check puts the placed cells at 55.2% of the free area against
revision 1's 49.3%, at the same target density of 0.60.

- Placement: the solver spreads along the band. Cell x positions, 5th to
  95th percentile, on the placed databases (``6_detail_place``):

  ========================= =============== =============== ===============
  Cells                     Revision 1      Revision 2      Revision 2
                            (0.60)          (0.60)          (0.70)
  ========================= =============== =============== ===============
  u_solver, all             1120 - 3355     766 - 4067      n/m
  u_solver lane 1           1037 - 3487     635 - 3989      892 - 3691
  u_solver lane 3           1307 - 3111     1037 - 3682     1113 - 3343
  u_solver rows 0 and 1     3071 - 3514     3538 - 4238     n/m
  u_scan                    3628 - 4641     4270 - 4794     3818 - 4629
  ========================= =============== =============== ===============

  The trial route of r12 ended on ``u_solver.lanes[1].u_lane.k1[1]`` to
  ``part_im[22]`` at -1.177 ns, with 2.3 ns of buffers on one wire of the
  lane.
- Clock: the builder's tree is balanced on placement estimates (7.70 to
  7.85 ns at ss in revision 1, skew 0.15 ns). Read on the global route it
  is 8.49 to 9.63 ns in revision 1 and 8.87 to 9.87 ns in revision 2
  (mean 9.36 against 8.96 ns; ``scripts/clock_report.tcl`` with
  REPORT_WIRES=global_routing). The gated branches that cross the band
  come out latest: the solver's registers, behind one gate with 8,233 of
  them over 2.5 mm, lie about 0.5 ns after the rest. Revision 2's worst
  path at global route before repair, ``u_scan.bank_delay[25]`` to
  ``u_scan.gen_lane[0]``, launched at 9.556 ns and captured at 8.174 ns
  with 0.326 ns of common-path credit: 1.06 ns of its 1.65 ns miss was
  clock.
- Routing: global route's excess over the adjusted capacity was 40,447
  tracks in revision 2 against 25,229 in revision 1 (all with free tracks),
  along the whole band (congestion maps beside this record).

2. Clock trees
==============

Each tree was judged at the clock stage (placement estimates) and on the
global route, in both revisions, by the clock report and by setup at global
route before and after the data-path repair. Insertion and skew are at ss,
derates included. "Derate" is the mean cost of the clock derates on the
ten worst setup paths on the global route.

==================================== ===== ================ ================ ======= =================
Tree                                 Rev.  Clock stage      Global route     Derate  GR setup
                                           insertion/skew   insertion/skew           before / after
==================================== ===== ================ ================ ======= =================
Builder's tree, gates copied by it   1     7.70-7.85/0.15   8.49-9.63/1.14   0.32    -0.953 / +0.045
(present)                            2     7.93-8.17/0.24   8.87-9.87/1.00   0.46    -1.650 / -1.359
Trunk along the band from the west,  1     4.93-5.28/0.34   5.28-6.66/1.39   0.33    -1.300 / -0.865
buffers 1.6 mm apart, 16 column      2     5.06-5.63/0.57   5.54-8.62/3.08   0.41    -1.774 / -2.295
taps, a gate copy per column, pads
Same, buffers 0.8 mm apart           1     n/m              n/m              n/m     -1.470 / -0.448
                                     2     n/m              n/m              n/m     -2.185 / -2.055
Centre-fed trunk, 13 stages, gates   1     7.30-7.65/0.35   9.68-10.55/0.87  0.49    -1.152 / -0.298
on the taps                          2     7.38-7.71/0.33   9.81-11.61/1.80  0.45    -1.968 / -1.708
Centre-fed, 7 stages, gates in       1     6.43-6.81/0.38   8.77-9.46/0.69   0.37    -0.784 / -0.091
groups of 8 per buffer               2     6.34-6.72/0.38   9.39-11.31/1.91  0.33    -1.533 / -1.919
Same, 8 columns                      1     6.04-6.44/0.39   8.30-9.33/1.04   0.41    -1.184 / -0.093
                                     2     6.32-6.71/0.38   9.02-11.02/2.00  0.44    -1.526 / -3.250
Same as 7 stages, trunk wires at     1     6.67-7.37/0.70   8.83-9.70/0.87   0.38    -1.465 / -0.121
twice width and spacing, balanced    2     6.84-7.97/1.13   8.88-10.84/1.97  0.44    -2.083 / -3.993
on the clock stage's own route
Same as 7 stages, wide trunk wires   1     6.39-6.78/0.39   8.28-9.12/0.85   0.39    -1.313 / +0.113
                                     2     6.28-6.66/0.38   7.71-9.78/2.07   0.39    -2.042 / -1.865
Builder's tree, unit gates split     1     n/m              7.54-8.63/1.08   0.42    -1.104 / -0.600
into copies per 1.2 mm column        2     n/m              8.17-9.01/0.84   0.42    -1.390 / -1.107
Same, 0.6 mm columns                 1     n/m              n/m              n/m     -0.753 / -0.144
                                     2     n/m              8.35-9.14/0.79   0.40    -1.706 / -1.333
Builder's tree, evened out on the    1     n/m              n/m              n/m     -0.579 / +0.031
global route (repair_clock_tree)     2     n/m              n/m              n/m     -1.645 / -1.435
==================================== ===== ================ ================ ======= =================

"n/m" marks a figure that was not measured. Own trees read 1.5 to 3 ns shallower than the builder's at the clock stage
but lost that on the global route, and none beat the present tree at
global route in both revisions. What was found:

- At ss a clkbuf_16 stage costs about 0.4 ns on placement estimates and
  0.5 to 0.6 ns on the global route, almost whatever its span; trunk
  slews in the band read 0.3 to 0.5 ns routed against 0.15 to 0.2 ns
  estimated. A trunk from the west edge has to pad its west columns with
  chains of buffers (up to 19 in front of one tap), all of it on one side
  of a path and derated.
- Clock nets in the band come out 35 to 40% slower on the global route
  than estimated, unevenly, and twice as unevenly in revision 2 (skew 2.07
  against 0.85 ns for the same tree). Evening the branches out again on
  the global route did not converge: each pass added 200 to 500 pads and
  moved the latest branch 0.2 to 0.4 ns later.
- A tree of columns shares less of the clock path between two registers
  of one solver lane, which lie up to 2.2 mm apart, than the solver gate's
  own tree does: the derates on the worst paths cost about 0.2 ns more.
- ``set_wire_rc -clock`` changed nothing: the estimate prices clock trunks
  by the layers that they will be routed on.

The present tree stays. Splitting the unit clock gates by region of the
floorplan, which r08 allowed as an RTL change, was tried as copies made by
the flow in each column (22 to 80 copies): it shortened the tree on the
global route by about 0.9 ns but left revision 1 0.2 to 0.6 ns worse, so
the RTL was not changed. The insertion delay stays about 7.8 ns at ss
(placement) and 9 to 10 ns on the global route, against the 4.5 ns aimed
at.

3. Revision 2's placement
=========================

Global placement settings in revision 2, judged by setup at global route
after repair (placement, tree and global route each at its own stage):

=================================================== ===========
Setting                                             GR setup
=================================================== ===========
Target density 0.60 (as revision 1)                 -1.359 ns
0.66                                                -1.146 ns
0.68                                                -1.536 ns
0.70                                                -0.557 ns
0.72                                                -1.343 ns
0.74                                                -2.546 ns
0.60, -skip_register_spreading                      -1.359 ns
0.60, -timing_driven_net_weight_max 10              -3.827 ns
0.60, -virtual_cts                                  -3.814 ns
0.70 with the unit gates copied per 1.2 mm column   -0.961 ns
0.70 with copies per 0.6 mm column                  -0.610 ns
0.70 with global route repair at top effort         -0.557 ns
Revision 1 at 0.70                                  -0.652 ns
=================================================== ===========

At 0.70 the solver's lanes stay closer together (table in section 1) and
global route's excess fell to 37,100 tracks. Neighbouring densities scatter
by up to 0.9 ns, so 0.70 is the best of these runs rather than a trend.
Revision 2 now places at 0.70; revision 1 keeps 0.60, and its layout is
unchanged (its final DEF has the sha256 of the one signed off in r12).

4. Revision 2 routed
====================

Commit ``3ea1cb8``, ``make build/kittery_doa_r2/final.odb`` at 7 threads:

- Global route: setup -0.557 ns, hold +0.051 ns, no overflow.
- Detailed route, then the functional ECO: -0.578 ns on extraction; round
  1 kept at -0.825 ns (limits from 628 pins to 97), round 2 kept at
  -0.407 ns, rounds 3 and 4 undone (-0.639 and -0.669 ns). The ECO ends at
  -0.406 ns. Four more rounds from there, and a useful-skew pass of
  ``repair_clock_tree``, were all undone or changed nothing.
- The shift-mode limit stage then took setup back to -1.53 ns in the
  flow's functional timing (-1.4508 ns at sign-off, ``signoff run
  --only slack,electrical``): its six rounds repair 86 pins over the slew
  aim that the full extraction finds, with no view of functional timing,
  and their repeaters land on the lanes' long wires
  (``load_slew237455`` to ``load_slew237473`` on the worst path, 1.4 ns).
  In revision 1 the same stage found 4 pins and cost nothing.
- Sign-off on that layout also failed the slew limit (5 pins, worst
  0.788 ns, all on repeaters of the shift stage) and port_buffers: the
  eight scan outputs were driven straight by their test_mode gates. The
  flow's port buffering leaves out ports that a mode holds constant; in
  revision 1 hold repair had put a delay buffer on each, by chance.
  The shift stage now puts a buffer on any output port that logic drives.

Trials on the ECO stages (functional setup; flow, or sign-off where
named):

=============================================== =========== ===========
ECO stages                                      Revision 1  Revision 2
=============================================== =========== ===========
Functional, then shift-mode limit rounds        -0.034      -1.53
(r12's flow)                                                (sign-off
                                                            -1.451)
Same, then four more functional rounds          +0.019      -1.506
                                                            (rounds undone)
Shift-mode limit rounds first, then functional  -2.636      -3.476
Functional, one or three more rounds with full  n/m         -0.406
extraction                                                  (undone)
Functional, then one shift-mode round           n/m         -1.318
Functional, then the shift stage without its    n/m         sign-off
rounds (resizing and port buffers only)                     -0.464
=============================================== =========== ===========

Revision 2 now leaves the shift-mode rounds out (its own ``eco.tcl``);
the shift stage of both revisions buffers output ports that logic drives.
A repeater halfway along each wire that a strong buffer or inverter still
drove over the slew aim (7 wires) was tried in place of the rounds and
undone: the worst pin, ``rebuffer184068/A`` on a 2.2 mm net with two
loads far apart, went from 0.785 to 1.142 ns at sign-off, setup stayed at
-0.464 ns. Revision 1's
layout is unchanged by these: no port is left unbuffered there, and its
rounds and resizing are as before (final DEF sha256 ``85bc6ece...``, as in
r12).

5. Revision 1's narrow margin
=============================

The cause found for the spread of revision 1's results between small flow
changes (r12: -0.99 to -0.03 ns after the ECO) is the one in section 1:
the tree is balanced on placement estimates and reads about 1.1 ns of skew
on the global route, and which registers end up late depends on the
routes. The repairs at global route and in the ECO then meet a different
clock on each layout. No tree tried in section 2 keeps its balance on the
routed estimate in both revisions, so the cause stays.

6. Whole sign-off runs
======================

- Revision 1, ``signoff run signoff/kittery_doa.toml --record``, started at
  commit ``2a02f55`` on the final layout (r12's DEF, byte for byte):
  SIGNOFF PASS, 29 checks pass, goals 6 of 6 (the outline goals
  included). Setup +0.041 ns (``u_solver.lanes[1].u_lane.window[21]`` to
  ``g_sum_q[13]``), hold +0.111 ns, power 213.6 mW; the figures equal
  r12's, so ``runs/signoff.csv`` is unchanged.
- Revision 2, ``signoff run signoff/kittery_doa_r2.toml --record``,
  started at commit ``6c4b181`` with the pending rows of the final
  commit: SIGNOFF OPEN, 27 checks pass, slack and electrical open on the pending rows, goals 6 of 6. Setup -0.464 ns on 402 endpoints
  (``u_scan.bank_delay[25]`` to ``u_scan.gen_lane[0].u_lane.power_i_two[5]``),
  reset recovery -0.155 ns on 7, slew 6 pins in each mode (worst 0.785 ns),
  all on the pending list; hold +0.040 ns, DRC deck clean, LVS, routing, antennas, IR, equivalence and rtl pass, power 216.19 mW.

Excerpts of both runs (verdicts and the two worst paths of every mode,
corner and check) are in ``runs/r13_signoff_report.txt``, made by
``scripts/signoff_excerpt.tcl``.

A clean clone of commit ``1542651`` ran ``make ci`` to its end (exit 0,
32 minutes at 7 threads) and rebuilt both final DEFs byte for byte
(revision 1 sha256 ``85bc6ece...``, revision 2 ``3c29caee...``).
