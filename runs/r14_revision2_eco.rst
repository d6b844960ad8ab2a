==============================================
r14: revision 2's routed ECO by violation class
==============================================

r14 starts from commit ``a648760``, where revision 2's whole sign-off run
(r13) ended SIGNOFF OPEN with setup -0.464 ns on 402 endpoints, reset
recovery -0.155 ns on 7 and 6 pins over the slew limit, and hold at
+0.040 ns. The placement, clock tree and routes of both revisions are
r13's; r14 changed only the routed ECO stages of revision 2. Every trial
ran the ECO stages at 7 threads on a copy of revision 2's routed database
(``9_detail_route``, or ``10_eco`` where only the shift stage changed) and
was judged by ``signoff run --only slack,electrical`` on its final DEF.

1. What revision 2 missed, by class
===================================

- Setup: the worst paths run from one solver lane's window register to
  another lane's operand registers. A lane's operand mux takes the window
  of any of the four lanes as its source (solver chapter, section 4), and
  revision 2's placement spreads the lanes along its band (r13, section
  1), so the worst path's window wire runs 1.3 mm (x 3,376 to 2,099 um)
  through a chain of six inverters (1.1 ns). The clock adds to it: the
  launching window register hangs on a copy of the solver's clock gate
  that the tree builder made, the capturing register on the original
  gate, and the two branches share only the first eight buffers (launch
  8.17 ns late, capture 7.38 ns early, 0.35 ns of common path credit).
- Reset recovery: the release register ``u_rst_relay.release_q`` drives
  its endpoints in the peak and scan units through a buffer tree that
  repair built across the band (30 buffers, 3.3 mm to a register 1.6 mm
  away).
- Slew: after the timing rounds, resizing a buffer on a scan hop made
  its input, the output of a drive-1 scan flop, slower
  (``u_solver.lanes[0].u_lane.old_delay[1][23]`` behind ``load_slew146680``,
  0.806 ns at sign-off); hold pads and hold buffers, which resizing leaves
  alone, still drove long hops.

2. What the ECO does now
========================

In revision 2 only (its own ``eco.tcl``; revision 1 sets none of these):

- After the timing rounds, registers that still miss by more than 0.1 ns
  and have room on their own paths out get a clock buffer in front of
  their clock pin (0.25 to 0.4 ns at ss, one buffer for each set of
  registers on one leaf net), and registers whose launch paths miss take
  their clock from the net ahead of their leaf buffer. Two passes, then two
  more timing rounds.
- Scan inputs that this leaves under 0.02 ns of hold get one or two
  clkdlybuf4s50_1 pads.
- Recovery endpoints under 0.5 ns of slack are taken off the reset tree in
  groups within 300 um, and each group gets a line of buf_8 from a buffer
  at the tree's root, one every 400 um.
- In the shift stage, a load more than 250 um from the driver of a net
  over 0.42 ns gets a buf_8 halfway, registers and hold buffers whose
  output wires are still over 0.36 ns get a buf_4 beside them, and
  resizing runs a second pass for the drivers that the first made slower.

3. Trials
=========

Sign-off's setup, hold, recovery and slew on each trial's final layout.
Trials 1 to 5, 8 and 9 were run at commit ``a648760`` with the ECO as it
stood then; their logs are not kept. Trials 6, 7, 10 and 11 were run
again at commit ``7ef1ef5``'s flow less the last change, and trial 11 is
that commit's layout.

===== ============================================== ========= ========= ========= ========= ==========
Trial Change                                         Setup     Endpoints Hold      Recovery  Slew pins
===== ============================================== ========= ========= ========= ========= ==========
r13   timing rounds only                             -0.464    402       +0.040    -0.155    6
1     clock buffers on late registers, 0.2 ns steps  -0.514    n/m       -0.068    +0.419    11
2     and early launch from the leaf's input net     -0.322    98        +0.019    +0.403    13
3     scan hold pads to 0.15 ns                      stopped: 1,478 pins over limits in the flow
4     target 0.15 ns, 3 passes, dlygate pads         -0.495    n/m       n/m       n/m       324
5     buffers sized by set, clkdlybuf pads, flops    -0.316    n/m       -0.002    n/m       74
      of drive 1 and 2 sized up on long wires
6     as 5, with a second resizing pass              -0.309    69        +0.019    +0.408    21
7     as 6, flops not sized up                       -0.305    70        +0.019    met       11
8     as 7, repair limited to few cells              flow setup as 7, rounds after the skew undone
9     as 7, repair without the design-rule pass      not finished
10    as 7, buf_4 beside registers over 0.38 ns      -0.305    70        +0.020    met       2
11    as 10, hold buffers too, over 0.36 ns          -0.305    70        +0.019    met       0
12    as 11, hold room read against the buffers'     -0.341    26        +0.020    met       4
      fast-corner delay
13    as 11, then clock pins over 0.2 ns at ss       flow -0.550 after the ECO, hold -0.060; clocks pass
      repaired after the timing rounds
14    as 13, repaired before the timing rounds       -0.344    88        -0.003    met       2
15    as 14, skew buffers sized from 6 registers,    -0.331    100       -0.0001   met       3
      early launch within 200 um of the driver
===== ============================================== ========= ========= ========= ========= ==========

