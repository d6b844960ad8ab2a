# ============================================================================
# last_eco.tcl : kittery_doa_r2 settings of the last repair
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa last_eco.tcl]

# Revision 1's cells by name are not this layout's
set last_resizes {}
