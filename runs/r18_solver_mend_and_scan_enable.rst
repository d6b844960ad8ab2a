=====================================================================
r18: solver mend, scan_en timing and a new layout of both revisions
=====================================================================

r18 starts from commit ``fd62b47`` (release 1.2). It mends the solver's
window shift hazard as a second patch on the copy of release 1.1, times
``scan_en`` in the shift mode, and lays out the patched copy (the EXTRA
change and the mend, both in the RTL) in both outlines with the flow of
release 1.2. Layout runs were made at 7 threads. "ECO reading" is the
flow's own setup at the slow corner on the kit's maximum RC rules;
sign-off figures come from ``signoff run --only slack,electrical`` on the
final DEF unless a table says otherwise.

1. Solver mend
==============

A row's window shift is registered one cycle after the row's magnitude
register, so it shows a write two cycles later. The first pivot's
reciprocal starts during the stream, so ``S_PIVOT_WAIT`` could leave in
the cycle of the pivot's write, and at K = 2 ``S_FACTOR`` (one cycle,
``P_ELIMINATE``) then took ``sweep_base`` from the old shift. Every other
read of a shift follows a drain of the pipeline, which covers the lanes'
writes. ``eco/window_shift.patch`` holds ``S_PIVOT_WAIT`` until
``pivot_write`` has fallen, which covers every exit of the state (both
phases, ``S_INNER`` at K = 1) at every step.

The K = 2 scene whose loaded first pivot is 2^20 + 149 joined the numeric
run and the solver unit bench. Before the mend:

- numeric run: ``BENCH FAIL report beat 55 (line 57 of
  tests/cases/numeric.out): got 9004000000000392 last 0, expected
  96960000000021f1 last 0``
- unit bench: ``case 72: W(0,0) = 3f1c0000, expected 07460000``
- the unit bench's new check at each read of a shift: ``factor read the
  window shift of row 0 within two cycles of its write`` in the first
  case; with ``tag_valid[6]`` taken out of the drain, ``lane window of
  rows 0001 read within two cycles of their write``.

After the mend the twelve runs pass at L = 1 (two-state and four-state)
and at L = 3, and the unit bench passes all 73 cases. The solver takes
one cycle more at every K (257, 401, 549 and 701 cycles), the latency run
4,308 cycles at L = 1 and 2,268 at L = 3 (from 4,307 and 2,267). The
fault patch ``pivot_wait_early`` reverts the mend for sign-off's faults
check.

2. scan_en
==========

Both sign-off modes held ``scan_en`` by case analysis, so no path from it
was timed. The shift constraints now leave it free; the shift mode then
times shift, capture and the paths from ``scan_en`` to the scan enables
and the clock gates' test enables at 40 ns with its 10.0 ns budget. The
first sign-off reading of the new layout passed setup and hold in the
shift mode at every corner.

3. Layout trials
================

=== ================================================= ==================== =====================================
Run Flow                                              Revision 1           Revision 2
=== ================================================= ==================== =====================================
t1  release 1.2's flow on the patched copy            ECO -0.190 ns;       ECO round 1 undone (DPL-0033),
                                                      sign-off setup       971 pins over the ECO's aim;
                                                      -0.275 ns (18 ends), stopped
                                                      hold +0.016 ns,
                                                      12 pins over
t2  clock trunks routed first, held near their span;  trunk still 3.6 mm   --
    router's diodes padded from tie cells             at global route;
                                                      stopped
t3  ECO routes long clock nets again, alone           ECO +0.026 ns;       3 clock nets routed again
                                                      sign-off -0.016 ns
                                                      (3 ends), 6 pins
                                                      over
t4  last repair stage (slew aim 0.40 ns, drive 8,     -0.017 ns (3 ends),  --
    spare flops drive 2, margin 0.08 ns, 2 rounds)    2 pins over
t5  also long nets (over 500 um) held to 0.37 ns,     -0.015 ns, 2 pins    --
    4 rounds                                          over
t6  also named cells: the inv_6 to inv_12, the        setup +0.038 ns,     shift stage stopped after two hours
    scan-lane ends' a31o_2 to a31o_4                  hold +0.068 ns, no   in its last clock pass (below)
                                                      pin over; whole run:
                                                      clocks fail
