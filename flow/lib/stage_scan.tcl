# ============================================================================
# stage_scan.tcl : scan flop swap
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
# Constraints are read by the next stage, after the flops are made anew.
open_stage $build_dir 2_floorplan 0

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped for their scan twins"

save_stage $build_dir 3_scan
