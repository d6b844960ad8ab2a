# ============================================================================
# floorplan.tcl : kittery_doa revision 2, revision 1's plan
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa floorplan.tcl]
