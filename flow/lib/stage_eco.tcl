# ============================================================================
# stage_eco.tcl : timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
source [file join $flow_dir nets.tcl]
source [file join $flow_dir trunks.tcl]
open_stage $build_dir 9_detail_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# In the crowded band the router once took an 870 um clock trunk 3.6 mm
# round, and its buffers saw 1.1 ns of slew at ss; routed again alone, with
# the other nets in place, it took 990 um. The settings name the kinds of
# net so routed again.
lassign [split $signal_layers -] bottom_layer top_layer
reroute_long_nets 2.0 100 $bottom_layer $top_layer $reroute_kinds

# Clock trunks over the settings' aim get a copy of their driver here,
# ahead of the timing rounds and the skew passes, which then see the
# arrivals that the copies give
if {[info exists trunk_slew]} {
    extract_parasitics -exact -for_timing -ext_model_file $eco_rules
    clone_clock_trunks $trunk_slew
}

# Sign-off's extraction reads slews on long nets up to a third above the
# ECO's own, so the ECO repairs to a tighter limit than the specification's
# 0.5 ns.
set_max_transition 0.42 [current_design]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
eco_round $eco_rounds {}
# Useful skew on the registers that still miss, hold on the chains' hops
# that it costs, and more rounds
if {[info exists skew_target]} {
    extract_parasitics -for_timing -ext_model_file $eco_rules
    for {set pass 1} {$pass <= $skew_passes} {incr pass} {
        skew_late_registers $skew_target $skew_step $skew_hold_room sky130_fd_sc_hd__clkbuf
        early_launch_registers $skew_target [lindex $skew_step end] $skew_hold_room
    }
    pad_scan_holds $scan_hold_margin sky130_fd_sc_hd__clkdlybuf4s50_1 0.2
    set eco_repair_options $skew_repair_options
    eco_round $skew_eco_rounds {}
}
if {[info exists reset_line_slack]} {
    reset_lines u_rst_relay.release_q* $reset_line_slack 300 400 sky130_fd_sc_hd__buf_8
}
report_placed_timing eco

save_stage $build_dir 10_eco
