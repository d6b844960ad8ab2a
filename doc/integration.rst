=================================
Kittery-DOA integration notes
=================================

Kittery-DOA is delivered as a hard block in two outlines from one netlist.
Revision 1 fills the slot between the radar DSP (south) and the tracker
subsystem (north). Revision 2 cedes a full-length strip off the north edge
to the tracker's object-memory bank. Both carry the cell name
``kittery_doa``, so either can take the block's place in the chip.

Release 1.3 is a new layout of both revisions, made from a patched copy of
release 1.1's RTL; revision 1's layout is built and checked, and revision
2's is not closed (README, status). The copy adds the EXTRA status bit (section 9)
and the solver's wait for a pivot's write (design review, F1). Sign-off
judges the layouts with the configurations ``signoff/kittery_doa.toml`` and
``signoff/kittery_doa_r2.toml``, which take the copy's design file. The
figures in sections 2 to 7 come from the views of release 1.1's layouts at
commit ``d6cb410`` (``make views`` in the release run of run record r15,
section 5) unless a figure names another run.

1. Views
========

``make views`` writes the views of both revisions from their final routed
databases into ``build/REVISION/views/handoff/`` and then checks them
(section 1.3). ``make views-kittery_doa`` or ``make views-kittery_doa_r2``
builds one. The files are listed below, each named after its revision.

======================== ===================================================
File                     Contents
======================== ===================================================
REVISION.gds             Layout with the cells and SRAMs merged in. Pin
                         shapes stand on the pin datatype and are copied to
                         the drawn metal datatype.
REVISION.lef             Abstract: outline, signal pins with their layer
                         and shape, VDD and VSS pins along the met5 straps,
                         obstructions (section 3)
REVISION.v               Netlist without tap, decap and fill cells (the
                         antenna diodes stay)
REVISION_lvs.v           Netlist of every cell with its VDD and VSS
                         connections, for LVS
REVISION_CORNER.lib      Timing model of the block as one cell, functional
                         mode
REVISION_CORNER.spef     Parasitics extracted from the routed layout
REVISION_func.sdc        Functional mode constraints of this layout
REVISION_shift.sdc       Scan shift mode constraints of this layout
REVISION_pins.csv        Pin table: port, direction, edge, layer and the
                         centre of the pin shape (x, y in um)
======================== ===================================================

1.1 Corners
-----------

The timing models and parasitics are made at the corners below. The SRAMs
have a typical view only, which serves every corner.

=============== ======================= ================== ==================
Corner          Standard cells          SRAMs              RC rules
=============== ======================= ================== ==================
ss_100C_1v60    ss, 1.60 V, 100 C       tt, 1.80 V, 25 C   maximum
tt_025C_1v80    tt, 1.80 V, 25 C        tt, 1.80 V, 25 C   nominal
ff_n40C_1v95    ff, 1.95 V, -40 C       tt, 1.80 V, 25 C   minimum
=============== ======================= ================== ==================

1.2 Timing models
-----------------

Each corner's parasitics and timing model are written in a layout session
of their own, with that corner alone loaded. With several corners in one
session the fast model would take the slow clock-to-output delays and hide
hold misses at the chip. The models are written from the functional
constraints without the input driving cells, which would otherwise be
counted into every arc, those of the clock pins included.

Each model has a setup and a hold check on every input and a late and an
early clock-to-output arc on every output, all against the clock pin, so
the clock tree's delay is inside them. The clock pins carry the tree's
shortest and longest path to the registers (``min_clock_tree_path`` and
``max_clock_tree_path``). ``scan_en`` and ``test_mode`` are held at 0 in
functional mode and have no arcs. Each ``scan_out`` is an AND of its chain's
last flop with ``test_mode``, so the models give it as constant 0.

The arcs were compared with the timing of the routed database at the slow
and fast corners of revision 1 (inputs at 0 ns from the clock pin, outputs
at 10 fF). The checks equal the block's slack with its derates (5% on cells
and wires, 10% on the SRAMs) and without clock uncertainty, which the chip
adds. The clock-to-output arcs and the clock tree paths carry no derates,
so the chip's derates apply to them as to its own cells. The model writer
leaves out exceptions given with ``-through`` or ``-to`` (the crossing
bounds and the lockup latch paths), which can only make a model stricter
than the block. No timing model is written for the shift mode, which is
timed at the chip from the netlist, the parasitics and the shift
constraints.

