=============================
Kittery-DOA floorplan
=============================

Kittery-DOA is a 4:1 block with its ten SRAMs in two rows along the long
edges and the logic in the band between them and in a bay at the north-east
corner. Revision 2 is the same netlist in an outline less a full-length strip
off the north edge. The floorplan is built by ``flow/lib/stage_floorplan.tcl``
from the settings in ``flow/kittery_doa/setup.tcl`` and the macro and pin plan
in ``flow/kittery_doa/floorplan.tcl``; revision 2 changes only what
``flow/kittery_doa_r2/`` overrides. The figures below are those of the
netlist synthesized with one scan lane (88,040 cells).

1. Outline
==========

The outline is fixed in the settings (``die_width``, ``die_height`` and
``north_strip``), so a change of netlist does not move it. Revision 1 is
4819.88 x 1204.96 um. Revision 2 is 4819.88 x 1150.56 um, revision 1's
height less a north strip of 54.40 um. The floorplan stage takes the die from
these figures. The derivation below gave them, and the outline check of
section 1.4 repeats it for the present netlist.

1.1 Derivation
--------------

Utilization is the standard-cell area (cells, buffers, clock tree and taps;
no fill or decap) over the free area, which is the core less the macros and
every area kept out of placement around them (halos, channels and edge
strips). The die is sized before placement, so the placed cell area is
estimated from the synthesized netlist:

  A_placed = (A_synth + A_scan) x (1 + g)

A_scan is the area that the scan swap adds, counted flop by flop from the
scan twins. The growth g covers port buffers, design and timing repair, the
clock tree and hold buffers. The first placement of the full netlist grew by
22.5% over A_synth + A_scan, so g is 0.25, which leaves about 2.5 points for
the tree and hold repair. A_taps counts one tap cell (1.25 um2) for every
28 um of row, the pattern of taps every 14 um in alternate rows.

The height H is found by bisection so that (A_placed + A_taps) / A_free
equals 0.52, with the width W = 4H and A_free(W, H) computed from the macro
plan at that size. H is then rounded up to whole rows (2.72 um) and W to whole sites
(0.46 um). The core is inset by 12 sites (5.52 um) on the west and east and by
two rows (5.44 um) on the south and north.

The sizing gives the following figures.

====================================== ================ ================
Quantity                               Revision 1       Revision 2
====================================== ================ ================
Synthesized cells (A_synth)            994,008 um2      same netlist
Scan growth (A_scan)                   131,389 um2      same netlist
Estimated placed cells (A_placed)      1,406,746 um2    same netlist
Die                                    4808.84 x        4808.84 x
                                       1202.24 um       1147.84 um
Aspect                                 3.9999           4.1895
Macros (ten SRAMs)                     2,657,733 um2    2,657,733 um2
Free area (placement rows)             2,780,788 um2    2,519,788 um2
Taps                                   46,961 um2       42,620 um2
Utilization, estimated                 52.3%            57.5%
Utilization, measured after placement  51.8%            55.7%
====================================== ================ ================

The estimate lies above 52% because the rows, cut to whole sites around the
keep-outs, cover a little less than the continuous free area of the sizing.
The measured figure comes before the clock tree and hold repair, which add
the rest of g.

1.2 Revision 2
--------------

Revision 2 cedes a strip of depth d off the north edge. d is 9% of revision
1's free area over the die width, rounded up to whole rows:
0.09 x 2,780,788 um2 / 4808.84 um = 52.0 um, which is 20 rows, 54.40 um.
Utilization rises from 52.3% to 57.5% by the estimate.

1.3 Fallbacks
-------------

The south row holds six 512x32 banks (683.1 um each) with five channels,
an end strip of 10 um at the east edge and an input gap of at least 80 um at
the south-west corner for the input stream pins. With 40 um channels this
needs a die 4388.6 um wide, and with 30 um channels 4338.6 um. The script
takes the first channel width that fits; below 4338.6 um it stops and names
the next step of the plan (input pins into the first channel, then
``u_st_5`` to the east end of the north row), which is not scripted. The
fixed die is 4819.88 um wide, so the channels are 40 um and ``u_st_0``
stands 511.3 um from the west edge.

