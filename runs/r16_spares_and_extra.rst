=====================================================================
r16: spare cells in both revisions and the metal-only EXTRA change
=====================================================================

r16 starts from commit ``cae3f5e`` (release 1.1, both revisions signed
off). It adds spare clusters to both routed layouts as a stage of their
own, signs off the bases with spares, and then makes the EXTRA status
change (interface specification, header beat) in those spares as a
metal-only stage on each revision's final database. Layout runs were made
at 7 threads. "ECO reading" is the flow's own setup and hold at the slow
corner on the kit's maximum RC rules, which read worse than sign-off;
sign-off figures come from ``signoff run`` as each table says.

1. Spare stage trials
=====================

The stage (floorplan chapter, section 9) puts a cluster on each grid point
of the rows, legalizes its cells into the sites of decap and fill with
every other cell locked, and puts the spare flops into the scan chains
ahead of a free-running register, on that register's leaf clock net. Four
trials on revision 1 decided the host rules; each was judged by
``signoff run --only slack,electrical`` on its final DEF.

===== ============================================== ============== ====================================
Trial Host rule                                      ECO reading    Sign-off
===== ============================================== ============== ====================================
s1    nearest ungated register, any reach            -0.055 ns      slack passes; slew: 17 pins over
                                                     (from +0.023)
s2    leaf with 0.25 ns of launch room, 0.1 ns hold, +0.025 ns      slack passes; slew: 6 pins over
      reach 170 um
s3    also: no hold pad, no macro pin, 0.2 ns at the +0.024 ns      slack passes; slew: 5 pins over
      scan input, driver of drive 2, reach 120 um                   (one scan enable net)
s4    also: the nearest scan enable net whose edge   +0.024 ns      both pass, both revisions
      is within 0.3 ns                                              (released)
===== ============================================== ============== ====================================

- s1: a spare on the leaf ``clkbuf_leaf_347_clk``, which launches
  ``u_solver.lanes[1].result_mode[1]`` into the solver's row magnitude,
  made the leaf 60 ps later (0.367 to 0.427 ns) and that path missed by
  0.055 ns. The slew misses were the spares' scan hops on long functional
  nets (``spare_18_sdfrtp_1_0/SCD`` 0.630 ns, with ``u_st_2``'s data input
  on the same net at 0.656 ns) and a hop from a hold pad (0.559 ns).
- s2 and s3: a drive-1 register took its net from 0.25 to 0.63 ns
  (``spare_36``); a scan enable net chosen for the fastest edge among the
  neighbours within 120 um reached 0.545 ns with the spare's pin. In
  revision 2 the same rule left 14 scan enable pins up to 0.734 ns.
- s4 leaves 20 clusters of revision 1 and 22 of revision 2 without spare
  flops: those over the solver and the scan lanes, where almost every
  register is behind a clock gate.

Before the host rules were settled, ``signoff run --only
structure,equiv,crossings`` on revision 1 with the s1 spares decided the
scheme: structure, equiv and crossings pass with the base configuration as
it stands (the spares' tied inputs, open outputs and extra scan flops need
no ``[[allow]]`` or ``[[inserted]]`` entry), so none was added.

The released stage gives the following figures (ECO reading).

=========== ======================== ========================
Revision    Before the spares        With the spares
=========== ======================== ========================
1           setup +0.023, hold 0.074 setup +0.024, hold 0.074
2           setup -0.005, hold 0.024 setup -0.006, hold 0.024
=========== ======================== ========================

The longest scan hop to a host is 125 um in revision 1 and 118 um in
revision 2. The scan shift test passes through every chain in both
(chains of 2,654 to 2,666 and 2,652 to 2,665 flops; chain 7 carries 92
``trk_clk`` flops, four of them spares, between its lockup latches).

2. Change stage trials
======================

The change stage (``flow/lib/stage_change.tcl``, the change in
``flow/kittery_doa/extra_status.tcl``) opens the base's final database,
takes for each gate of the cell map the unused spare of its kind nearest
the pins that it joins, rewires the pins, and routes only the nets whose
pins changed. Trials on revision 1 (revision 2 where named):

===== =============================================== ======================
Trial Change                                          ECO reading, setup
===== =============================================== ======================
c1    taps on the registers' own outputs              -0.299 ns
c2    taps where the buffer trees have room           -0.114 ns; rev. 2 -0.360
c3    header select meets two nand2 (was four gates)  -0.434 ns
c4    taps on the strongest driver of a critical tree +0.024 ns; rev. 2 -1.148
c5    the tap search passes clkbuf and bufbuf cells   +0.023 ns; rev. 2 -0.008
===== =============================================== ======================

