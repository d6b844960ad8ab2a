# ============================================================================
# spares.tcl : kittery_doa spare cell settings
# ============================================================================

# Cells of one cluster, by master and count. The mix covers the EXTRA status
# change over the four or five clusters by the peak unit (the cell map is in
# the floorplan document) with room for the usual control fixes. Inputs are
# tied by the cluster's own tie cell, outputs are left open.
set spare_mix {
    sky130_fd_sc_hd__sdfrtp_1 2
    sky130_fd_sc_hd__xor2_1   2
    sky130_fd_sc_hd__mux2_1   2
    sky130_fd_sc_hd__nor2_1   2
    sky130_fd_sc_hd__nand2_1  2
    sky130_fd_sc_hd__or2_1    1
    sky130_fd_sc_hd__and2_1   1
    sky130_fd_sc_hd__inv_1    1
    sky130_fd_sc_hd__a21oi_1  1
    sky130_fd_sc_hd__o21ai_1  1
    sky130_fd_sc_hd__buf_4    1
}
set spare_tie       sky130_fd_sc_hd__conb_1

# Cluster pitch, x and y in um. A drive-1 spare reaches the 0.5 ns slew
# limit at the slow corner on about 300 um of wire, so a path that crosses
# two or three clusters keeps each hop within one pitch over the control
# units; elsewhere a hop of up to 400 um takes the cluster's buf_4. The
# floorplan document derives both.
set spare_pitch       {480.0 160.0}
set spare_dense_pitch {220.0 100.0}
set spare_dense_units {u_parser u_peak u_report}
# Share of a unit's cells left out at each side of its box, so that a few
# far cells do not stretch it
set spare_unit_trim   0.05
# Least run of row on either side of a cluster's point
set spare_row_margin  30.0

# Spare flops join the scan chain ahead of a free-running register of their
# clock within this reach, on that register's leaf clock net, so that their
# scan hop has no skew. The hop's net is functional: its added wire is kept
# short.
set spare_host_reach 120.0
# Room that a host's leaf and scan hop must have on the ECO's extraction. A
# spare on a leaf of revision 1 that launched a path at -0.06 ns made the
# leaf 60 ps later, so hosts keep clear of paths within that of a miss.
set spare_setup_room 0.25
set spare_hold_room  0.10
# Slew at the host's scan input, at the slow corner, under which the hop
# takes the spare's added wire within the 0.5 ns limit. Its driver must be
# of drive 2 or more: a drive-1 register went from 0.25 to 0.63 ns with the
# spare.
set spare_slew_room  0.20
# The spare's scan enable comes from the nearest scan flop whose enable
# sees a slew at the slow corner within this: a net chosen for its fast
# edge among the neighbours within 120 um reached 0.545 ns with a spare's pin.
set spare_enable_slew 0.30

# Tracker-clock spare flops, in the cluster nearest the report port's
# tracker-clock registers
set spare_tracker_flops 4
set spare_tracker_clock trk_clk
set spare_main_clock    clk