The constraints are the sign-off modes, written out flat with the slow
corner and its parasitics loaded. Their port delays refer to the clock pin
of a register at the mean clock arrival, so they hold for this layout only.

1.3 Check
---------

``make views`` ends with ``scripts/check_views.tcl`` for each revision. It
takes the netlist's ports as the reference and fails unless the following
hold:

- The LVS netlist, the abstract, the final DEF, the GDS, the pin table and
  every timing model name the same signal pins with the same directions.
- Each signal pin has one shape, on the same layer and at the same place in
  the abstract, the DEF and the GDS (one label over a pin shape that is
  also drawn), and the pin table gives its edge, layer and centre.
- The abstract has the die's size, and VDD and VSS on met5 alone, as in the
  DEF, the LVS netlist, the GDS and the timing models.
- Every timing model has the arcs of section 1.2, each from the port's own
  clock, and every late clock-to-output delay exceeds the clock tree's
  shortest path.
- Each timing model has its corner's nominal voltage, and the clock tree
  paths and the late clock-to-output delays fall from ss_100C_1v60 to
  tt_025C_1v80 to ff_n40C_1v95.

The check was seen to fail on copies of revision 1's views with the reset
pin moved by 2.72 um in the abstract, with one pin moved by 0.46 um in the
GDS, with ``m_axis_tlast`` left out of the fast timing model, and with the
slow timing model in place of the fast one. With
four threads both revisions' views take about two minutes.

2. Outline and pins
===================

The outlines are given below (final DEFs of commit ``d6cb410``). The strip
that revision 2 cedes is twenty rows deep and holds 9.3% of revision 1's
free area, as the floorplan chapter (section 1.2) derives.

=========== ====================== ============== ===============================
Revision    Die (um)               Area (mm2)     North strip ceded
=========== ====================== ============== ===============================
1           4,819.88 x 1,204.96    5.808          none
2           4,819.88 x 1,150.56    5.546          54.40 um over the full width,
                                                  y 1,150.56 to 1,204.96 um of
                                                  revision 1's slot
=========== ====================== ============== ===============================

Every signal pin is a 0.30 x 1.00 um shape on met2 (south and north edges)
or a 1.00 x 0.30 um shape on met3 (west edge), at the die edge, in bus
order from west to east and from south to north. The pin table of each
revision lists every pin. The groups lie as follows (centres in um).

=========================== ====== ===== ================== ==================
Pins                        Edge   Layer Revision 1         Revision 2
=========================== ====== ===== ================== ==================
s_axis_tdata, tuser, tlast, South  met2  x 205.85 to        same
tvalid, tready (36)                      302.45, y 0.50
m_axis_tdata, tlast,        North  met2  x 3,550.51 to      same x,
tvalid, tready (67)                      3,732.67,          y 1,150.06
                                         y 1,204.46
clk, trk_clk, rst_n,        West   met3  x 0.50, y 441.66   same
scan_en, test_mode,                      to 496.74
scan_in, scan_out (21)
=========================== ====== ===== ================== ==================

``scripts/compare_pins.tcl`` compares revision 2's pins with revision 1's
on the final DEFs. On the layouts of commit ``d6cb410`` it ends as
follows::

  PASS pins of revision 2 against revision 1: 124 signal pins, 67 north pins moved 54.40 um south, 57 kept their place, supplies VDD,VSS, 0 faults

The south and west pins keep their coordinates exactly. The north pins keep
their x positions, shapes and order and lie exactly 54.40 um lower. No pin
is added, lost, or put on another edge, layer or direction. The script
fails on any other move, as it was seen to do on copies of revision 2's DEF
with one south pin moved by one site, with two north pins swapped and with
``m_axis_tlast`` removed.

3. Keep-outs
============

The abstract blocks nwell, pwell, li1 and met1 to met4 over the whole die.
On met5 it blocks only the supply straps (section 4), so the chip can route
met5 across the block between them. In the block's GDS, met5 holds the
straps and the vias under them and nothing else.

The chip must reach each pin group from outside the die on the pins' layer:
met2 south of the south group and north of the north group, met3 west of
the west group. In revision 2 the report pins face the ceded strip, so the
object-memory bank must leave routing room over x 3,550 to 3,733 um for the
67 report stream wires. The supply straps are fed at both ends, so the
chip's met5 must reach the west and east ends of every strap.

4. Power
========