t7  also clock pins over 0.235 ns at ss buffered      setup +0.038 ns,     --
    as in the last clock pass                         hold +0.069 ns,
                                                      clocks pass
                                                      (adopted)
=== ================================================= ==================== =====================================

- t1, revision 1: the router took the 870 um tree net
  ``clknet_11_1_0_clk`` 3.6 mm round the crowded band (up to the north
  edge). Its two buffers saw 1.100 and 1.044 ns of slew at ss, and the
  late branch launched the worst paths (``u_solver.lanes[3]``, -0.275 ns).
  Revision 2: the detailed router's antenna diodes and loads stood beside
  tie cells without their padding, the ECO's first round failed its
  placement check (DPL-0033) and was undone.
- t2: holding the trunks in global route left the detour as it was, so
  the hold is kept only as a routing order. Routed again alone in the
  ECO, with every other net in place, the trunk took 991 um (t3).
- t3, revision 1: the pins over were two spare flops' scan hops (167 and
  209 um, 0.586 and 0.552 ns), and an inv_6 on 662 um of wire (0.547 ns);
  the misses were three scan-lane ends, ``u_scan.bank_delay[24]`` to
  ``i_two[4]`` of lane 0, which the ECO read 0.13 ns early.
- t4 and t5 made the spare flops of drive 2 and mended the hops; the
  inv_6 read 0.06 ns in the flow's extraction and stayed.
- Between t5 and t6 two other sets of named cells were tried on the
  scan-lane paths: the launch register ``u_scan.bank_delay[24]`` as
  sdfxtp_4 (clock to output 0.813 ns for 0.745, setup -0.034 ns) and the
  two a221o gates a size up (0.638 ns for 0.550 on the a221o_1, setup
  -0.018 ns). Only the a31o gained (0.445 ns for 0.507); t6 keeps it alone.
- t6, revision 1: the last stage swapped 67 cells, kept one of its four
  rounds (ECO reading +0.033 ns, hold +0.041 ns) and left 12 pins over its
  0.40 ns aim, all on clock tree nets at 0.41 to 0.46 ns. Final DEF sha256
  ``cdfa11c5...``. Its whole sign-off run with the release bars (``make
  signoff-kittery_doa``) passed lock, design, bench, size, coverage,
  structure, grid, antenna, crossings, equiv, mutants, macros, parasitics,
  electrical, slack, gatesim, placement, corners, exceptions, constrained,
  sdc, routing, rtl and lvs, and failed clocks: 40 register clock pins at
  156 ps against 150 ps at tt, on ``clknet_leaf_196_clk`` (23 pins) and
  ``clknet_leaf_302_clk`` (17), each with two spare flops
  (``spare_27``, ``spare_02``). The flow read 0.26 ns at ss there, over the
  last clock pass's 0.235 ns, since the spares join the leaves after that
  pass. The run was stopped after the lvs check, once t7 had passed.
- A rule in the spare stage that kept spare flops off leaves over 0.21 ns
  before the spares was tried first: both leaves read under it before the
  spares and took them all the same, so it was dropped.
- t7: the last stage buffers 75 register clock pins on 4 nets (6 groups)
  and keeps one timing round (flow +0.032 ns). Sign-off (``--only
  slack,electrical,clocks``): setup +0.038 ns, hold +0.069 ns, no pin over
  a limit, clocks pass. Final DEF sha256 ``22e6b883...``.
- Revision 2 (t3 flow, before the last stage existed): the ECO routed three
  clock nets again (1,434, 203 and 752 um for spans of 608, 48 and 233 um,
  to 878, 47 and 328 um). It started at -0.467 ns with 964 pins over its
  0.42 ns aim; its first round repaired the limits to 247 pins but cost
  1.3 ns of setup and was undone, and the skew rounds were undone too,
  which left -0.18 ns and 942 pins. The shift stage's limit repairs then
  routed 80, 342 split loads and 11 more cells, each edit a detailed route
  of 17 to 34 minutes over 5,000 to 24,000 violations in the crowded
  outline (77% of the core), and left 568 pins over and -0.747 ns before
  the last clock pass. The stage was stopped after two hours in that pass
  so that revision 1's sign-off could run; revision 2 has no sign-off
  reading.

