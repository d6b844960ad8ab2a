# ============================================================================
# stage_spares.tcl : spare cell clusters in the routed layout
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
source [block_file spares.tcl]
source [file join $flow_dir spares.tcl]
open_stage $build_dir 11_shift_eco
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -exact -for_timing -ext_model_file $eco_rules
report_placed_timing before_spares

# The clusters go into the free sites of the signed-off layout: decap and
# fill make way, the other cells stay locked where they are, the new and
# changed nets are routed, and decap and fill go back into the gaps.
edit_routed {
    insert_spares $build_dir/spares.tsv
}
report_placed_timing spares
report_check_types -max_slew -max_capacitance -violators

save_stage $build_dir 12_spares
