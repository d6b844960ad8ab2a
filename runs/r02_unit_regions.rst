==============================================
r02: unit regions and the reset synchronizer
==============================================

With the placer left free, global routing showed two paths across the
whole die.

- Revision 2, -2.156 ns: lane 2 to the peak unit. The placer had drawn the
  peak unit and the report port west (x 0.4 to 0.7 mm) to the clock and reset
  pins, while the lanes lay at x 3.6 to 4.8 mm.
- Revision 1, -0.748 ns: reset recovery at the lanes. The core reset
  synchronizer sat by the reset pin at the west edge, and its release ran
  10.4 ns through 33 buffers to the east end.

The floorplan now holds the peak unit and the report port to a 900 x 330 um
box at the bay's north edge under the report pins, and the core reset
synchronizer with the test bypass that it drives to a 40 um box midway along
the band. A first version put the tracker's reset synchronizer in the report
box too; rst_n then missed its 9.615 ns crossing bound by 0.68 ns over 3.5 mm,
so that synchronizer is left to the placer.

At the same time the outline's growth allowance went from 0.10 to 0.25: the
first placements grew 22.5% over the synthesized cells and scan flops, and
placed utilization was 57.9% (revision 1) and 61.8% (revision 2) against
52% and 57%.

Global route, flow constraints (the netlist moved to one lane between the two
runs):

============ ============================ ============================
Revision     Before (lanes 3)             After (lanes 1)
============ ============================ ============================
1            -0.748 ns, 15,078 tracks     -0.874 ns, 21,876 tracks
             over adjusted capacity       over adjusted capacity
2            -2.156 ns, 26,855 tracks     -1.923 ns
============ ============================ ============================

After the change, the peak unit lies at x 3.4 to 4.0 mm and the report port
at x 3.2 to 3.6 mm, and the worst paths are inside the solver and on the
lanes' steering-word select.