4. Whole sign-off and CI
========================

``make signoff-kittery_doa`` on t7's layout (final DEF sha256
``22e6b883...``) ended SIGNOFF PASS: 31 checks passed, frozen, rebuilt and
levels not applicable. An earlier run stopped in the DRC deck, and a second
start failed its coverage check with the patched copy's RTL missing (a
copy redone for a document change had removed the folder under the
running check; the copy is now synced by content). The third, at commit
``f93a82b``, took 6,100 s, of which the kit's DRC deck 3,170 s (from
2,845 s to 6,016 s). Excerpt: the r18 sign-off report beside this record.
Its figures: setup +0.038 ns, hold +0.069 ns, 215.88 mW, 126,760 timed
endpoints, cell area 1.478 mm2, wire 6.716 m. The project's own checks on
t7 (scan shift, four-state, layout, outline, clock report, views,
equivalence of every stage) all passed.

``.ci/run`` on a clean clone of commit ``81305e8`` (the flow of t6, CI
routing revision 1 alone) passed in 5,156 s.

5. Revision 2: wires taken round
================================

Revision 2's first layout of the patched copy (section 3) reached the
routed ECO with 964 pins over the 0.42 ns aim. Its global route was more
crowded than revision 1's: 40,639 tracks over the adjusted capacity
before repair and 53,910 after (revision 1: 27,597 and 34,070), with
11,530 tracks over 115% and a peak of 149% near (1,835, 566) um, where
solver lanes 1 and 3 lie in the band's west half. Read on the routed
database (a probe session on ``9_detail_route.odb``, kit maximum RC
rules), 890 pins on 395 nets were over the aim; 331 of those nets ran
over 1.5 times their span, up to 9 times, and 97 spanned over 500 um. Over
the whole layout 364 nets ran over twice their span plus 100 um, with
342 mm of wire (revision 1: 217 nets). The router had taken them round
the crowded band, as it took the clock trunk in t1; the ECO's limit repair
then put its buffers along those detours, and its rounds lost 0.3 to
1.3 ns of setup and were undone.

Each trial below changed one thing against that layout and was judged at
global route or at the routed ECO (the flow's own reading); trials ran in
a scratch copy of the flow at 4 to 6 threads.

===== ============================================ ======================================== ==================================================
Trial Change                                       Global route                             Routed ECO
===== ============================================ ======================================== ==================================================
A     clock trunks not held in global route        40,639 tracks over before repair (same)  not run
B     global route's repair keeps 20% of the slew  55,822 over after repair; setup -0.643   start -0.621 ns, 764 pins over; rounds 1, 2, 4
      limit in hand                                ns                                       undone (limits cost 0.3 to 0.5 ns), round 3 kept
                                                                                            at -0.238 ns, 759 pins
C     placement aims at 0.85 of the routing        47,000 over, 1,996 over 115%, peak 135%; start -1.608 ns, 747 pins; rounds 2 and 3 kept,
      capacity (-routability_target_rc_metric)     setup -1.577 ns, total -876 ns           limits to 7 pins, setup -1.604 ns
D     the routed layout's 364 detoured nets routed not rerun                                342 mm of wire to 138 mm, pins over 890 to 549;
      again alone (as the clock trunks)                                                     start -0.335 ns, 574 pins; rounds 1, 2, 4 undone
                                                                                            on 17 or 18 routing violations, round 3 kept at
                                                                                            -0.188 ns, 571 pins; stopped
E     placement aims at 0.92                       50,450 over; setup -2.005 ns             not run
B2    B and D together                             as B                                     407 nets, 361 mm of wire to 152 mm; start -0.644
                                                                                            ns, 503 pins; rounds 1 to 3 kept (-0.330 ns and
                                                                                            117 pins, -0.194 and 76, -0.194 and 74); after the
                                                                                            skew passes -0.051 ns, hold +0.031 ns, 69 pins
===== ============================================ ======================================== ==================================================

- A's global route equals the first layout's: holding the trunks did not
  make the crowding.
- C relieved the crowding, and its ECO then repaired the limits without
  losing setup, but the placement cost 1.1 ns of setup at global route
  that no round won back; E, between C and the first layout, lost more.
  Placement aims were not taken further.
- B alone put more buffers on long nets at global route but left the
  detours; D alone took the detours out, but the limit rounds' new wires
  broke rules that the router could not clear in the crowded band.
- B2 is adopted: ``route_slew_margin`` 20 in revision 2's settings and
  ``reroute_kinds`` ``{CLOCK SIGNAL}`` in its ECO settings; revision 1
  keeps 0 and clock nets alone, so that its signed-off layout is what the
  flow makes: revision 1 laid out again from the floorplan by the flow of
  commit ``790d629`` (at 3 threads) gave the final DEF ``22e6b883...``
  byte for byte.
- The layouts repeat across thread counts up to global and detailed
  route (revision 2's ``8_global_route.def`` and ``9_detail_route.def`` at
  5 and 6 threads equal those at 7), but not through the routed ECO: B2's
  ``10_eco.def`` at 6 threads differs from the flow's at 7 (its antenna
  diodes and new cells), though every round read the same figures. The
  figures below are those of the flow at 7 threads.

