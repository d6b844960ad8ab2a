=====================================================================
r15: the last clock pass, revision 1 on revision 2's ECO, and release
=====================================================================

r15 starts from commit ``48757fa`` (release 1.0): revision 1 signed off,
revision 2 at setup -0.305 ns on 70 endpoints and 43 clock pins over the
slew limit at tt (r14). It tried placements of revision 2 at global route,
read the remaining misses on r14's release layout with the sign-off
parasitics, added a last clock pass to revision 2's routed ECO, and then
gave revision 1 the same ECO. Layout runs of the trials in sections 1 to 3
were made at 7 threads, those of section 4 at 6; sign-off of each trial is
``signoff run --only slack,electrical,clocks`` on its final DEF unless a
table says otherwise.

1. Placement trials at global route
===================================

Each trial ran revision 2's flow from the floorplan to global route with
one change (the flow's own setup at the slow corner; "repair" is the
global-route stage's repair). "Overflow" is the first incremental route's
overflow in tracks.

===== ========================================== ======== ================= ================= ========
Trial Change                                     Clock    GR before repair  GR after repair   Overflow
                                                 stage    (ns, total)       (ns, total)
===== ========================================== ======== ================= ================= ========
t0    none (revision 2 as released)              +0.211   -1.335 (-193)     -0.557 (-60)      24,077
t1    solver region, x 1,500 to 3,500 um         +0.239   -2.125 (-987)     -1.550 (-850)     47,884
t2    solver region, x 1,100 to 3,300 um         +0.390   -2.424 (-749)     -3.654 (-2,565)   27,750
t3    region for lanes and rows, 1,300 to 3,400  -0.783   -5.286 (-7,104)   -7.207 (-7,860)   72,686
t4    target density 0.76                        +0.197   -2.169 (-273)     -2.396 (-816)     49,219
t5    target density 0.82                        +0.190   -1.713 (-391)     -3.156 (-1,587)   75,455
t6    the router's sign-off aim from floorplan   n/m      n/m               -1.504            37,400
===== ========================================== ======== ================= ================= ========

- The solver region (t1) is the band's west part from x 1,500 um, the
  bay east of the north row up to the report region, and the strip south
  of the report region, about 895,000 um2 for 484,000 um2 of solver cells
  (54%). It kept the lanes together (lane 1 within 2,481 to 3,140 um
  against 892 to 3,691 um in t0), but pushed the scan unit and the basis
  store east and north; the worst paths became the scan lane's own
  (``u_scan.bank_delay`` to the lane's power registers, -1.84 ns, with
  0.85 ns of clock skew between launch and capture on the global route).
- t6 reads 1.15 times the data delays everywhere from the floorplan on
  (the aim's share for designs with clock gates). The table gives its
  setup with the aim taken off after global route.
- Every change lost against t0. The tree, balanced on placement estimates
  to 0.14 ns, spreads by up to 1.4 ns on the global route (r13), and the
  global-route result moves by a nanosecond with the placement, so none of
  these was routed. Revision 2 keeps r13's placement.

2. What the release layout missed
=================================

Sign-off's own netlist and parasitics of r14's release layout, timed at
ss_100C_1v60 with the functional constraints (an analysis session of
OpenSTA on sign-off's files, not a check):

- Setup: 70 endpoints. The launch registers are window registers of the
  solver lanes (x 3,246 to 3,395 um, beside the row store), on the copy of
  the solver's clock gate that the tree builder made, 8.12 to 8.18 ns
  late; the capture registers are the lanes' operand registers
  (``v_minus_u_q``, ``u_plus_v_q``, ``g_sum_q``) at x 1,100 to 1,450 um for
  lanes 1 and 3, on the original gate, 7.26 to 7.45 ns. 22 more are
  ``u_scan.pk_start_desc`` enables at x 855 to 921 um, from
  ``u_report.write_address[1]`` at x 3,382 um.
- The capture registers had 0.30 to 0.77 ns of setup slack on their paths
  out and 0.7 to 0.9 ns of hold at ff_n40C_1v95; the peak descriptors 0.4
  to 3.9 ns and 0.26 to 0.40 ns. The routed ECO's skew passes had left
  them without a clock buffer: they ask 0.4 ns of room on both sides.
- Clock slew at tt: 43 register clock pins over 150 ps. 19 hang on two
  skew buffers of drive 4 with 9 and 10 registers (152 to 153 ps); 24 are
  registers that the early-launch pass took to the net ahead of their leaf
  buffer (``clkbuf_6_*__f_u_solver__03499_``, ``clkbuf_20_*__f_clk``; 153 to
  201 ps). On the same pins the slew at ss is 1.61 to 1.69 times that at
  tt, so 150 ps at tt is about 245 ps at ss.

3. The last clock pass
======================

Revision 2's shift-mode stage now ends with a pass in functional mode
(at first beside revision 2's settings, with revision 1's final DEF
unchanged; section 4 gives it to both revisions):

1. Register clock pins over 0.235 ns at ss in the ECO's extraction: skew
   buffers of drive 4 that drive them become drive 8; registers on the
   tree's own nets get, in groups within 120 um, a clock buffer of drive
   8 or 16 on that net.
2. Capture registers under +0.02 ns with room on their paths out and
   0.15 ns of hold over the skew passes' 0.1 ns margin get one clock
   buffer, drive 4 to 16 by the registers it drives.
3. Scan hold pads, then two timing rounds on the routed database.

===== =============================================== ========= ========= ========= =========== ======
Trial Change                                          ECO setup Setup     Endpoints Hold        Clock
                                                      (flow)    sign-off            sign-off    slew
===== =============================================== ========= ========= ========= =========== ======
r14   release layout                                  -0.348    -0.305    70        +0.019      43
t16   step 1 on every tree net with a register and a  -0.332    n/m       n/m       -0.070 flow n/m
      buffer, step 2 with 0.4 ns of room, one round
t17   step 1 on the pins over the limit only          -0.341    -0.258    48        +0.026      0
t18   as t17, 0.3 ns of room, two rounds              -0.137    -0.078    20        +0.026      0
t19   as t18, steps 2 and 3 twice                     -0.153    n/m       n/m       n/m         n/m
t20   as t18, 0.25 ns of room, hold 0.15 ns           -0.128    -0.042    2         +0.026      0
t21   as t20, three rounds                            -0.128    n/m       n/m       n/m         n/m
t22   as t20, launch registers with room take the     -0.116    -0.046    2         +0.017      1
      net ahead of their leaf through a buffer
t23   as t20, 0.15 ns of room                         +0.013    +0.055    0         +0.027      0
t24   as t20, 0.20 ns of room                         -0.114    -0.045    2         +0.026      0
===== =============================================== ========= ========= ========= =========== ======

"ECO setup" is the flow's own reading at the end of the pass. t20 was
committed first (``ff6bfa4``); t23 is the adopted setting. In t20 the two
endpoints left were ``u_solver.lanes[1].u_lane.window[21]`` to
``v_minus_u_q[11]`` and ``[18]`` of the same lane: the capture register had
0.33 ns on its paths out at sign-off but 0.15 ns in the ECO's extraction,
under the room asked. At 0.15 ns it takes a buffer, and the two rounds
after it repair its paths out.

4. Revision 1 takes the same ECO
================================

Revision 1's ECO had no useful skew and no last clock pass, and its
result moved with small changes of placement (r12: -0.99 to -0.03 ns in
the flow). Each trial below starts from revision 1's routed database of
commit ``3cc652f`` (density 0.60, the signed-off layout) or from a layout of
the same flow at a target density of 0.59 or 0.61, and runs the routed ECO
with revision 1's present settings or with revision 2's useful skew
(``skew_target`` and the rest) and last clock pass. Sign-off is
``signoff run --only slack,electrical,clocks`` on the final DEF ("slack"
alone where the table says so). The flow repeats byte for byte at 6, 7 and
8 threads (the routed DEF of density 0.60 at 8 threads equals the one at
7), so the thread count gives no second layout.

===== ======= ================================ ========= ======= ============ ===========
Trial Density ECO                              Setup     Hold    Electrical   Clocks
                                                         (ns)
===== ======= ================================ ========= ======= ============ ===========
r15   0.60    present                          +0.041    +0.111  pass         pass
tB    0.60    present, last clock pass         +0.092    +0.111  pass         pass
tA    0.60    useful skew and last clock pass  +0.109    +0.078  pass         pass
tC    0.59    present                          -0.253    +0.079  3 pins       n/m
                                               (33 end-
                                               points)
tD    0.59    useful skew and last clock pass  +0.048    +0.050  3 pins       pass
tE    0.61    present                          -2.907    +0.110  25 pins      n/m
                                               (900 end-
                                               points)
tF    0.61    useful skew and last clock pass  +0.011    +0.059  25 pins      pass
===== ======= ================================ ========= ======= ============ ===========

The first row is the signed-off layout (sign-off figures of r12 to r14).

- With the present ECO the result follows the layout: tC misses on
  ``u_solver.desc[52]`` to ``u_solver.state[0]``, tE on the scan lane's
  ``u_scan.bank_delay[25]`` to ``power_q_two[3]``. With revision 2's ECO
  setup and hold are met on all three layouts. In tF the skew passes took
  850 registers, and the last pass gave 1,104 capture registers a buffer
  on 247 leaf nets; the rounds after it took the flow's setup from -1.97
  to +0.009 ns.
- The electrical misses are the layouts' own: the same pins fail with the
  present ECO (tC, tE) and with revision 2's (tD, tF). At 0.59 they are the
  inputs of the solver gate's two second-level tree buffers
  (``clkbuf_2_0_0_u_solver__03499_``, 0.542 ns at ss against 0.5 ns), on a
  net that the ECO does not touch; at 0.61, repair buffers' inputs on long
  wires (up to 0.943 ns).
- Clock skew at ss rises from 1.11 ns (tB) to 1.29 to 1.61 ns with the
  skew passes, as in revision 2: the offsets are on purpose, and the
  clocks check passes.

Revision 1 now takes the same ECO settings as revision 2 (the useful skew
and last clock pass live in revision 1's settings, which revision 2
reads; the pass itself is in the flow library). Its final layout is tA's
(DEF sha256 ``db5b8a13...``); revision 2's final DEF is unchanged
(``891aca4d...``). This removes the dependence of revision 1's timing on
where the tree's late branches fall for the three layouts tried; the tree
itself, the cause named in r13, is unchanged, and the electrical misses of
the other two densities are not repaired by the flow.

5. Release runs
===============

``make signoff`` was run twice, each on a clean checkout with an empty build
folder (``make synth``, ``make -j2 layout``, then ``make signoff``):

- Commit ``3cc652f`` (revision 1 on its r12 ECO): 2 hours 3 minutes.
  Revision 1 SIGNOFF PASS, revision 2 SIGNOFF PASS (30 checks each; setup
  +0.041 and +0.055 ns), and every check of the project's own passed. The
  final DEFs were revision 1's ``85bc6ece...`` and revision 2's
  ``891aca4d...``. Section 4's change followed, so this run is not the
  release.
- Commit ``d6cb410`` (both revisions on one ECO): layout 15 minutes, then,
  after the first run had ended, sign-off and the project's checks 1 hour
  57 minutes. The final DEFs are revision 1's ``db5b8a13...`` (trial tA)
  and revision 2's ``891aca4d...``. Both end SIGNOFF PASS with the release
  bars (30 checks passed; frozen, rebuilt, levels and faults not
  applicable), and every project check passed: layout and floorplan check
  of both, pin comparison, scan shift through the 8 chains and four-state
  on both final netlists, outline placed and final, clock report, views and
  their check, and the equivalence of every netlist. Excerpt: the r15
  sign-off report beside this record (verdicts and the two worst paths of
  each mode, corner and check).

============================== ==================== ====================
Figure (``d6cb410`` run)       Revision 1           Revision 2
============================== ==================== ====================
Setup, ss                      +0.109 ns            +0.055 ns
Hold, worst corner             +0.078 ns (ff)       +0.027 ns (ff)
Worst setup path               lanes[1] window[19]  u_scan.bank_delay[25]
                               to u_plus_v_q[11]    to power_i_two[5]
IR drop, VDD / VSS             0.686% / 0.705%      0.718% / 0.741%
Power, workload at tt          214.0 mW             219.7 mW
Cells, final                   131,063              132,676
Utilization, final             54.0%                60.6%
clk tree, ss (views)           7.306 to 8.345 ns    6.786 to 8.192 ns
============================== ==================== ====================

A clean clone's CI run (``.ci/run``, ``make ci``) of ``d6cb410`` passed in
45 minutes, beside the second release run's sign-off.

``runs/signoff.csv`` takes revision 1's new setup and hold figures from
``signoff run signoff/kittery_doa.toml --only slack,electrical --record``
on the same final DEF. Its power, cell area and wire length rows for
revision 1 are still those of r12's layout (213.6 mW against 214.0 mW in
the release run), since only a whole run with ``--record`` writes them and
none was made on this layout.
