# ============================================================================
# stage_change.tcl : metal-only change on the final layout with spares
# ============================================================================

# BASE_DIR holds the base's final database; CHANGE names the change's file
# in the block's folder. The result is this folder's final database, DEF
# and GDS.
source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [file join $flow_dir change.tcl]
open_stage $env(BASE_DIR) final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [block_file eco.tcl]
extract_parasitics -exact -for_timing -ext_model_file $eco_rules
report_placed_timing base

global_route -start_incremental
source [block_file $env(CHANGE)]
set nets [apply_change $gates $flops [list $candidate_valid $candidate_first $candidate_set] $clusters]
puts "change: [llength $nets] nets with changed pins: $nets"
route_changed $nets

save_stage $build_dir final
set cell_layouts [list $cell_dir/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
    lappend cell_layouts $sram_dir/gds/$master.gds
}
stream_gds $platform_dir/sky130hd.lyt $cell_layouts $build_dir/final_streamed.gds

extract_parasitics -exact -for_timing -ext_model_file $eco_rules
report_placed_timing change
report_check_types -max_slew -max_capacitance -violators
