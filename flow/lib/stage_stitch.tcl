# ============================================================================
# stage_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage $build_dir 4_global_place 0

stitch_chains $scan_chains clk $scan_column
# The lockup latches are new cells and join the supplies here.
global_connect

save_stage $build_dir 5_stitch
