# ============================================================================
# last_eco.tcl : kittery_doa_r2 settings of the last repair
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa last_eco.tcl]

# The whole sign-off run of the layout of commit b04bfca's flow read 33
# pins over the slew limit at ss (run record r18, section 6), among them
# split buffers' nets that the shift stage's edits routed four to six
# times their span: the stage routes such signal nets again alone.
set last_reroute_kinds {SIGNAL}
# Clock trunks are copied in the routed ECO (eco.tcl); a copy made here
# would move the gated trees' arrivals after the last clock pass
set last_trunk_slew    {}

# Sign-off read one capture register 0.034 ns short after the rounds,
# u_solver.lanes[3].u_lane.g_sum_q[12] (this extraction 0.049 ns), whose
# paths out had 0.17 ns to spare: such registers get a clock buffer
set last_capture_room 0.1

# Drivers that sign-off reads over the limit where this extraction does
# not: an inv_12 on 626 um of span to the reset release's mux (0.570 ns at
# its loads; revision 1's cells by name are not revision 2's)
set last_resizes {
    rebuffer175909 sky130_fd_sc_hd__inv_16
}
