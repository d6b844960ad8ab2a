# ============================================================================
# last_eco.tcl : kittery_doa_r2 settings of the last repair
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa last_eco.tcl]

# Revision 1's cells by name are not this layout's
set last_resizes {}

# The whole sign-off run of the first layout of this flow read 33 pins over
# the slew limit at ss (run record r18): split buffers' nets that the
# shift stage's edits routed four to six times their span (0.76 ns), and
# clock trunks of clkbuf_16 on 1.3 to 1.5 mm of wire for spans of 744 to
# 963 um (0.59 to 0.63 ns). Both are routed again alone first.
set last_reroute_kinds {CLOCK SIGNAL}
# Routed again alone, the trunks kept or grew their wire (clknet_18_5_0_clk
# 1,379 to 1,409 um, clknet_2_0_0_clk 1,242 to 1,662 um); they are split
# instead where the flow reads over 0.45 ns at a load (sign-off read about
# 0.03 ns more than the flow on them).
set last_clock_reroute 0
set last_trunk_slew    0.45