- c1: ``u_peak.u_search.candidate_set``, a drive-1 register, took the
  change's six select inputs 200 to 400 um away, and its own path into the
  candidate slots slowed by 0.8 ns.
- c2 and c3: the header select arrives about 14 ns after the edge at the
  slow corner; with four gates and two 200 um hops behind it, the path
  into ``u_peak.rf_wr_data[4]`` missed. In c3 the status taps landed on the
  and4 cells' own outputs, whose delay rose from 0.75 to 1.37 ns.
- c4 and c5: in revision 2 the status bit's tree passes a clkbuf_8 that
  the tap search did not follow, so the tap fell on the and4 output again.

The released stage leaves the setup at the base's reading (table below).
Sign-off (revision 1, ``--only ... slack ...`` with ``--record``) reads
+1.025 ns on the flags' inputs, +1.844 ns on ``u_peak.rf_wr_data[4]`` and
+1.117 ns of recovery on the flags' reset.

=========== ======================== ========================
Revision    Base with spares         With the change
=========== ======================== ========================
1           setup +0.024, hold 0.074 setup +0.023, hold 0.074
2           setup -0.006, hold 0.024 setup -0.008, hold 0.024
=========== ======================== ========================

The change takes 27 spare cells in five clusters by the peak unit (six in
revision 2) and moves pins on 56 nets. Sign-off's frozen check finds no cell added,
removed, resized or moved, and base layers, ports, pins, pin order,
outline and clock tree unchanged. It counts 89 nets rerouted in revision 1
and 169 in revision 2: the detailed router moved wires of 33 and 113
neighbouring nets (clock nets among them) to clear its spacing rules after
the new routes (204 violations after its first pass in revision 2). The
ECO configurations bound the count at 200; routing the change with every
other wire held was not tried.

3. Equivalence
==============

Sign-off's equiv and rtl checks pass on the layouts with spares and with
the change. The project's equivalence checker pairs registers one to one,
so the spare flops, which have no partner, first left the final netlist
of revision 1 with spares inconclusive against the placed one ("a
register's pin rests on a register that has no partner"); modes with free
registers found no relation within their budget (20 minutes). The
checker's copy now leaves out the unused spare cells and joins their scan
hops again, and the final netlists are proved equal to the placed ones.
For the change, each layout's copy (without lockup latches, each used
spare flop named after the register that it implements) is proved equal
to the patched synthesized netlist register by register, and that netlist
to the patched RTL.

4. Sign-off
===========

The bases with spares were signed off by ``make signoff-base`` in a clone
of commit ``bcd588b``. Its build folder came from the same clone at
``786e91e``, whose layout scripts are the same (the commit between them
changes only the equivalence jobs in ``tools/``), so the layouts were not
built again; the sign-off part took 1 hour 53 minutes, 55 minutes for each
whole run. Both runs end SIGNOFF PASS (30 checks passed; frozen, rebuilt,
levels and faults not applicable), and every project check passes: layout
and pin comparison, scan shift and four-state on both final netlists,
outline, clock report, both revisions' views, and the equivalence of every
netlist, the spare stage's included.

=========================== ================== ================== ================== ==================
Figure                      Rev. 1, release    Rev. 1 with        Rev. 2, release    Rev. 2 with
                            1.1 (r15)          spares             1.1 (r15)          spares
=========================== ================== ================== ================== ==================
Setup, worst (ns)           +0.109             +0.108             +0.055             +0.054
Hold, worst (ns)            +0.078             +0.078             +0.027             +0.026
Power, workload (mW)        214.0              214.4              219.7              220.0
Static IR drop, worst rail  0.705%             0.707%             0.741%             0.743%
Cells placed, final         131,063            131,759            132,676            133,318
Clock slew at tt (ps)       under 150          130                under 150          144
=========================== ================== ================== ================== ==================

The worst paths stay where release 1.1 had them: in revision 1 setup
``u_solver.lanes[1].u_lane.window[19]`` to ``u_plus_v_q[11]`` (+0.108 ns)
and hold at ff inside lane 3's k2 registers (+0.078 ns); in revision 2
setup ``u_scan.bank_delay[25]`` to lane 0's ``power_i_two[5]`` (+0.054
ns), as in release 1.1. The excerpt
beside this record (``r16_signoff_report.txt``) gives both runs' verdicts
and worst paths.

The layouts with the change were run by ``make signoff`` in a clean clone
of commit ``f8aeea5`` (bases, changes and the patched copy built from
scratch in 16 minutes). Revision 1's whole run ends SIGNOFF FAIL on one
check, electrical; the 31 others pass, frozen, goals and faults among
them:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 393 s
         fail slew/func/ss_100C_1v60: 50 pins over; worst spare_07_mux2_1_0/A1
              1.523 ns (at most 0.5), spare_06_nor2_1_0/Y 1.523 ns
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst
              spare_06_nor2_1_0/Y 52.47 fF (at most 50.36)
   PASS  frozen        8 of 8 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults        3 of 3 items passed
   figures: ... setup_slack_ns=0.10759 hold_slack_ns=0.078346 ...
            cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=89

