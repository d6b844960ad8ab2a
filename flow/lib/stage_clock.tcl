# ============================================================================
# stage_clock.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file clock.tcl]
open_stage $build_dir 6_detail_place

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
build_clock_trees

# Port delays count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at both; scan_en is free in the flow's
# constraints, so shift paths get their hold repair here too.
estimate_parasitics -placement
set_repair_limits
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_clock_skew
report_placed_timing clock

save_stage $build_dir 7_clock