6. Revision 2: the adopted flow through sign-off
================================================

``make`` laid out revision 2 from the floorplan with the flow of commit
``b04bfca`` (B2's settings, and the last stage's hold pads at the scan
outputs) at 7 threads in 2 hours 46 minutes, most of it in the shift
stage's detailed routes (12 to 14 minutes each in the crowded band).

- Routed ECO (the same figures as B2): start -0.644 ns and 503 pins over
  the 0.42 ns aim; after its rounds and the skew passes -0.051 ns, hold
  +0.031 ns, 69 pins.
- Shift stage: 8 scan-output buffers, 2 drivers resized, 19 loads split
  on 24 nets; 58 pins over the aim after; the last clock pass buffered 6
  clock pins and gave 27 leaf nets a skew buffer; its rounds ended at
  +0.006 ns in the functional mode, and the shift mode read -0.016 ns of
  hold at ``scan_out[1]`` (fast corner), whose launch registers the pass
  had moved early.
- Last stage: 60 drivers resized, four rounds kept (+0.087 ns, 74 pins
  over the aim), 3 scan outputs padded for hold; the flow then read setup
  +0.057 ns in the functional mode and hold +0.028 ns in the shift mode,
  and 21 pins over the 0.5 ns limit.
- Final DEF sha256 ``78783110...``. Project checks on it: layout and
  outline (utilization 54.0% against 57% placed), pins against revision 1
  (67 north pins 54.40 um south), scan shift (8 chains of 2,655 to 2,660
  flops), four-state and views all pass.
- Whole sign-off run (``make signoff-kittery_doa_r2``, about 5,650 s): SIGNOFF
  FAIL with 29 checks passed (drc, lvs, routing, clocks, faults and the
  rest) and two failed. Record: ``runs/signoff.csv`` holds release 1.2's
  revision 2 figures (timed endpoints 103,990 against 125,600, exceptions
  14 against 13). Slack passes at every corner and mode (setup +0.123 ns
  at ss, hold +0.025 ns at ff); electrical fails with 33 pins over the
  0.5 ns slew limit at ss (2 at tt). Excerpt: the second part of the r18
  sign-off report. Leaving out the SRAM address pins, which sign-off holds to the
  SDC's limit, they are split buffers' nets that the shift stage's edits
  routed 1.2 to 1.3 mm for spans of 236 to 301 um (0.73 to 0.95 ns), and
  clock trunks of ``clkbuf_16`` on 1.3 to 1.5 mm of wire for spans of 744
  to 963 um (0.51 to 0.63 ns). The flow's own reading at the end of the
  last stage had the same pins over the limit (0.97 ns for 0.95 at
  ``u_solver.lanes[0].u_lane._08866_/B1``): the stage's resizing leaves
  clock buffers alone, and sizing does not shorten a detour.

Fix, tried on the same spare-stage database in a scratch copy of the flow
at 7 threads (the revision's settings ask for it; revision 1 asks for
none of it, and its layout stays byte for byte as signed off):

- L: the last stage first routes again alone the 28 nets over twice their
  span plus 100 um (23.8 mm of wire to 10.7 mm) and the 24 clock trunks
  of up to 8 pins over 1.3 times their span plus 50 um. The trunks kept
  or grew their wire (``clknet_0_u_basis__00001_`` 1,469 to 970 um, but
  ``clknet_18_5_0_clk`` 1,379 to 1,409 um and ``clknet_2_0_0_clk`` 1,242
  to 1,662 um). Stopped.
