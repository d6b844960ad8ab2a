# ============================================================================
# stage_last_eco.tcl : last repair on the layout with its spares
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
source [block_file last_eco.tcl]
source [file join $flow_dir clock_pass.tcl]
source [file join $flow_dir nets.tcl]
source [file join $flow_dir trunks.tcl]
open_stage $build_dir 12_spares
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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

# Nets of the kinds that the settings name, over the ECO's slew aim, whose
# wire runs over twice their span plus 100 um are routed again alone, with
# every other net in place, and held under that length. Revision 2's
# nets so taken round left shorts in the crowded band that the next routes
# did not clear when routed again all at once (28 nets), or held to 1.5
# times their span (4 nets; run record r18).
proc reroute_slow_nets {kinds} {
    global eco_slew_aim signal_layers eco_rules
    if {![llength $kinds]} return
    lassign [split $signal_layers -] bottom_layer top_layer
    set_max_transition $eco_slew_aim [current_design]
    set nets {}
    foreach pin [limit_violators max_slew] {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        set wire [$net getWire]
        if {[$net getSigType] ni $kinds || $wire eq "NULL"} continue
        set span [net_half_perimeter $net]
        if {[microns [$wire getLength]] > 2.0 * $span + 100} {
            dict set nets [$net getName] $span
        }
    }
    dict for {name span} $nets {
        puts [format "reroute_slow_nets: %s, %.0f um of wire for a span of %.0f um" $name \
            [microns [[[[block] findNet $name] getWire] getLength]] $span]
    }
    if {![dict size $nets]} return
    global_route -start_incremental
    dict for {name span} $nets {
        set_net_routing -max_length [expr {2.0 * $span + 100}] [get_nets [string map {[ \\[ ] \\]} $name]]
        odb::dbWire_destroy [[[block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    dict for {name span} $nets {
        puts [format "reroute_slow_nets: %s routed again, %.0f um" $name [microns [[[[block] findNet $name] getWire] getLength]]]
    }
    extract_parasitics -exact -for_timing -ext_model_file $eco_rules
}
reroute_slow_nets $last_reroute_kinds

# The spare flops' loads and scan wires on their hosts' leaves took two
# leaves of revision 1 from under the last clock pass's aim to 0.26 ns at
# ss (156 ps at tt in sign-off): their pins get a clock buffer as there.
firm_clock_pins $clock_pin_slew $tap_reach
extract_parasitics -exact -for_timing -ext_model_file $eco_rules

if {$last_trunk_slew ne ""} {
    clone_clock_trunks $last_trunk_slew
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

# Capture registers that still miss setup, with the settings' room on
# their paths out and hold room on their inputs, get a clock buffer of
# their own, and the rounds run again
if {$last_capture_room ne ""} {
    extract_parasitics -exact -for_timing -ext_model_file $eco_rules
    skew_failing_captures 0.0 $last_capture_room $last_skew_hold $skew_hold_room
    eco_round $last_eco_rounds {}
}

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
