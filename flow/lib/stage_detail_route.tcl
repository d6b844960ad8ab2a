# ============================================================================
# stage_detail_route.tcl : decap and fill, detailed route, antennas
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir 8_global_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Decap and fill go in before the router, so that it routes round them.
place_fill $decap_cells $fill_cells
global_connect
check_placement -verbose

# The router's antenna diodes keep clear of the tie cells too (npc.2);
# without the padding here the first routed ECO round failed its placement
# check on 20 diodes and loads beside them and was undone.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routing stays on met1 to met4; met5 is the power grid alone.
lassign [split $signal_layers -] bottom_layer top_layer
set_thread_count $env(THREADS)
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/antenna.rpt
save_stage $build_dir 9_detail_route
