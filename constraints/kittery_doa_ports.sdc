# ============================================================================
# kittery_doa_ports.sdc : port delays, drivers and loads by interface
# ============================================================================

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# Every net is held to 0.5 ns, the SRAMs' limit on most of their inputs. The
# SRAM views limit their address and mask pins to 0.04 ns, which no cell
# meets, so those pins are held to this limit instead.
set_max_transition 0.5 [current_design]

set core_period [get_property [get_clocks clk] period]
set tracker_period [get_property [get_clocks trk_clk] period]
set core [at_mean_arrival clk]
set tracker [at_mean_arrival trk_clk]

# Input stream (clk)
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set stream_ready [get_ports s_axis_tready]
if {$kittery_mode eq "func"} {
    set stream_delay 3.8
} else {
    set stream_delay [expr {0.25 * $core_period}]
}
set_input_delay {*}$core -max $stream_delay $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max $stream_delay $stream_ready
set_output_delay {*}$core -min 0.0 $stream_ready

# Report stream (trk_clk)
set report_out [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set report_ready [get_ports m_axis_tready]
if {$kittery_mode eq "func"} {
    set report_delay 6.0
} else {
    set report_delay [expr {0.25 * $tracker_period}]
}
set_output_delay {*}$tracker -max $report_delay $report_out
set_output_delay {*}$tracker -min 0.0 $report_out
set_input_delay {*}$tracker -max $report_delay $report_ready
set_input_delay {*}$tracker -min 0.0 $report_ready

# Reset (clk)
set_input_delay {*}$core -max 4.8 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Test (clk)
# Every chain starts and ends on a clk register.
set test_delay [expr {0.25 * $core_period}]
set test_in [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core -max $test_delay $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_output_delay {*}$core -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