1.4 Outline check
-----------------

``scripts/check_outline.tcl`` reads a stage database of a revision and the
synthesized netlist. It reports the die and core, the free area of the fixed
outline, the cell area and utilization there, and the die that the
derivation of sections 1.1 and 1.2 gives for the netlist. It fails when the
database's die is not the one in the settings or when a figure cannot be
computed. The die area and aspect are only reported, because the sign-off
limits hold them. ``make outline`` runs the check after detailed placement
and on the final database of both revisions. Utilization here is over the
continuous free area. The rows, cut to whole sites, cover a little less, so
the layout check's figure over the rows is a little higher (49.5% against
49.3% in revision 1 after detailed placement).

The present netlist (87,292 cells) and databases give the following figures.

====================================== ================ ================
Quantity                               Revision 1       Revision 2
====================================== ================ ================
Synthesized cells (A_synth)            995,199 um2      same netlist
Scan growth (A_scan)                   132,752 um2      same netlist
Estimated placed cells (A_placed)      1,409,940 um2    same netlist
Die, fixed and derived                 4819.88 x        4819.88 x
                                       1204.96 um       1150.56 um
Free area                              2,831,748 um2    2,570,147 um2
North strip                            none             54.40 um, 9.3% of
                                                        revision 1's free
                                                        area
Utilization, estimated                 51.4%            56.5%
Utilization after detailed placement   49.3%            55.2%
Utilization of the final database      53.9%            60.7%
Growth over A_synth + A_scan, placed   19.6%            21.9%
Growth over A_synth + A_scan, final    31.2%            34.6%
====================================== ================ ================

The derivation gives the fixed die for the present netlist. The final
databases have grown by more than g, so revision 1 ends at 53.9% against the
52% that the derivation aims at.

2. Macro rows
=============

Port 0 of every SRAM (data and address on the macro's bottom edge, address,
controls and clock on its west edge) faces the band. The south row is
mirrored (MX) and packed against the east end, west to east ``u_st_0`` to
``u_st_5``. The north row is unmirrored (R0) and starts at the west end,
west to east ``u_sq_0``, ``u_sq_1``, ``u_cov_re``, ``u_cov_im``.

Each row stands inside its die edge by a routing-only strip, which reaches
the port-1 tie-offs on the macros' outer edges. The strip is at least 10 um,
and the macro's top edge is then set 0.8 um above a multiple of 6.9 um, the
global router's cell size, where SRAM pins on sky130 have routed clean. This
gives a south strip of 12.06 um (top edges at 62 x 6.9 + 0.8 = 428.60 um)
and a north strip of 14.64 um (top edges at 172 x 6.9 + 0.8 = 1187.60 um in
revision 1). Revision 2 moves the north row south by d unchanged, so its tops
lie at 1133.20 um, off that grid.

The macros are placed as follows.

========== ================================== ====== ========= ============= =============
Instance   Macro                              Orient x (um)    y rev. 1 (um) y rev. 2 (um)
========== ================================== ====== ========= ============= =============
u_st_0     sky130_sram_2kbyte_1rw1r_32x512_8  MX     500.24    12.06         12.06
u_st_1     sky130_sram_2kbyte_1rw1r_32x512_8  MX     1223.34   12.06         12.06
u_st_2     sky130_sram_2kbyte_1rw1r_32x512_8  MX     1946.44   12.06         12.06
u_st_3     sky130_sram_2kbyte_1rw1r_32x512_8  MX     2669.54   12.06         12.06
u_st_4     sky130_sram_2kbyte_1rw1r_32x512_8  MX     3392.64   12.06         12.06
u_st_5     sky130_sram_2kbyte_1rw1r_32x512_8  MX     4115.74   12.06         12.06
u_sq_0     sky130_sram_2kbyte_1rw1r_32x512_8  R0     10.00     771.06        716.66
u_sq_1     sky130_sram_2kbyte_1rw1r_32x512_8  R0     733.10    771.06        716.66
u_cov_re   sky130_sram_1kbyte_1rw1r_32x256_8  R0     1456.20   790.10        735.70
u_cov_im   sky130_sram_1kbyte_1rw1r_32x256_8  R0     1975.98   790.10        735.70
========== ================================== ====== ========= ============= =============

