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

# Revision 1's cells by name are not revision 2's; sign-off's reading of
# this layout names its own
set last_resizes {}
