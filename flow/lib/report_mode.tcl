# ============================================================================
# report_mode.tcl : placed timing of a stage in one sign-off mode
# ============================================================================

# REPORT_STAGE names the stage and REPORT_SDC the mode's constraints; the
# flow's own setting KITTERY_SCAN_FREE is not set here.
source [file join [file dirname [info script]] stage.tcl]
set sdc_file $env(REPORT_SDC)
open_stage $build_dir $env(REPORT_STAGE)
estimate_parasitics -placement
report_placed_timing [file rootname [file tail $sdc_file]]