Every macro has a keep-out that holds the macro, its edge strip to the die
edge, a 10 um halo on the band face and half of each 40 um channel; the outer
ends of the rows keep a 10 um strip and the inner ends (``u_st_0`` west,
``u_cov_im`` east) a 10 um halo. The keep-outs are hard placement blockages,
and the placement rows under them are removed, so no cell and no tap lands
there and the free area is exactly the area of the rows.

3. Regions
==========

The macro rows divide the die into the following regions.

=========== ============================================ ==========================
Region      Extent (revision 1)                          Contents
=========== ============================================ ==========================
Band        y 438.6 to 761.1 um, full width              Accumulator, solver, bank
                                                         capture, scan crossbar
Bay         x 2465.8 um to the east edge, y 761.1 um     Basis store, lanes, peak
            to the north edge                            unit, report port
Input gap   x 0 to 490.2 um, y up to 438.6 um            Parser, queue
Pockets     Under the 256x32 macros, 19 um high          Accumulator overflow
=========== ============================================ ==========================

The band is 322.5 um high in revision 1 and 268.1 um in revision 2. The bay
keeps its height in revision 2, since the north row and the north edge move
together.

Four regions guide global placement. The peak unit and the report port
are held to a box 900 um wide and 330 um deep at the bay's north edge,
centred under the report pins; left free, the placer drew them west to the
clock and reset pins, 3.5 mm from the lanes that feed them. The parser is
held to the input gap, 300 um deep, by the input pins; left free, its state
logic was drawn along the steering banks that it writes and spread over
3.7 mm. The core reset synchronizer is held to a 40 um box beside the reset
pin, since rst_n has half a period to reach it. The reset release register
and the steering write slice are held to a 40 um box midway along the band,
so that the release and the parser's steering writes cross the die in two
hops of about 2.4 mm each. The tracker reset synchronizer is left to the
placer, which keeps it within the crossing bound; its release has a whole
tracker period to reach the report port. Other cells may share the boxes.

The regions are dissolved after global placement. The repairs put each new
buffer into its driver's group, and legalization then drew it back into the
box, far from the wire that it was to drive.

4. Pins
=======

Pins stand on routing tracks, one every 2.76 um, in bus order, as follows.

=================================== ====== ===== ===========================================
Pins                                Edge   Layer Place
=================================== ====== ===== ===========================================
s_axis_tdata, tuser, tlast, tvalid, South  met2  Centred in the input gap west of ``u_st_0``
tready (36)
m_axis_tdata, tlast, tvalid,        North  met2  Centred over the bay, under which the report
tready (67)                                      port sits
clk, trk_clk, rst_n, scan_en,       West   met3  From the band's south side upwards, below
test_mode, scan_in, scan_out (21)                half the height of either revision
=================================== ====== ===== ===========================================

Revision 2 places the same pins from revision 1's plan: south and west pins
keep their coordinates, and north pins keep x and order and move south by d.
``scripts/compare_pins.tcl`` compares both layouts and fails on any other
move.

5. Power grid
=============

The grid has met1 rails under the rows, met4 straps upright and met5 straps
across the whole die. Signals use met1 to met4 only, so met5 carries nothing
but the grid. The straps are as follows.

======= =========== ========= ========= =========== ===============================
Layer   Direction   Width     Pitch     Offset      Joined to
======= =========== ========= ========= =========== ===============================
met1    Horizontal  0.48 um   2.72 um   Rows        met4, at every crossing
met4    Vertical    1.60 um   27.14 um  13.57 um    met1 and met5
met5    Horizontal  3.20 um   27.20 um  13.60 um    met4 and the SRAM rings
======= =========== ========= ========= =========== ===============================

