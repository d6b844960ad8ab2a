==============================================
r07: synthesis effort
==============================================

At medium effort, synthesis of the one-lane netlist missed the clock by
0.78 ns by its own estimate of the layout, on a solver path, and the placed
design of revision 2 missed by 2.156 ns. Synthesis at high effort met the
clock by the estimate with 0.05 ns to spare, with 0.3% less area (88,040
cells, 3,651,741 um2 with the SRAMs, against 87,887 cells and 3,663,306
um2), in 2.5 minutes against 20 seconds.

Both netlists went through the same layout flow. Setup is on clk with the
flow's constraints; "over" counts tracks over the global router's adjusted
capacity, with no gcell edge short of tracks in any run.

=============================== ==================== ====================
Figure                          Medium effort        High effort
=============================== ==================== ====================
Revision 1, placed              -0.052 ns            +0.171 ns
Revision 1, global route        -1.318 ns,           -1.158 ns,
                                26,018 over          17,323 over
Revision 2, placed              -2.156 ns            +0.072 ns
Revision 2, global route        -4.876 ns,           -2.065 ns,
                                36,998 over          37,511 over
=============================== ==================== ====================

The flow synthesizes at high effort. Revision 2's placed figure at medium
effort came from the reset reaching ``u_accum.acc_rd_addr``'s enable (r03);
at high effort that path is built shorter, but the structure is still there.
