==============================================
r04: both revisions placed and globally routed
==============================================

Both revisions of the one-lane netlist (88,040 cells, synthesized at high
effort, r07) were taken through floorplan, scan swap, global placement, chain
stitching, detailed placement and global routing by ``make flow``. Timing
after detailed placement is in the sign-off modes, at the slow corner with the
scan flops, clock gates, 5% and 10% derates and the clock uncertainty, on
ideal clocks.

============================== ==================== ====================
Figure                         Revision 1           Revision 2
============================== ==================== ====================
Die                            4808.84 x 1202.24    4808.84 x 1147.84
Utilization (placed)           51.8%                55.7%
func, clk setup WNS (target    +0.171 ns            +0.072 ns
-0.48 ns)
func, clk setup TNS            0                    0
func, trk_clk setup WNS        +2.104 ns            +2.384 ns
(target -0.67 ns)
func, hold (ideal clocks)      +0.075 ns            +0.155 ns
shift, setup clk / trk_clk     +7.893 / +6.171 ns   +7.763 / +6.174 ns
Global route, clk setup        -1.158 ns            -2.065 ns
(flow constraints)
Global route, clk setup TNS    -34.953 ns           -205.440 ns
Gcell edges short of tracks    0                    0
Tracks over adjusted capacity  17,323               37,511
Scan chains                    8 of 2625-2626       8 of 2625-2626
Lockup latches                 2                    2
============================== ==================== ====================

Global routing adds 1.3 ns (revision 1) and 2.1 ns (revision 2) to the worst
paths, as wires in the crowded band detour and repair does not run again
after routing. The worst paths there are:

- ``u_parser.in_user`` to ``u_parser.grid_valid`` (-0.95 ns in revision 1,
  -2.02 ns in revision 2): a parser control net that also fans out along the
  die to the steering banks, whose inverter chain the local load sits behind.
- The lanes' steering-word select, from ``u_scan.bank_delay`` across about
  4 mm (-0.81 ns in revision 1).
- ``u_basis.read_buffer`` to ``u_scan.pk_start_desc`` (-1.69 ns in
  revision 2).
- Reset recovery at ``u_cov_re`` and ``u_cov_im`` (-1.27 ns in revision 2).

The router judges revision 2's band: 10% of the die asks for more than
detailed routing can fill, up to 132% near (2056, 414) um.

The clock stage (``make clock``) ran on both placements but is not yet part
of ``make flow``. It gave the following, with the flow's constraints and
propagated clocks, before routing.

============================== ====================== ======================
Figure                         Revision 1             Revision 2
============================== ====================== ======================
clk latency, skew              7.02-7.63 ns, 603 ps   6.24-6.91 ns, 674 ps
trk_clk latency, skew          4.57-5.21 ns, 640 ps   4.18-4.66 ns, 478 ps
Hold buffers                   1,976                  1,075
clk setup WNS                  +0.001 ns              +0.057 ns
trk_clk setup WNS              -3.741 ns              -4.314 ns
============================== ====================== ======================

The trk_clk figure is the rst_n crossing into the tracker's reset
synchronizer: the port delay counts from the mean clk arrival (about 7.3 ns in
revision 1), while the bound of 9.615 ns ignores clock latency, so the port's
budget alone uses up the bound. That crossing needs a start that is not a
port, such as a register of the core reset synchronizer, before the tree
stage joins the flow. The skew reported by the tree builder counts the clock
gates, which the clock reaches 4.1 ns before its last register; sign-off's
limit on registers at port paths (2% of the period or 300 ps of the mean) has
not been checked.

Not run: detailed routing, static IR drop, and every sign-off check beyond
the early ones, crossings and structure (r05).

The pictures are ``kittery_doa_placement.png``, ``kittery_doa_congestion.png``
and their revision 2 counterparts beside this record.
