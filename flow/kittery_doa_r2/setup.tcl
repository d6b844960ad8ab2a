# ============================================================================
# setup.tcl : kittery_doa settings, revision 2
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa setup.tcl]

# Revision 2 cedes a full-length strip off the north edge to the neighbour,
# 20 rows that hold at least 9% of revision 1's free area. The north macro
# row and pins move south by the strip.
set revision        kittery_doa_r2
set die_height      1150.56
set north_strip     54.40
set strip_share     0.09
set expected_use    0.57
