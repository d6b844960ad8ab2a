# ============================================================================
# stage_eco.tcl : timing ECO on the routed database
# ============================================================================

# ECO_SPEF_DIR holds sign-off's extracted parasitics, one file per corner.
source [file join [file dirname [info script]] stage.tcl]
source [block_file eco.tcl]
open_stage $build_dir final

eco_round $env(ECO_SPEF_DIR)
report_placed_timing eco

save_stage $build_dir final_eco