Each strap pitch holds one VDD and one VSS strap. The met4 straps stop at
the macro keep-outs; the met5 straps cross the macros and join each SRAM's
met4 supply rings (``vccd1``, ``vssd1``) by via4 wherever they cross them.
The met5 straps are the block's supply pins (43 VDD and 44 VSS in revision
1, 41 and 42 in revision 2). They are fed at their west and east ends, as the
slot between the radar DSP and the tracker allows; the sign-off
configuration lists those feed points, which ``scripts/power_sources.tcl``
writes from the floorplan. The first whole sign-off run of revision 1 gave a
static drop of 10.9 mV on VDD and 11.0 mV on VSS (0.61% of 1.8 V), against
3% per rail. That is an estimate, because the SRAMs' power is only what
their views and the configuration's per-macro figures give.

6. Clocking and scan
====================

Both clock pins stand on the west edge. The trees are built by the clock
stage (``flow/kittery_doa/clock.tcl``) from clkbuf_8 and clkbuf_16 cells,
with a clkbuf_16 at the root and tree buffers up to 1 mm apart, and the
skew held under 0.15 ns, because registers on port paths must lie within 2%
of the period of the mean arrival (0.19 ns on clk). The SRAM clock pins are
sinks of the register tree. Port delays count from the mean clock arrival,
so the constraints are read again once the tree is built, before setup and
hold repair.

Several unit clock gates drive registers along most of the die: the
solver's gate drives 8,099 flops over 3.6 mm, and the basis input, parser
and scan pipeline gates span 3.4 mm to 3.9 mm. The tree builder copies such
a gate next to each group of its sinks (138 copies of the 148 gates) and
balances the gated branches against the free ones. The trees measure as
follows in revision 1 (``scripts/clock_report.tcl`` after the clock stage;
late arrivals at the slow corner, early ones at the fast corner, with the
derates).

======== ========= ================= ======== ============= ============= ================
Clock    Corner    Insertion         Skew     Port          SRAM clock    Slew at
                                              registers     pins          registers
======== ========= ================= ======== ============= ============= ================
clk      ss        6.65 to 7.22 ns   0.58 ns  -0.03 ns      -0.12 ns      0.20 ns
clk      ff        2.34 to 2.58 ns   0.25 ns  -0.03 ns      -0.09 ns      0.11 ns
trk_clk  ss        3.60 to 3.83 ns   0.22 ns  -0.14 ns      none          0.19 ns
trk_clk  ff        1.32 to 1.42 ns   0.10 ns  -0.06 ns      none          0.09 ns
======== ========= ================= ======== ============= ============= ================

The port register and SRAM columns give the largest offset from the mean
arrival of the clock. The insertion delay is about three times what the die
needs. A clkbuf stage costs 0.3 to 0.55 ns at the slow corner, the trunks
cross up to 4.8 mm from the west edge, and the gated branches reach 3.5 ns
below their gates, so the free branches are padded with chains of six to
eleven buffers to match them. Copying the gates into tiles of 0.6 mm or 1.2
mm, buffers 1.5 mm apart, smaller leaf clusters, a sharper slew target and
wider wires on the trunks all gave 6.1 to 7.5 ns. The deep tree costs
setup through the 5% derate on the branches that launch and capture paths
do not share (0.16 ns on the worst path).

Trees designed from the floorplan were tried in run r13: a trunk of
buffers along the band with a tap, a buffer for the free registers and a
copy of each unit gate in every column, and the unit gates split by
column in the builder's own tree. They measured 4.9 to 7.4 ns at the clock
stage, but the global route's estimate runs the band's clock nets 35 to
40% slower and unevenly (up to 2 ns of skew in revision 2), and no variant
beat the builder's tree at global route in both revisions. The builder's
tree stays; on the global route it reads 8.5 to 9.9 ns with about 1 ns of
skew, which the repairs at global route and after routing meet path by
path.
After routing, the ECO of both revisions gives registers that still miss
setup a later clock (one or two clock buffers ahead of their clock pins)
or an earlier one (the net ahead of their leaf buffer) where their other
paths have room, and a last pass buffers clock pins over the slew aim and
gives the capture registers left a further buffer; this offset is on
purpose and widens the tree's range at the final layout (run record r15).

