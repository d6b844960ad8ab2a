# ============================================================================
# stage_eco.tcl : timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
open_stage $build_dir 9_detail_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Sign-off's extraction reads slews on long nets up to a third above the
# ECO's own, so the ECO repairs to a tighter limit than the specification's
# 0.5 ns.
set_max_transition 0.42 [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
eco_round $eco_rounds {}
report_placed_timing eco

save_stage $build_dir 10_eco
