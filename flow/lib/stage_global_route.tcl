# ============================================================================
# stage_global_route.tcl : global route, repair and antenna repair
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [block_file clock.tcl]
source [file join $flow_dir nets.tcl]
open_stage $build_dir 7_clock
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The placer would read these too, so they are set only here.
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock trunks route first and give way last, held near their pins' box
set trunk_fanout 5
set trunk_span   100
set trunks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getITermCount] > $trunk_fanout} {
        continue
    }
    set span [net_half_perimeter $net]
    if {$span > $trunk_span} {
        set_net_routing -max_length [expr {1.5 * $span + 20}] [get_nets [$net getName]]
        incr trunks
    }
}
puts "clock trunks held to 1.5 times their span: $trunks"

global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_placed_timing global_route_before_repair

# Repair on the routed estimate; only the nets that repair touches are
# routed again.
global_route -start_incremental
set_repair_limits
repair_design -slew_margin $route_slew_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
report_placed_timing global_route

save_stage $build_dir 8_global_route