Every flop becomes its scan twin after the floorplan, with SCE on
``scan_en``. After global placement the flops are stitched into eight
chains. All scan ports stand on the west edge, so each chain loops: the
flops of every 60 um column are shared out among the chains by height, and
each chain runs east through the upper half of its share of each column
and back west through the lower half. Every chain then starts and ends
within 240 um of the west edge; chains cut from one serpentine across the
die ended up to 4.2 mm from their scan_out pins, and those wires broke the
slew limit (run record r12). The 88 trk_clk flops form one run inside the
chain at their height, with a lockup latch (dlxtn_1, open while the
launching clock is low) at each change of clock, so every chain starts and
ends on a clk flop. No chain ends on a synchronizer's first stage. The
chains are 2,652 or 2,653 flops long before the spare flops join them
(r12; section 9.3).

7. Track budget
===============

Nets that run east-west must cross the band, since the macros block met1 to
met4 and met5 carries the grid alone. ``scripts/track_budget.tcl`` counts,
at a cut through the middle of each steering bank, the nets whose pins lie
on both sides, and compares them with the band's met3 tracks (0.68 um
pitch). met1 (0.34 um pitch) adds capacity that the cells partly use.

The placed design gives the following counts.

========= ========== ================ ================ ================ ================
Cut       x (um)     Nets, rev. 1     Share of 474     Nets, rev. 2     Share of 394
                                      met3 tracks                       met3 tracks
========= ========== ================ ================ ================ ================
u_st_0    841.8      803              169%             678              172%
u_st_1    1564.9     904              191%             914              232%
u_st_2    2288.0     864              182%             790              201%
u_st_3    3011.1     1332             281%             1196             304%
u_st_4    3734.2     891              188%             869              221%
u_st_5    4457.3     559              118%             661              168%
========= ========== ================ ================ ================ ================

The plan's budget counted only the buses along the band (about 170 tracks).
The counts above also hold the nets of the units that lie across a cut:
the solver (47,000 cells, against 18,000 planned) spreads along the band
from about 0.9 mm to 3.4 mm, and the cut at ``u_st_3`` passes through it and
the scan crossbar. Global routing finds room on met1 to met4 together, with
no gcell edge short of tracks, but the band under the north row is where the
global router's margins are used up (section 8 and the run records).

8. Utilization by region
========================

``scripts/utilization.tcl`` measures the placed design by region, as
follows (after detailed placement, before the clock tree).

=========== ============= ============= ============= =============
Region      Rows, rev. 1  Use, rev. 1   Rows, rev. 2  Use, rev. 2
=========== ============= ============= ============= =============
Total       2,780,788 um2 51.8%         2,519,788 um2 55.7%
Band        1,535,180 um2 51.0%         1,274,179 um2 55.6%
Bay         1,018,443 um2 51.9%         1,018,443 um2 55.1%
Input gap   209,814 um2   58.9%         209,814 um2   60.7%
Pockets     17,352 um2    31.5%         17,352 um2    35.1%
=========== ============= ============= ============= =============

The figures above come from an early placement at a target density of
0.55. The flow now places revision 1 at 0.60 and revision 2 at 0.70: at
0.60 revision 2's solver spread over 3.3 mm of its shallower band against
2.2 mm in revision 1, and its lane paths crossed the die (run r13). The
placer adds room for routes where global routes crowd, so the regions
differ little. The global
router's congestion report shows where routing crowds (``runs/``); in both
revisions it is the band under ``u_sq_1``, ``u_cov_re`` and ``u_cov_im``,
where the solver lies.

9. Spare cells
==============

Both revisions keep spare cells in their base layers, so that a late change
of function can be made in metal alone. They are inserted by their own stage
(``flow/lib/stage_spares.tcl``, settings in ``flow/kittery_doa/spares.tcl``)
into the free sites of each revision's routed layout, after the routed ECO
and before the final database. Decap and fill make way for them and go back
into the gaps afterwards. Every other cell stays locked where it was, and
only the new and changed nets are routed. Every spare is left free.

9.1 Cluster mix
---------------

The cluster mix was sized from the EXTRA change (status bit 4), mapped onto
the cells of release 1.1's netlist: six xor2, seven nor2, four mux2, four
nand2, two or2, one and2 and one inv. A cluster holds two each of sdfrtp_1,
xor2, mux2, nor2 and nand2, one each of or2, and2, inv, a21oi, o21ai and
buf_4, and a tie cell (17 cells).