The run of revision 2 was stopped, since its change has the same form;
``signoff run --only slack,electrical`` on it gives the figures in the
table below. The change stage repaired nothing and checked setup alone:
its own report of the limits (the last lines of its log) showed the same
pins over. The cause is the map, not the router. A drive-1 nor2 or mux2
reaches 0.5 ns at the slow corner at about 17 fF, some 50 um of wire, not
the 60 fF (250 um) that the floorplan chapter's pitch assumed, and the map
puts nets between clusters 100 to 220 um apart on such gates, and taps
weak registers (``candidate_first``, the capacity bits) from several
clusters.

A second map, tried on both revisions at the change stage alone and not
committed, keeps each set's compare, update and flag in one cluster with
spare flops (the third xor from an inverter and a mux2, the nor from an
a21oi), sends each flag to the header logic through its cluster's buf_4,
and puts the header logic in the cluster nearest the data register. It
left 20 pins over in revision 1 (the flags' own outputs at up to 0.60 ns,
``candidate_first`` at 0.69 ns) and about 20 in revision 2 (a capacity
tap at 0.94 ns, the old data input's a22o at 0.68 ns, the peak reset net
at 0.52 ns), by the stage's own extraction. Closing them needs buf_4
copies of the weak taps near their registers, which the clusters by the
peak unit cannot supply (one buf_4 each). The metal-only change is
therefore not signed off; the items stand in the pending list.

=========================== ================== ================== ================== ==================
Figure                      Rev. 1 with        Rev. 1 with the    Rev. 2 with        Rev. 2 with the
                            spares             change             spares             change
=========================== ================== ================== ================== ==================
Verdict                     SIGNOFF PASS       SIGNOFF FAIL,      SIGNOFF PASS       electrical fails
                                               electrical                            (--only run)
Setup, worst (ns)           +0.108             +0.108             +0.054             +0.055
Hold, worst (ns)            +0.078             +0.078             +0.026             +0.026
Slew, pins over 0.5 ns, ss  0                  50                 0                  49
Power, workload (mW)        214.4              214.4              220.0              220.0 (record run)
Cells added, moved          n/a                0, 0               n/a                0, 0 (frozen)     
Nets rerouted               n/a                89                 n/a                169 (frozen)      
=========================== ================== ================== ================== ==================

