# ============================================================================
# kittery_doa_shift.sdc : scan shift mode constraints
# ============================================================================

# Clocks
# The tester drives both clock pins at 25 MHz in phase.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name trk_clk -period 40.0 [get_ports trk_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk trk_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk trk_clk}]

# Test inputs
# scan_en is left free: the tester holds it at 1 to shift and at 0 for the
# capture cycle, both at 40 ns, so this mode times shift, capture and the
# paths from scan_en to the scan flops and clock gates, with its port budget.
# The tester owns reset through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

set kittery_mode shift
source [file join [file dirname [info script]] kittery_doa_ports.sdc]
source [file join [file dirname [info script]] kittery_doa_crossings.sdc]
source [file join [file dirname [info script]] kittery_doa_derates.sdc]
