# ============================================================================
# kittery_doa_func.sdc : functional mode constraints
# ============================================================================

# Clocks
create_clock -name clk -period 9.615 [get_ports clk]
create_clock -name trk_clk -period 13.333 [get_ports trk_clk]
set_clock_uncertainty -setup 0.2885 [get_clocks clk]
set_clock_uncertainty -setup 0.400 [get_clocks trk_clk]
set_clock_uncertainty -hold 0.050 [get_clocks {clk trk_clk}]

# Test inputs
# Functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(KITTERY_SCAN_FREE)]} {
    # The flow leaves scan_en free so that its repairs also see the shift
    # paths. scan_en is timed to clk and changes only while the tester stops
    # both clocks or shifts them in phase, so its paths into trk_clk are cut.
    # Its setup is timed in the shift mode, where it is free, at the
    # tester's 40 ns period; at the functional period it would hold the
    # flow's repairs to paths from scan_en to the clock gates' test enables.
    set_false_path -from [get_ports scan_en] -to [get_clocks trk_clk]
    set_false_path -setup -from [get_ports scan_en]
} else {
    # Functional mode: no scan flop takes its scan input
    set_case_analysis 0 [get_ports scan_en]
}

set kittery_mode func
source [file join [file dirname [info script]] kittery_doa_ports.sdc]
source [file join [file dirname [info script]] kittery_doa_crossings.sdc]
source [file join [file dirname [info script]] kittery_doa_derates.sdc]
