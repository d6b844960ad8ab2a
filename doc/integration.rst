=================================
Kittery-DOA integration notes
=================================

Kittery-DOA is delivered as a hard block in two outlines from one netlist.
Revision 1 fills the slot between the radar DSP (south) and the tracker
subsystem (north). Revision 2 cedes a full-length strip off the north edge
to the tracker's object-memory bank. This page gives what chip integration
needs beyond the interface specification.

1. Views
========

Each revision is handed over as the views below, written from its final
routed database, the result of the timing ECO. ``make views`` builds those
of revision 1 in ``build/kittery_doa/views/handoff/``, and
``make views-kittery_doa_r2`` builds those of revision 2 once it is routed.
The files are named after the revision. The cell in every view is
``kittery_doa`` in both revisions, so either can take the block's place in
the chip. The files are listed below.

======================== ===================================================
File                     Contents
======================== ===================================================
REVISION.gds             Layout with the cells and SRAMs merged in, a copy
                         of the flow's final GDS (pin shapes on the drawn
                         metal datatype too)
REVISION.lef             Abstract with the outline, the signal pins, VDD and
                         VSS along the met5 straps, and met1 to met5
                         blocked over the die
REVISION.v               Netlist without tap, decap and fill cells (the
                         antenna diodes stay)
REVISION_lvs.v           Netlist of every cell with its VDD and VSS
                         connections, for LVS
REVISION_CORNER.lib      Timing model of the block as one cell
REVISION_CORNER.spef     Parasitics extracted from the routed layout
REVISION_func.sdc        Functional mode constraints for this layout
REVISION_shift.sdc       Scan shift mode constraints for this layout
REVISION_pins.csv        Name, direction, layer, edge and centre (x, y in
                         um) of each signal pin
======================== ===================================================

The timing models and parasitics are made at the corners below. The SRAMs
have a typical view only, which serves every corner.

=============== ======================= ==================
Corner          Standard cells          SRAMs
=============== ======================= ==================
ss_100C_1v60    ss, 1.60 V, 100 C       tt, 1.80 V, 25 C
tt_025C_1v80    tt, 1.80 V, 25 C        tt, 1.80 V, 25 C
ff_n40C_1v95    ff, 1.95 V, -40 C       tt, 1.80 V, 25 C
=============== ======================= ==================

Each view is written in a layout session of its own, with one corner loaded,
so that the fast timing model keeps its own clock-to-output delays. The
parasitics are extracted with the kit's RC rules that sign-off pairs with
each corner: maximum at ss_100C_1v60, nominal at tt_025C_1v80 and minimum
at ff_n40C_1v95.

The constraints are the sign-off modes, written out flat with the slow
corner and its parasitics loaded. Their port delays refer to the clock pin
of a register at the mean clock arrival, so they hold for this layout only.
``scan_en`` and ``test_mode`` are held at 0 in the functional mode and at 1
in the shift mode.

Each timing model is written with its corner's SPEF loaded, from the
functional constraints without the input driving cells, which would
otherwise be counted into every arc, those of the clock pins included. The
setup and hold checks of the inputs include the block's derates (5% on cells
and wires, 10% on the SRAMs). The clock-to-output and clock-tree arcs carry
none, so the chip's derates apply to them as to its own cells. Note that the
model writer leaves out the exceptions given with ``-through`` or ``-to``
(the crossing bounds and the lockup latch paths), which can only make a
model stricter than the block.

``make views`` ends with a check that the abstract, both netlists, the
timing models and the pin table name the same signal pins with the same
directions, that the abstract's size is the routed die's, and that every
model has ``clk`` and ``trk_clk`` as clocks. With four threads the views of
one revision take about a minute.

2. Outline and pins
===================

Both revisions are 4,808.84 um wide. Revision 1 is 1,202.24 um high and
revision 2 is 1,147.84 um high (54.40 um, twenty rows, less). The pins are
placed as follows.

=================================== ====== ===== ===============================
Pins                                Edge   Layer Position
=================================== ====== ===== ===============================
s_axis_* (36)                       South  met2  West of the first steering bank
m_axis_* (67)                       North  met2  Over the north-east bay
clk, trk_clk, rst_n, scan_en,       West   met3  Southern half of the edge
test_mode, scan_in, scan_out (21)
=================================== ====== ===== ===============================

South and west pins have the same coordinates in both revisions. North pins
keep their x positions and order, and lie 54.40 um lower in revision 2.

3. Power
========

The block's supply pins are its met5 straps (VDD and VSS), which run the
full width of the die at a pitch of 27.2 um. They are meant to be fed at
their west and east ends. Signals use met1 to met4 only, but the abstract
blocks met5 over the whole die as well, so the chip's grid joins the
straps at their ends.

The static IR-drop limit of 3% per rail applies to the block alone, fed at
those points. The chip's own drop from its bumps to the strap ends comes on
top, so the chip budget must share its limit between the two levels.

4. Clocks and reset
===================

``clk`` and ``trk_clk`` are asynchronous to each other, and the block
assumes nothing about their phase. In test mode both are driven by the
tester at 40 ns, in phase. ``rst_n`` must be asserted for at least two
cycles of each running clock. Its release is synchronized inside the block,
so it needs no relation to either clock beyond the 4.8 ns input budget. A
stopped ``trk_clk`` keeps the report side in reset, and the input side then
back-pressures once the queue is full.

5. Test
=======

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each 2,652
or 2,653 flops long and clocked by ``clk`` at both ends. Shift with
``scan_en`` = 1 and ``test_mode`` = 1. The ten SRAMs are not in the chains;
their port 1 is tied inactive and their port 0 is written and read only by
the block's logic.