The project checks, first run in the working tree on those layouts, found
the change's netlist cut two scan chains: the flag
nets had been renamed without the database's escaped brackets, and the
netlist writers read them as bus bits, so the scan shift test of revision
1's change traced chains 5 and 7 as 919 and 1,770 flops. Commit
``468677b`` escapes them. On the layouts with that fix (working tree at
``e9b1c21``), ``make check-eco netlist-checks-eco clock-eco views
equivalence-eco eco-function frozen-checks`` passed in 17 minutes: layout
checks of both, pins of both against revision 1's base (revision 2: 67
north pins 54.40 um south, 57 in place), scan shift through all eight
chains of both, four-state after reset on both netlists, the clock
reports (revision 1's tree 7.699 to 8.152 ns at ss, as in the base), the
views of both and their check, the equivalence of both netlists with the
patched synthesized netlist and of that with the patched RTL, the patched
copy's twelve bench runs, and the frozen check of both. The whole
sign-off of the layouts with the fix was not run.

5. The map as built
===================

The first map failed on slew alone, so the change was mapped again on the
same bases (their scripts stay as at ``bcd588b``). Each trial below is the
change stage alone (about 30 s a revision at 7 threads), judged by its own
report of the limits at the slow corner on the kit's maximum RC rules.
Sign-off's electrical check, run on the first layouts of trial d, read
revision 2's worst pin at 0.519 ns where the stage read 0.55 ns, and none
of revision 1's pins that the stage read at 0.50 ns over the limit. Pins
over 0.5 ns, by the stage, and the worst:

===== ====================================================== ========== ==========
Trial Map                                                    Rev. 1     Rev. 2
===== ====================================================== ========== ==========
a     four clusters chosen one by one by distance: one for   9 (first   30 (a
      each set (compare, flag, update), status, data; only   angle,     clkbuf_1
      base nets and buf_4 outputs cross clusters             0.70 ns)   tap, 0.92)
b     taps chosen by reach (distance from the net's nearest  9 (0.66)   15 (0.55)
      pin over drive strength), the old data input's a22o
      rebuilt from its inputs where it cannot reach
c     five clusters: both flags in one, each compare sends   9 (0.54)   15 (0.55)
      its result by buf_4; the candidate's capacity taken
      from the three nets that synthesis kept
d     the driver's slew room in the reach; the five          9 (0.54)   7 (0.53)
      clusters chosen together, the worst share first
e     taps at 0.7 of their reach or more enter through one   0          0
      relay at the cluster's nearest edge
===== ====================================================== ========== ==========

Trials b to d ran with the reach constant shadowed by the clock pass's
``tap_reach`` of 120 um (``flow/kittery_doa/eco.tcl``, read after the
change library), so they chose with shares 1.7 times too small; the
constant was renamed for d's last run (revision 1 then swapped its data and status clusters). An
xor2 as the relay of ``candidate_first`` drove its two gates at 0.58 ns;
the a21oi, inverting, with an inverter back for set 0, holds it under the
limit.

The map as built takes 41 spare cells in revision 1 (flags in spare_03,
compares in spare_07 and spare_06, data in spare_01, status in spare_02)
and 39 in revision 2 (spare_03; spare_06 and spare_07; spare_02;
spare_01), and moves pins on 71 and 69 nets. In both the old data input is
rebuilt from its a22o's inputs; revision 1 takes three relays
(``candidate_first``, the quotient bit and the hold select of the old
input), revision 2 one (the quotient bit). The worst tap stands at 1.03
and 1.08 of the model's reach, on count registers that the stage then
reads under the limit; the model is a guide for the choice, the stage's
and sign-off's extraction the judge.

On the working tree that became commit ``ba1a517``:

=========================== ================== ==================
Check                       Revision 1         Revision 2
=========================== ================== ==================
signoff --only slack,       PASS, 0 pins over  PASS, 0 pins over
electrical                  (worst: SRAM       (SRAM address pin)
                            address pin 0.388
                            ns)
Setup, hold (sign-off, ns)  +0.108, +0.078     +0.054, +0.026
signoff --only frozen       PASS, 93 nets      PASS, 154 nets
                            rerouted           rerouted
Equivalence with the        EQUIVALENT         EQUIVALENT
patched netlist (eqcheck)
Scan shift, eight chains    PASS (2,654 to     PASS (2,652 to
                            2,666 flops)       2,665 flops)
Four-state after reset      PASS               PASS
=========================== ================== ==================

Layout checks and pin comparison (``make check-eco``) and the clock
reports (``make clock-eco``) passed in the same run.

``make signoff`` on a clean clone of commit ``ba1a517`` rebuilt bases,
changes and the patched copy (about 25 minutes of layout; the bases' final
DEFs are byte for byte those of ``bcd588b``'s run, the changes' those of
the working tree above) and ran both whole sign-offs with the release
bars, then every project check on the layouts with the change: 8,777 s in
all, exit 0. Both runs end SIGNOFF PASS, 32 checks passed (rebuilt and
levels not applicable); the excerpt beside this record gives the verdicts
and worst paths.

=========================== ================== ==================
Figure (whole run)          Rev. 1 with the    Rev. 2 with the
                            change             change
=========================== ================== ==================
Verdict                     SIGNOFF PASS       SIGNOFF PASS
Setup, worst (ns)           +0.108             +0.054
Hold, worst (ns)            +0.078             +0.026
Slew, pins over 0.5 ns      0 (worst 0.388 ns, 0 (worst 0.364 ns,
                            an SRAM address)   an SRAM address)
Clock slew at tt (ps)       130                144
Static IR drop, worst rail  0.707%             0.743%
Power, workload (mW)        214.4              220.0
Cells added, removed, moved 0, 0, 0            0, 0, 0
Nets rerouted (bound)       93 (120)           154 (200)
Faults failing the bench    3 of 3             3 of 3
Record (within 2%)          21 of 21           20 of 20
=========================== ================== ==================

The worst paths are those of the bases: revision 1's setup
``u_solver.lanes[1].u_lane.window[19]`` to ``u_plus_v_q[11]``, revision
2's ``u_scan.bank_delay[25]`` to lane 0's ``power_i_two[5]``. The project
checks in the same make run passed: layout checks and pins of both against
revision 1's base, scan shift through all eight chains and four-state on
both netlists, the clock reports, the views of both and their check, the
equivalence of the patched synthesized netlist with the patched RTL and of
both change netlists with it, and the patched copy's twelve bench runs and
model tests. The whole runs' record check compared against the change's
rows from the first map's layouts (all within 2%); after them,
``signoff run --only bench,size,placement,routing,power,slack,exceptions,
constrained,frozen,goals --record`` on the same layouts renewed both
configurations' rows in runs/signoff.csv (wire length and revision 2's
setup slack moved, by under 2%).
