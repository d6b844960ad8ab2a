# ============================================================================
# last_eco.tcl : kittery_doa_r2 settings of the last repair
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa last_eco.tcl]

# Revision 1's cells by name are not this layout's
set last_resizes {}

# The whole sign-off run of the layout of commit b04bfca's flow read 33
# pins over the slew limit at ss (run record r18, section 6): split
# buffers' nets that the shift stage's edits routed four to six times
# their span, and clock trunks of clkbuf_16 on 1.3 to 1.5 mm of wire. Two
# trials of this stage did not close it, and neither is taken: routed
# again alone, the trunks kept or grew their wire (trial L); split by a
# clock buffer halfway, they skewed their far loads and the rounds ended
# at -0.384 ns of setup (trial M). So the stage routes nothing again and
# splits no trunk here, and makes b04bfca's layout.
set last_reroute_kinds {}
set last_clock_reroute 0
set last_trunk_slew    {}
