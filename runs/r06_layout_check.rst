==============================================
r06: the layout check on a damaged layout
==============================================

``scripts/check_layout.tcl`` holds the placed design and the flow's settings
to the floorplan and scan targets. To see that it can fail, it was run on a
copy of revision 1's placed DEF with three faults put in by hand: ``u_st_2``
unmirrored, ``s_axis_tdata[0]`` moved to the east edge, and one tie cell
moved into the channel west of ``u_st_2``.

::

  PASS outline      aspect 4.0000
  PASS utilization  50.6% against 52%
  FAIL macros       u_st_2 is R0
  FAIL keep-outs    1 cells inside, such as u_st_2.u_macro_57448
  FAIL pins         s_axis_tdata[0] at 4819.4 600.0
  PASS chains       8 chains of 2625 to 2626 flops
  PASS layers       signals met1 to met4, pins met2 and met3, grid met1, met4 and met5
  check_layout: 4 passed, 3 failed

It exited with 1. On the undamaged layouts of both revisions it passes all
seven items (six in revision 2, whose outline the pin comparison holds), and
``scripts/compare_pins.tcl`` finds all 124 signal pins in place, the north
ones 54.40 um lower in revision 2.

The chain check follows each chain from its scan input through the
buffers and inverter pairs that repair puts on the scan wires; its first
version stopped at the first such inverter and reported every chain as cut,
which was a fault of the check.
