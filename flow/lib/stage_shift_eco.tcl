# ============================================================================
# stage_shift_eco.tcl : limit repair on the routed database in shift mode
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
open_stage $build_dir 10_eco 0

# In functional mode test_mode is held at 0, so the scan outputs' gates
# drive constants and the flow sees no slew on the wires to the scan_out
# pins; sign-off reads those slews in both modes. The shift constraints let
# the repair see them.
set ::clock_tree_built 1
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_max_transition 0.42 [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$shift_eco_rounds > 0} {
    eco_round $shift_eco_rounds -exact
}

# What the rounds leave: scan outputs that no buffer drives (the flow's
# port buffering leaves constant ports out), buffers on scan hops round
# the macros, and the SRAM outputs' loads, which sign-off reads up to 6%
# above the extraction here
extract_parasitics -exact -for_timing -ext_model_file $eco_rules
buffer_output_ports sky130_fd_sc_hd__buf_4
resize_routed [dict merge [slow_drivers $upsize_strength] [heavy_macro_loads $macro_output_load]]
if {[info exists split_slew_limit]} {
    split_far_loads $split_slew_limit $split_reach sky130_fd_sc_hd__buf_8
}
if {[info exists register_slew_limit]} {
    buffer_register_outputs $register_slew_limit sky130_fd_sc_hd__buf_4
}
# Later passes size the drivers of the inputs that the first made larger
for {set pass 2} {$pass <= $resize_passes} {incr pass} {
    resize_routed [slow_drivers $upsize_strength]
}
puts "resize_routed: [llength [limit_violators max_slew]] pins over the slew limits, [llength [limit_violators max_capacitance]] over the load limits after"
# The last clock pass in functional mode, where the settings ask for it
if {[info exists last_skew_target]} {
    source [file join $flow_dir clock_pass.tcl]
    last_clock_pass
}
report_placed_timing shift_eco
report_check_types -max_slew -max_capacitance -violators

save_stage $build_dir 11_shift_eco
