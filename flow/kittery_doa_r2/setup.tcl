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

# Placement
# The band is 54 um shallower and the placed cells fill 55% of the free
# area against revision 1's 49%. At revision 1's target density of 0.60 the
# solver spread over 3.3 mm of the band (2.2 mm in revision 1) and its lane
# paths crossed the die; 0.70 gives the placer revision 1's headroom over
# the utilization (run record r13).
set place_density   0.70

# The routed wires of the shallower band read slews over the ECO's 0.42 ns
# aim on long nets that the global route's repair had left just under
# 0.5 ns. With a fifth of the limit in hand there, and the ECO's new route
# of the nets taken far round, 503 pins were over the aim at the ECO's
# start against 964, and its first round kept its limit repair (run record
# r18)
set route_slew_margin 20