Release 1.2 made that change in metal in the spares of its layouts (commit
``fd62b47``, run record r16, section 5), with a map that is now outside the
build (``flow/kittery_doa/extra_status.tcl``). The map keeps each group of
gates (a compare for each set, the flags, the status, the data input) in
one cluster, and only base nets and buf_4 outputs cross between clusters.
A tap at 0.7 of its reach or more enters its cluster through one relay. It
took 41 spares in five clusters in revision 1 and 39 in revision 2. The
layouts of the patched copy carry the change in their RTL.

9.2 Pitch
---------

An ECO path of the change runs from a register through up to eight spare
gates to a flag or data register. At the slow corner the period leaves
about 7.9 ns after clock-to-output, setup and uncertainty, of which eight
drive-1 gates take about 3 ns, so the path may cross two or three clusters
on wire. The slew limit binds first: a drive-1 nand2 or nor2 reaches 0.5 ns
at about 60 fF, which is about 250 um of met2 or met3 with the pins. The
clusters over the control units (parser, peak unit and report port) are
therefore 220 um apart in x and 100 um in y, so that a gate's output to the
next cluster stays within that reach. Elsewhere, where a fix is a gate or
two near one place, the pitch is 480 x 160 um, and a longer hop takes the
cluster's buf_4 (0.5 ns at about 300 fF).

The reach assumed above is wrong. Sign-off of release 1.2's first map of
the EXTRA change read 1.52 ns on a drive-1 nor2 at 52 fF, so such a gate
meets the limit only up to about 17 fF, some 50 um of wire (run record r16,
section 4). Between clusters 100 to 220 um apart only the buf_4 can drive,
so a later metal change must keep each group of gates in one cluster and
cross between clusters on buf_4 outputs, as release 1.2's map did. A tap
also loads the base net that it joins. In release 1.2's layouts the change's
registers sat 50 to 150 um from the nearest cluster, and the drive-2 ones
among them (the counts, ``candidate_first``, the quotient bit of the old
data input) reached 0.45 to 0.5 ns with one branch and would not have met
the limit with two.

9.3 Placement and scan
----------------------

The script finds the areas by query: a cluster stands at each grid point
that lies on a placement row with 30 um of row on either side, at the dense
pitch inside the box of the control units' cells (their central 90% in x
and y) and at the plain pitch elsewhere. The cells of a cluster are placed
in three rows round the point and legalized into the nearest free sites.
Every input is tied through the cluster's own tie cell (the flops' reset
high, all else low); outputs are open.

Spare flops are clock sinks of the base and stand in its scan chains. Each
joins its chain ahead of a free-running register of its clock within
120 um, on that register's leaf clock net, so that its scan hop sees no
skew; its scan enable comes from the neighbouring net with the fastest
edge. The hop lengthens the functional net that feeds the host's scan
input, and the spare's load makes the leaf a little later, so a host
qualifies only with 0.25 ns of setup slack on every path that its leaf
launches, 0.1 ns of hold on those that it captures, a driver of drive 2 or
more, no hold pad and no macro pin on that net, and 0.2 ns or less of slew
at its scan input. A cluster with fewer than two such hosts within reach
carries no spare flop; this holds for the clusters over the solver and the
scan lanes, whose registers are almost all behind clock gates. Four
``trk_clk`` spare flops join the tracker-clock run of their chain in the
cluster nearest the report port's tracker-clock registers.

The following table gives the result in revision 1's layout of release
1.3 (spare stage log, run record r18). Revision 2's layout of that release
is not closed.

=============================== ================
Quantity                        Revision 1
=============================== ================
Clusters                        46
Clusters with spare flops       21
Spare cells                     736
Spare flops in the chains       46
Chain lengths                   2,653 to 2,668
=============================== ================

The stage writes the cluster table (``runs/kittery_doa_spares.tsv`` and
``runs/kittery_doa_r2_spares.tsv``, cluster, location, area and cells) and a
picture of where the clusters sit (``runs/kittery_doa_spares.png``: red for
a cluster with spare flops, blue for gates alone).
