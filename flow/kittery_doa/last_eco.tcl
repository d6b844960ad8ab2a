# ============================================================================
# last_eco.tcl : kittery_doa settings of the last repair
# ============================================================================

# Sign-off read 0.586 ns on a spare flop's 167 um scan hop and 0.547 ns on
# an inv_6's 662 um net that the earlier stages read under 0.42 ns (and
# this extraction at 0.40 ns or less).
set last_slew_aim     0.40
set last_long_wire    500
set last_long_aim     0.37
set last_drive        8
# The rounds keep the ECO's aim on the limits. Sign-off read three
# scan-lane paths 0.04 ns later than the ECO did.
set eco_slew_aim      0.42
set last_setup_margin 0.08
set last_eco_rounds   4

# Kinds of net routed again alone at the start of the stage: none here
set last_reroute_kinds {}
# Clock trunks whose drivers get a copy where a load's slew is over this
# aim: none here
set last_trunk_slew  {}

# Setup room on the paths out of a capture register that still misses
# after the rounds, for a clock buffer in front of it: none here
set last_capture_room {}

# Cells that sign-off reads as too weak where this extraction does not, by
# name (run record r18): an inv_6 on 662 um of wire that sign-off read at
# 0.54 ns and this extraction at 0.06 ns, and the a31o ahead of three
# scan-lane ends that sign-off read 0.015 ns late and this extraction
# 0.13 ns early. A stronger launch register (sdfxtp_4) and a221o gates
# on the same paths were slower there.
set last_resizes {
    rebuffer204159                     sky130_fd_sc_hd__inv_12
    u_scan.gen_lane[0].u_lane._18250_  sky130_fd_sc_hd__a31o_4
}
