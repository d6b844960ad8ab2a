# ============================================================================
# stage_final.tcl : final database, DEF and GDS
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
open_stage $build_dir $env(FINAL_FROM)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The DEF and database are written before extraction, which changes the
# design's wires in memory.
save_stage $build_dir final
set cell_layouts [list $cell_dir/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
    lappend cell_layouts $sram_dir/gds/$master.gds
}
stream_gds $platform_dir/sky130hd.lyt $cell_layouts $build_dir/final_streamed.gds

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_placed_timing final