The block's supply pins are its met5 straps, 3.20 um wide, which run the
full width of the die at a pitch of 27.20 um for each net, VDD 13.60 um
above VSS. The met4 straps, the met1 rails and the SRAM rings lie inside
the block and are joined to them. The straps are as follows.

=========== ================================== ==================================
Revision    VDD straps (centre y, um)          VSS straps (centre y, um)
=========== ================================== ==================================
1           43, 32.64 to 1,175.04              44, 19.04 to 1,188.64
2           41, 32.64 to 1,120.64              42, 19.04 to 1,134.24
=========== ================================== ==================================

Sign-off computes the static drop with ideal supplies 1 um inside both ends
of every strap, the points that the sign-off configuration lists, from the
power of the workload test at tt_025C_1v80. The SRAMs' power comes from
their views and the per-macro figures of the limits (5 mW for each 512x32
and 4 mW for each 256x32). The whole sign-off runs of run record r15 (section 5),
made on the same final DEFs, give the following.

=========== ============ ====================== ======================
Revision    Power        VDD drop               VSS drop
=========== ============ ====================== ======================
1           214.0 mW     12.4 mV (0.686%)       12.7 mV (0.705%)
2           219.7 mW     12.9 mV (0.718%)       13.3 mV (0.741%)
=========== ============ ====================== ======================

The limit is 3% per rail. The chip's own drop from its bumps to the strap
ends adds to the block's, so the chip's budget must share the limit between
the two levels. With the block's 0.74%, the chip's path to the strap ends
may take up to 2.26% if the chip's limit is also 3%. The SRAM power is an
estimate, so these drops are too.

5. Clocks
=========

``clk`` and ``trk_clk`` are asynchronous to each other, and the block
assumes nothing about their phase. The only crossings are inside the block.
The clock trees are deep, so the chip's tree must reach the block's clock
pins earlier than its own port registers by the block's insertion delay.
The timing models give the tree's paths from the clock pin to the
registers, at zero transition on the clock pin, without derates. The skew
is the longest less the shortest path. Both revisions' ``clk`` ranges are wider
than the tree's own because their routed ECO delays some registers' clocks
and takes others from ahead of their leaf buffers on purpose (run record
r14, section 2, and run record r15, sections 3 and 4).

============== ============= ================== ============== ================== ==============
Corner         Clock         Revision 1 (ns)    Skew, rev. 1   Revision 2 (ns)    Skew, rev. 2
============== ============= ================== ============== ================== ==============
ss_100C_1v60   clk           7.306 to 8.345     1.039          6.786 to 8.192     1.406
ss_100C_1v60   trk_clk       4.532 to 4.591     0.059          4.040 to 4.115     0.075
tt_025C_1v80   clk           3.988 to 4.552     0.564          3.701 to 4.474     0.773
tt_025C_1v80   trk_clk       2.472 to 2.507     0.035          2.223 to 2.260     0.037
ff_n40C_1v95   clk           2.630 to 2.974     0.344          2.433 to 2.909     0.476
ff_n40C_1v95   trk_clk       1.621 to 1.646     0.025          1.461 to 1.490     0.029
============== ============= ================== ============== ================== ==============

The worst port arcs of the models are as follows, against the clock pin.
Checks are read at zero transitions, and clock-to-output at zero clock
transition and a 10 fF load. A negative setup time lets the data arrive
after the clock edge at the pin.

============== ======== ========= ========= ============ ========= ========= ============
Corner         Clock    Setup,    Hold,     Clock to     Setup,    Hold,     Clock to
                        rev. 1    rev. 1    output,      rev. 2    rev. 2    output,
                                            rev. 1                           rev. 2
============== ======== ========= ========= ============ ========= ========= ============
ss_100C_1v60   clk      -3.479    6.124     9.000 to     -3.221    6.003     8.759 to
                                            10.896                           10.662
ss_100C_1v60   trk_clk  -1.892    3.635     5.543 to     -0.899    3.353     5.067 to
                                            6.250                            5.795
tt_025C_1v80   clk      -2.156    3.387     4.865 to     -1.958    3.289     4.711 to
                                            5.801                            5.636
tt_025C_1v80   trk_clk  -0.975    2.017     2.995 to     -0.546    1.873     2.750 to
                                            3.299                            3.092
ff_n40C_1v95   clk      -1.482    2.227     3.196 to     -1.304    2.154     3.076 to
                                            3.765                            3.668
