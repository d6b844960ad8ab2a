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

Each revision is to be handed over as a LEF abstract, a Liberty timing
model for each corner, the pin placement, the GDS, the netlist, the SPEF
and the SDC, all built by ``make`` from the repository. The flow does not
build these views yet; the README lists them as open. Each timing model is
to be written in a session with its corner alone, from constraints without
a driving cell, so that the fast model keeps its own clock-to-output delays.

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
their west and east ends. Signals use met1 to met4 only, so met5 above the
block is free for the chip's grid apart from the block's own straps.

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

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, each about
2,626 flops long and clocked by ``clk`` at both ends. Shift with
``scan_en`` = 1 and ``test_mode`` = 1. The ten SRAMs are not in the chains;
their port 1 is tied inactive and their port 0 is written and read only by
the block's logic.