- M: the signal nets as in L, then each trunk whose flow reading at a
  load is over 0.45 ns gets a ``clkbuf_16`` halfway to its far loads: 6
  trunks (0.467 to 0.601 ns).
  The split delayed the far loads' clocks: the stage's rounds started at
  -0.663 ns of setup and hold -0.201 ns, and ended at -0.384 ns (total
  -44.8 ns), hold +0.021 ns, 38 pins over the aim. Not taken.

Revision 2's settings therefore leave the last stage as it was at
``b04bfca``. The trunks need buffers whose delay the other branches of
the same tree match, which belongs before the last clock pass; that was
not done in r18.

7. Revision 2: the slew misses by kind
=======================================

``signoff run --only electrical`` on the layout of ``b04bfca``'s flow
(final DEF ``78783110...``) listed the same 33 pins over 0.5 ns in both
modes at ss. Leaving out the SRAM address pins, which sign-off holds to
the SDC's limit:

- 4 pins on the nets of two split buffers, routed 1,229 and 1,335 um for
  spans of 289 and 236 um (0.733 to 0.954 ns);
- 25 pins on 5 clock trunks. Every pin of a trunk reads within 15 ps of
  its driver's output, so the slew is the driver's own at its load, not
  the wire's: ``clkbuf_0_u_basis__00001_`` (``clkbuf_16``) drives
  0.395 pF, 0.379 pF of it wire on 1,470 um for a span of 922 um
  (0.627 ns at sign-off, 0.598 ns in the flow's extraction);
- 4 pins on two nets that the last stage's sizing leaves out: an inv_12
  (``rebuffer175909``) on 943 um, which sign-off read at 0.583 ns at its
  loads and the flow's extraction under the stage's long-net aim of
  0.37 ns, and a clkbuf_4 (``rebuffer180366``) on 432 um, 0.555 ns; the
  stage sizes only buffers and inverters of the kinds buf and inv.

The last stage now takes, where the settings ask for it (revision 2):

- the signal nets over the ECO's 0.42 ns aim that run over twice their
  span plus 100 um, routed again alone and held under that length;
- a copy of each clock trunk's driver (up to 8 pins, slew over 0.42 ns at
  a load), beside it on the same input, for the loads on one side of the
  trunk; a trunk driven by a weaker clock buffer gets drive 16. Unlike
  trial M's buffer halfway, a copy puts no stage on the way to the far
  loads, and each half of the trunk's load sees about half the wire;
- the two drivers above by name (inv_16, clkbuf_8).

Revision 1 asks for none of it: laid out again from its spare stage by
this flow, its final DEF is ``22e6b883...`` byte for byte.

Trials, from the spare stage's database of ``b04bfca``'s layout at 7
threads:

- N: the 28 signal nets over twice their span plus 100 um (not only the
  slow ones) routed again alone, held to 1.5 times their span: 23.8 mm of
  wire to 10.7 mm, but 8 shorts were left near (2,455, 740) um, at the
  east edge of a 1 kbyte SRAM, and the next route (one cell resized)
  ran 34 passes between 5 and 25 violations. Stopped.
- N2: only the 4 slow nets of those (5,073 um to 1,536 um), held to 1.5
  times their span: the same 8 shorts at the same place. Stopped in the
  next route.
- N3 (this flow, but for the wording of one comment): held under twice
  their span plus 100 um, the 4 nets took the same routes (5,073 um to
  1,536 um) and left the same 8 shorts. N3 went on.