ff_n40C_1v95   trk_clk  -0.766    1.330     1.953 to     -0.475    1.239     1.803 to
                                            2.148                            2.017
============== ======== ========= ========= ============ ========= ========= ============

All times are in ns. On ``clk`` the setup time is set by ``s_axis_tvalid``
and the clock-to-output by ``s_axis_tready``. On ``trk_clk`` both checks
are set by ``m_axis_tready``.

6. Port budgets
===============

The constraints give each port an external delay, counted from the mean
clock arrival at the block's registers, as follows. Every minimum delay is
0 ns. Inputs are driven by a sky130_fd_sc_hd__buf_2, every port sees a
10 fF load, and every net is held to a 0.5 ns transition.

=============================== ====== ======== =============== ==============
Ports                           Dir    Clock    Functional      Shift
=============================== ====== ======== =============== ==============
s_axis_tdata, tuser, tlast,     in     clk      3.8 ns          10.0 ns
tvalid
s_axis_tready                   out    clk      3.8 ns          10.0 ns
m_axis_tdata, tlast, tvalid     out    trk_clk  6.0 ns          10.0 ns
m_axis_tready                   in     trk_clk  6.0 ns          10.0 ns
rst_n                           in     clk      4.8 ns          4.8 ns
scan_in, scan_en, test_mode     in     clk      2.404 ns        10.0 ns
scan_out                        out    clk      2.404 ns        10.0 ns
=============================== ====== ======== =============== ==============

The test ports and, in the shift mode, the stream ports get a quarter of
the period of their clock (9.615 ns in functional mode, 40 ns in shift).
``scan_en`` is held at 0 in functional mode and is free in the shift mode,
where its paths to the scan flops' and clock gates' enables are timed at
both corners.
The chip meets these budgets when its port registers see the clock at the
block's mean arrival, which lies within the tree paths of section 5. The
timing models hold the same paths against the clock pin.

7. Reset and test
=================

``rst_n`` is low active. Its assertion acts at once in both clock domains,
and its release is synchronized inside the block, so it needs no relation
to either clock beyond its 4.8 ns budget. What each domain does in and
after reset, and when the first transfer is accepted, is given in the
interface specification, section 5. While the core domain is in reset
``s_axis_tready`` is 0, and while the tracker domain is in reset
``m_axis_tvalid`` is 0.

In functional operation ``scan_en`` and ``test_mode`` must be 0, as the
timing models assume. ``test_mode`` bypasses the reset synchronizers so that
the tester owns reset, and must change only while ``rst_n`` is low. To
shift, both clock pins are driven by the tester at 40 ns in phase, with
``scan_en`` and ``test_mode`` at 1 and ``rst_n`` held high. Eight chains run
from ``scan_in[i]`` to ``scan_out[i]``, 2,653 to 2,668 flops long in
revision 1's layout (scan shift test, run record r18), and start and end on ``clk`` flops, with a lockup latch
wherever a chain passes between the clocks. The ten SRAMs are not in the
chains. Their port 1 is tied inactive, and their port 0 is written and read
only by the block's logic.

8. What the views estimate
==========================

- The SRAMs have a typical view only. Sign-off and the views take it at
  every corner with 10% derates on the macros' own delays, and take the
  macros' power from the views and the configuration, so the block's
  internal timing at ss and ff, its power and its IR drop rest on estimates.
  No path from or to a port passes through an SRAM, so the port arcs of the
  timing models rest on the cell libraries alone.
- The abstract blocks met1 to met4 over the whole die, though the layout
  leaves tracks free there, and shows no detail inside the die beyond the
  pins and the met5 straps. Its antenna figures come from the routed
  layout.
- The timing models leave out the exceptions named in section 1.2 and the
  clock uncertainty, and are written for functional mode alone.
- The parasitics use the kit's RC rules for each corner, without the
  chip's wiring on met5, which adds coupling to the block's met4 wires.
- The constraints' port delays refer to a register of this layout.

9. Spare cells and the EXTRA status bit
=======================================

Both revisions hold spare cells in their base layers (floorplan chapter,
section 9), and every spare is free, with its inputs tied and its outputs
open. The spare flops stand in the scan chains, four of them on
``trk_clk`` by the report port. The EXTRA status bit (status bit 4 of the
report header) is in the RTL of the patched copy that the layouts
implement, and the copy's interface specification gives its meaning.
Release 1.2 made the same change in metal alone, in spares of its layouts
(commit ``fd62b47``, run record r16).
