# ============================================================================
# stage_clock.tcl : clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [block_file clock.tcl]
open_stage $build_dir 6_detail_place

build_clock_trees

# Port delays count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_clock_skew
report_placed_timing clock

save_stage $build_dir 8_clock