Trial 12 was run at commit ``e8e2c11`` with a change that was not kept.
The skew passes hold a register's hold slack, which is the fast corner's,
against a buffer's slow-corner delay, about 2.5 times its fast one; trial
12 measured each leaf buffer's delay at both corners and used the fast one
for hold. The passes then moved 1,451 registers in the first pass where
trial 11 moved 1,278, and the total of the misses fell from 5.7 to 4.1 ns,
but the worst path lost 36 ps and 4 pins went over the slew limit.

Trials 13 to 15 answer the clocks check of section 5, which the
``--only slack,electrical`` runs do not read: they make each skew buffer
over the limit a size larger and give the registers that early launch hung
on a trunk net a clkbuf_16 of their own. Trials 13 to 15 pass sign-off's
clocks check, but the larger buffers and the new ones give back much of
the skew, and trials 14 and 15 leave a scan hop 0.003 ns short of hold at
ff and 2 or 3 pins over the slew limit (worst 1.026 ns).
They were run at commit ``e8e2c11`` with changes that were not kept.

Trial 6 was repeated at 7 threads with the same result (-0.3085 ns, 69
endpoints, 21 slew pins). Sizing flops up moved them: a larger flop seldom
fits beside the old one, and the legalizer moved some up to 316 um, which
made new long wires (trial 5's 74 slew pins, trial 6's 21 on lane 0's
``old_delay`` flops). Trial 11 is adopted.

4. What remains
===============

Revision 2's setup, -0.305 ns on 70 endpoints at ss in functional mode,
stays on the pending list, as does the clock slew at tt that section 5
found:

- 48 endpoints in the solver, worst -0.305 ns
  (``u_solver.lanes[1].u_lane.window[3]`` to
  ``u_solver.lanes[3].u_lane.v_minus_u_q[18]``): the window wires and the
  clock gate copies of section 1. The window registers are short on both
  sides: ``lanes[1].window[3]`` has +0.190 ns on its input, from
  ``u_solver.tag_column[1][0]``, which drives the window muxes of all four
  lanes, and -0.305 ns on its output, so no clock offset of the register
  alone meets both. ``tag_column[1][0]`` itself has 3.73 ns on its input
  but only +0.302 ns of hold at ff into ``tag_column[2][0]``, under the
  0.4 ns step plus the 0.1 ns hold room that the passes ask. The timing
  rounds after the skew passes were undone (they cost more in total slack
  and limits than they won).
- 22 enables of ``u_scan.pk_start_desc`` from the report FIFO's write
  address, worst -0.085 ns.

Closing it needs the solver's lanes kept together in revision 2's band,
or a register stage on the window wires between lanes, which changes the
solver's schedule.

Revision 1 sets none of the new steps, and its final DEF is unchanged
(sha256 ``85bc6ece...``, as in r12 and r13).

5. Release run
==============

``make signoff`` ran on a clean checkout of commit ``e8e2c11`` with an
empty build folder (``make synth``, ``make -j2 layout`` and ``make
signoff``, 05:17 to 07:28, 2 hours 11 minutes). The layouts came out byte
for byte as in the working build (final DEFs ``85bc6ece...`` and
``ee22be7f...``). Excerpts of both sign-off runs (verdicts and the two
worst paths of every mode, corner and check) are in
``runs/r14_signoff_report.txt``, made by ``scripts/signoff_excerpt.tcl``.

- Revision 1, ``signoff run signoff/kittery_doa.toml --release``: SIGNOFF
  PASS, 30 checks pass (frozen, rebuilt, levels and faults have nothing to
  judge). Setup +0.041 ns, hold +0.111 ns, IR drop 0.684% on VDD and
  0.703% on VSS, power 213.6 mW; the record check passes against
  ``runs/signoff.csv``.
- Revision 2, ``signoff run signoff/kittery_doa_r2.toml --release``:
  SIGNOFF FAIL, 28 checks pass; slack fails on the setup miss above, which
  the release bars no longer take as pending, and clocks fails on clock
  slew at tt: 43 pins at up to 201.48 ps against 150 ps
  (``u_solver.lanes[3].u_lane.part_re[16]/CLK``). Hold +0.019 ns, slew
  and load limits pass, IR drop 0.714% on VDD and 0.737% on VSS, power
  218.8 mW, DRC deck, LVS, routing, antennas, equivalence and rtl pass.
- The project's own checks all pass: the layout and floorplan check of
  both revisions, the pin comparison (67 north pins 54.40 um south, 57
  unmoved), the scan shift through all eight chains (2,652 or 2,653 flops)
  and the four-state check on both final netlists, the outline check
  placed and final, the clock report, the views of both revisions with
  their check, and the equivalence checker on every netlist of both flows.

The clock slew miss comes from the useful skew of section 2: the worst
pins hang on the trunk net ahead of a leaf buffer (early launch) or on a
skew buffer of drive 4 with 8 to 10 registers. It stays on the pending
list with its cause (trials 13 to 15).

``make signoff`` ends with a failure, as it must while revision 2 misses.


A clean clone of commit ``168ed45`` ran ``.ci/run`` to its end (exit 0,
48 minutes at 7 threads a revision): ``make ci`` on a new build folder
under /var/cache, which the script removed at the end. Sign-off's routing
and slack checks passed on revision 1 and ended OPEN on revision 2 (the
pending setup row), and the equivalence checker proved every netlist of
both flows.

With the two revisions' routed checks and the placed reports run side by
side (commit ``28f0df2``), a clean clone's ``.ci/run`` passed again in 37
minutes.
