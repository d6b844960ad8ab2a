# ============================================================================
# stage_detail_place.tcl : placement repair and legalization
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir 5_stitch

# Tie cells beside some cells break npc.2 unless they keep a site apart.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
set_repair_limits
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
report_placed_timing detail_place

save_stage $build_dir 6_detail_place
