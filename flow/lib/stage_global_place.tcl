# ============================================================================
# stage_global_place.tcl : global placement, port buffers and design repair
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir 3_scan

global_placement -timing_driven -routability_driven -density $place_density

# Every port that switches gets a buffer; the clock ports get their trees.
estimate_parasitics -placement
set_repair_limits
buffer_ports -inputs -outputs
repair_design
report_placed_timing global_place
release_regions

save_stage $build_dir 4_global_place
