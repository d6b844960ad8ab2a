# ============================================================================
# last_eco.tcl : kittery_doa_r2 settings of the last repair
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa last_eco.tcl]

# The whole sign-off run of the layout of commit b04bfca's flow read 33
# pins over the slew limit at ss (run record r18, section 6): split
# buffers' nets that the shift stage's edits routed four to six times
# their span, clock trunks of clkbuf_16 whose drivers load 0.3 to 0.4 pF
# of wire, and two drivers by name. The stage routes those signal nets
# again alone and gives each such trunk a copy of its driver for the
# loads on one side.
set last_reroute_kinds {SIGNAL}
set last_trunk_slew    0.42

# Drivers that sign-off read over the limit where this extraction does
# not, or that the stage's sizing leaves out: an inv_12 on 943 um (sign-off
# 0.583 ns at its loads) and a clkbuf_4 on 432 um (0.555 ns)
set last_resizes {
    rebuffer175909 sky130_fd_sc_hd__inv_16
    rebuffer180366 sky130_fd_sc_hd__clkbuf_8
}