The spot is the south-east corner of the SRAM ``u_cov_im`` (its east edge
at x = 2,455.76 um, its south edge at y = 742.6 um), where nets between
the band and the north-east bay turn round the macro. It has had shorts
since the shift stage: router DRC in a box round it on the spare stage's
database reads 4 (on met1, met2 and met4, between 7 nets, two of them on
``split_net220228``), which the last stage of ``b04bfca``'s flow cleared in
its later routes. In N3 every route after the first carried 3 to 7 of
them and took 8 to 20 minutes (the resize of 62 drivers 1,168 s; the first
repair round's routes 465, 1,234, 1,028 and 950 s).

N3 went through the stage and the final stage (final DEF sha256
``16e0463f...``, in a scratch folder; not the build's):

- the 4 slow nets routed again (5,073 um to 1,536 um); 6 trunks got a
  copy of their driver (``clknet_0_u_solver__03499_``,
  ``clknet_0_u_basis__00001_``, ``clknet_5_2_0_u_solver__03499_``,
  ``clknet_5_5_0_u_solver__03499_``, ``clknet_18_5_0_clk``,
  ``clknet_19_3_0_clk``; 0.437 to 0.603 ns before) and one trunk's
  ``clkbuf_8`` became ``clkbuf_16``; 62 drivers were sized, the two by
  name among them;
- the repair rounds started at -0.288 ns of setup (total -18.5 ns), hold
  +0.005 ns, 48 pins over the 0.42 ns aim; rounds 1, 2 and 4 were kept,
  round 3 undone on routing violations; they ended at -0.201 ns (total
  -0.98 ns), hold +0.024 ns, 29 pins over the aim; one scan output was
  padded for hold;
- the flow's reading at the end: setup -0.211 ns in the functional mode,
  hold +0.024 ns, 2 pins over the 0.5 ns limit (0.57 ns, two loads of one
  net in solver lane 0). The worst path ends at
  ``u_solver.lanes[2].u_lane.u_plus_v_q[17]``: its capture clock arrives
  0.377 ns before the launch clock (8.079 against 8.456 ns), since the
  copies took the solver's gated tree earlier than the free tree that
  clocks the launch register;
- the last routes left shorts at the corner of ``u_cov_im``: the final
  extraction warns of 4 nets that touch another net's metal.

N3 is not taken as the layout of revision 2. The copies cure the trunks'
slew but move the gated tree's arrivals by a few tenths of a nanosecond,
which the last stage's rounds do not win back; they belong ahead of the
last clock pass, in the shift stage, where the skew passes see them. The
shorts at the SRAM corner need room there before placement.

8. Revision 2: trunk buffers, room at the corner, copies in the routed ECO
==========================================================================

The build was laid out afresh from synthesis. Trials A to E ran from the
floorplan at 7 threads, two side by side, each in a scratch build:

===== ============================================ ========================================== =====================================
Trial Change from the flow of ``1c4c084``          Clock tree (CTS report)                    Global route, clk (flow reading)
===== ============================================ ========================================== =====================================
A     trunk buffers 600 um apart (1,000 before);   1,908 buffers, latency 7.03 to 7.24 ns,    setup -2.161 ns, hold +0.027 ns;
      no cell within 40 um south and east of       skew 217 ps                                stopped in detailed route
      ``u_cov_im``'s corner halo
B     as A with 80 um of room                      2,094 buffers, 7.64 to 8.09 ns, 448 ps     -1.257 ns, -0.045 ns; detailed route
                                                                                              left 0 violations; stopped in the
                                                                                              routed ECO
C     as A with revision 1's 1,000 um              1,922 buffers, 6.54 to 6.71 ns, 169 ps     -1.595 ns, -0.008 ns; stopped
E     the flow's placement and tree; trunk copies  2,287 buffers, 6.98 to 7.20 ns, 218 ps     -0.643 ns, +0.073 ns (as trial B2
      in the routed ECO (below)                                                               and ``b04bfca``)
===== ============================================ ========================================== =====================================

- E's placement, tree and global route equal those of ``b04bfca``'s flow
  (the same -0.643 ns and +0.073 ns): the layouts repeat, and the
  differences of A to C come from their changes. 40 um of room at the
  corner alone (C) moved the placement enough to lose about 1 ns of setup
  at global route; the 600 um trunk buffer distance (A, B) added clock
  stages and 1.1 to 1.5 ns of skew between the solver's gated and free
  branches on the worst paths (A: launch 10.09 ns, capture 8.99 ns).
  Neither change is taken. D (C's settings with E's trunk copies) was
  written but not run.
- E's routed ECO copied the drivers of 6 trunks read at 0.427 to
  0.598 ns (``clknet_0_u_solver__03499_``, ``clknet_0_u_basis__00001_``,
  ``clknet_5_2_0_u_solver__03499_``, ``clknet_5_5_0_u_solver__03499_``,
  ``clknet_18_5_0_clk``, ``clknet_19_3_0_clk``),
  made ``clkbuf_5_0_0_u_solver__03499_`` drive 16 (0.465 ns), and left
  ``clknet_2_0_0_clk`` (one load, 0.421 ns).
- Revision 1 laid out from the floorplan with E's flow at 7 threads gave
  the final DEF ``22e6b883...`` byte for byte.
- E went through every stage in 50 minutes (the last stage in 7): the
  shift stage split 15 far loads on 13 nets and its clock pass ended at
  -0.046 ns; the last stage routed 2 detoured signal nets again
  (1,427 um to 750 um and 1,794 um to 492 um), sized 68 drivers, kept
  rounds 1, 2 and 4, and read -0.049 ns of setup and +0.031 ns of hold at
  the end, with no router violation left. ``signoff run --only
  slack,electrical`` on its final DEF: setup -0.034 ns at one endpoint,
  ``u_solver.lanes[3].u_lane.g_sum_q[12]``, from
  ``u_solver.lanes[0].u_lane.window[7]`` (its capture clock 0.66 ns
  earlier than the launch clock); hold +0.030 ns; 2 pins at 0.570 ns on
  ``net175909``, the inv_12 ``rebuffer175909`` that drives the reset
  release's mux over 626 um of span (0.583 ns in ``b04bfca``'s layout);
  no trunk and no split net over the limit. The shorts at the corner of
  ``u_cov_im`` that slowed the routes of ``b04bfca``'s later stages did
  not come back; E's layout differs from that one from the routed ECO on.
