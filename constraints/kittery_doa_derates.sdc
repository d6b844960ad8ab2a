# ============================================================================
# kittery_doa_derates.sdc : on-chip variation derates
# ============================================================================

# Cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAMs
# The macros have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]
