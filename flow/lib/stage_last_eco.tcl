# ============================================================================
# stage_last_eco.tcl : last repair on the layout with its spares
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
source [block_file last_eco.tcl]
source [file join $flow_dir clock_pass.tcl]
source [file join $flow_dir nets.tcl]
open_stage $build_dir 12_spares
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Nets that the later stages' edits left taken round are routed again
# alone first, where the settings name their kinds, and so are clock
# trunks (up to 8 pins) over a tighter ratio of their span. A leaf net's
# tree runs well over its span, so leaves are left out.
lassign [split $signal_layers -] bottom_layer top_layer
reroute_long_nets 2.0 100 $bottom_layer $top_layer $last_reroute_kinds
if {$last_clock_reroute} {
    set trunks {}
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "CLOCK" || $wire eq "NULL" || [$net getITermCount] > 8} continue
        set span [net_half_perimeter $net]
        if {[microns [$wire getLength]] > $last_clock_ratio * $span + 50} {
            puts [format "clock trunk %s: %.0f um of wire for a span of %.0f um" [$net getName] [microns [$wire getLength]] $span]
            lappend trunks $net
        }
    }
    if {[llength $trunks]} {
        global_route -start_incremental
        foreach net $trunks {
            set_net_routing -max_length [expr {1.2 * [net_half_perimeter $net] + 20}] [get_nets [$net getName]]
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
        foreach net $trunks {
            puts [format "clock trunk %s routed again: %.0f um" [$net getName] [microns [[$net getWire] getLength]]]
        }
    }
}

# Pins over the aim on the full extraction, and pins of long nets over the
# long nets' aim, since sign-off reads those up to a third higher
proc slow_pins {} {
    global last_long_wire last_long_aim
    set pins [limit_violators max_slew]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [microns [$wire getLength]] < $last_long_wire} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property [get_pins $name] slew_max] > $last_long_aim} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

# Drivers of those pins, of any kind that has a stronger size: buffers and
# inverters off the clock trees, and the spare flops that drive a scan hop
proc weak_drivers {} {
    global last_drive
    set swaps {}
    foreach pin [slow_pins] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
            set inst [[sta::sta_to_db_inst [$driver instance]] getName]
            set master [[[[block] findInst $inst] getMaster] getName]
            if {[string match clkbuf_* $inst] || [string match hold* $inst]} {
                continue
            }
            if {[regexp {^(sky130_fd_sc_hd__(?:buf|inv))_([0-9]+)$} $master -> base strength]
                && $strength < $last_drive} {
                dict set swaps $inst ${base}_$last_drive
            } elseif {[string match spare_* $inst]
                      && [regexp {^(sky130_fd_sc_hd__sdfrtp)_1$} $master -> base]} {
                dict set swaps $inst ${base}_2
            }
        }
    }
    return $swaps
}

extract_parasitics -exact -for_timing -ext_model_file $eco_rules

# The spare flops' loads and scan wires on their hosts' leaves took two
# leaves of revision 1 from under the last clock pass's aim to 0.26 ns at
# ss (156 ps at tt in sign-off): their pins get a clock buffer as there.
firm_clock_pins $clock_pin_slew $tap_reach
extract_parasitics -exact -for_timing -ext_model_file $eco_rules

# Clock trunks (up to 8 pins) whose slew at a load is over the settings'
# aim: the loads beyond half the farthest load's distance from the driver
# get a clock buffer of drive 16 halfway to their centre. Sizing cannot
# help there, since the trunks' drivers are of drive 16 already.
proc split_clock_trunks {aim} {
    set cuts {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getITermCount] > 8 || [$net getWire] eq "NULL"} continue
        set name [string map {[ \\[ ] \\]} [$net getName]]
        set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
        set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"]
        if {$driver eq "" || [llength $loads] < 1} continue
        set worst 0.0
        foreach load $loads {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst <= $aim} continue
        lassign [pin_location $driver] x0 y0
        set far 0.0
        foreach load $loads {
            lassign [pin_location $load] x y
            set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
        }
        set group {}
        foreach load $loads {
            lassign [pin_location $load] x y
            if {abs($x - $x0) + abs($y - $y0) >= $far / 2} {
                lappend group [get_full_name $load]
            }
        }
        lassign [centre_of $group] x y
        lappend cuts [list $group [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]]
        puts [format "split_clock_trunks: %s at %.3f ns, %d of %d loads" [$net getName] $worst [llength $group] [llength $loads]]
    }
    if {![llength $cuts]} return
    edit_routed {
        set nets {}
        foreach cut $cuts {
            lassign $cut group x y
            lappend nets [get_full_name [get_nets -of_objects [get_pins [lindex $group 0]]]]
            set buffer [insert_buffer -load_pins [get_pins $group] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
                -location [list $x $y] -buffer_name trunk_split -net_name trunk_split_net]
            lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
        }
        lsort -unique $nets
    }
}
if {$last_trunk_slew ne ""} {
    split_clock_trunks $last_trunk_slew
}
set_max_transition $last_slew_aim [current_design]
set swaps [weak_drivers]
foreach {name master} $last_resizes {
    dict set swaps [string map {[ \\[ ] \\]} $name] $master
}
resize_routed $swaps
set_max_transition $eco_slew_aim [current_design]

# Setup with a margin for the paths that sign-off reads later than this
# extraction, hold as before
set eco_repair_options [list -setup_margin $last_setup_margin -all_gains]
eco_round $last_eco_rounds {}

# Hold in the shift mode at the scan outputs, which functional mode holds
# constant: the last clock pass moved revision 2's launch registers of
# scan_out[1] early, and the shift stage read -0.016 ns of hold there at
# the fast corner. A port whose hold is under the scan margin gets delay
# cells ahead of the buffer that drives it.
proc pad_port_holds {margin cell delay} {
    set pads {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
        set port [get_full_name [get_property $path endpoint]]
        if {![string match scan_out* $port]} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction==output"] 0]
        set pin [get_full_name [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] 0]]
        dict set pads $pin [expr {min(2, int(ceil(($margin - [get_property $path slack]) / $delay)))}]
    }
    puts "pad_port_holds: [dict size $pads] scan outputs under $margin ns: [dict keys $pads]"
    if {![dict size $pads]} return
    edit_routed {
        set nets {}
        dict for {pin count} $pads {
            lassign [pin_location [get_pins $pin]] x y
            for {set i 0} {$i < $count} {incr i} {
                lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
                insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] \
                    -buffer_name hold_pad -net_name hold_pad_net
            }
            lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
        lsort -unique $nets
    }
}
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -exact -for_timing -ext_model_file $eco_rules
pad_port_holds $scan_hold_margin sky130_fd_sc_hd__clkdlybuf4s50_1 0.2
report_placed_timing last_eco_shift
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -exact -for_timing -ext_model_file $eco_rules
report_placed_timing last_eco
report_check_types -max_slew -max_capacitance -violators

save_stage $build_dir 13_last_eco
