# ============================================================================
# setup.tcl : kittery_doa settings, revision 2
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa setup.tcl]

# Revision 2 cedes a full-length strip off the north edge to the neighbour:
# 9% of revision 1's free area, rounded up to whole rows.
set revision        kittery_doa_r2
set strip_share     0.09
set expected_use    0.57
