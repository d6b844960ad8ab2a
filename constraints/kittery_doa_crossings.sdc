# ============================================================================
# kittery_doa_crossings.sdc : clock domain crossings
# ============================================================================

# Each crossing is bounded by one period of the faster clock, counted without
# clock latency, and has no hold check because its receiver is synchronized.
set crossing_bound 9.615

# Synthesis sees the units as modules and the layout a flat netlist, so
# registers are found by their full names.
proc registers {pattern} {
    return [get_cells -hierarchical -filter "full_name =~ $pattern" *]
}

# Report FIFO write pointer, Gray coded, into trk_clk
set write_pointer [registers u_report*write_gray*]
set write_sync [registers u_report*u_sync_write_pointer*stage1*]
set_max_delay -ignore_clock_latency $crossing_bound -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync

# Report FIFO read pointer, Gray coded, into clk
set read_pointer [registers u_report*read_gray*]
set read_sync [registers u_report*u_sync_read_pointer*stage1*]
set_max_delay -ignore_clock_latency $crossing_bound -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync

# Report FIFO words, read only after the write pointer has passed its synchronizer
set fifo_words [registers u_report*beat*]
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to [get_clocks trk_clk]
set_false_path -hold -from $fifo_words -to [get_clocks trk_clk]

# Reset into trk_clk. The tracker synchronizer takes its reset from the
# core synchronizer's last stage, so the crossing starts at that register. In
# shift mode the tester drives reset through both bypasses with the clocks in
# phase, so those paths are timed in full there.
if {$kittery_mode eq "func"} {
    set core_reset [registers u_rst_core*stage2*]
    set_max_delay -ignore_clock_latency $crossing_bound -from $core_reset -to [get_clocks trk_clk]
    set_false_path -hold -from $core_reset -to [get_clocks trk_clk]
}

# Scan chains pass between the clocks through lockup latches, placed after
# synthesis. Those paths carry shift data alone; they are timed in full in
# shift mode, where both clocks run in phase, and only bounded here.
set lockups [get_cells -quiet lockup_*]
if {$kittery_mode eq "func" && [llength $lockups]} {
    set lockup_outputs [get_pins -of_objects $lockups -filter "direction == output"]
    set_max_delay -ignore_clock_latency $crossing_bound -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