- Probes on E's last database: ``fa_4`` for the two ``fa_2`` carries on
  the path read -0.76 ns (resized and routed again); the capture's skew
  buffer made ``clkbuf_1`` or ``clkbuf_2`` read -0.078 and -0.087 ns
  (its clock edge slower, its setup time longer); the last clock pass's
  own rule left the register out, since its paths out had 0.17 ns, at
  the edge of its 0.15 ns room over the target.
- F: the last stage gives capture registers that still miss after its
  rounds, with 0.1 ns of room on their paths out, a clock buffer, and
  runs its rounds again; ``rebuffer175909`` is made ``inv_16`` by name.
  G: the same without the capture buffers. From E's spare stage, F read
  setup +0.059 ns and hold +0.031 ns at the end (one register buffered,
  then +0.072 ns in the rounds); G read -0.048 ns.
- F is adopted (commit ``ca15c1f``; final DEF sha256 ``13e563ea...``).
  ``signoff run --only slack,electrical``: slack and electrical pass,
  setup +0.082 ns, hold +0.030 ns. ``make record-kittery_doa_r2`` wrote
  its figures to ``runs/signoff.csv`` (cell area 1.530 mm2, power
  220.1 mW, wire 7.23 m, 125,595 timed endpoints, 13 exceptions).
  Revision 1's last stage and final stage, run again with F's flow, gave
  the final DEF ``22e6b883...`` byte for byte.
- Project checks on F's layout, all passing: scan shift (8 chains of
  2,655 to 2,660 flops), four-state on the final netlist, layout checks
  of the placed design, pins against revision 1 (67 north pins 54.40 um
  south), outline (placed and final), views and their check, and
  equivalence of the synthesized netlist and of every stage's netlist
  (``make equivalence EQCHECK_REVISIONS=kittery_doa_r2``). The clock
  report was written. The spare stage left 670 cells in 42 clusters, 40
  of them flops; the final layout holds 138,071 placed cells.
- Whole sign-off run of F's layout (``make signoff-kittery_doa_r2``,
  about 3,100 s): SIGNOFF PASS, 31 checks passed, frozen, rebuilt and
  levels not applicable; setup +0.082 ns (ss, functional mode; worst path
  from ``u_solver.lanes[0].u_lane.window[7]`` to
  ``u_solver.lanes[3].u_lane.g_sum_q[11]``), hold +0.030 ns (ff), the
  kit's DRC deck at 3,081 s, record within its bars. Excerpt: the third
  part of the r18 sign-off report. Revision 2's pictures in ``runs/``
  are of this layout.
