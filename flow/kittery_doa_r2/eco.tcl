# ============================================================================
# eco.tcl : kittery_doa revision 2, routed ECO settings
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa eco.tcl]

# The shift-mode limit rounds see no functional timing. In revision 2 they
# repaired 86 pins on the solver lanes' long wires and took functional
# setup from -0.41 to -1.53 ns (run record r13); without them the stage
# only buffers the scan outputs and resizes slow drivers, and sign-off
# read 6 pins over the slew limit.
set shift_eco_rounds 0
