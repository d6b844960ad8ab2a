# ============================================================================
# stage_global_route.tcl : global route for congestion and timing
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir 6_detail_place

# The placer would read these too, so they are set only here.
foreach {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_placed_timing global_route

save_stage $build_dir 7_global_route
