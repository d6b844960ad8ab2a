# ============================================================================
# clock_report.tcl : clock insertion delay and skew per clock
# ============================================================================

# Reads the stage REPORT_STAGE of BUILD_DIR with the built tree, on
# placement estimates or, with REPORT_WIRES=global_routing, on the global
# route. Late arrivals are the slow corner's, early ones the fast corner's,
# derates included. Registers on port paths are held to the mean arrival of their
# clock: within 2% of the period or 0.3 ns, macros 3% or 0.5 ns.
source [file join [file dirname [info script]] .. flow lib stage.tcl]
open_stage $build_dir $env(REPORT_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists env(REPORT_WIRES)] && $env(REPORT_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Tree cells: clock buffers and inverters that drive clock nets, and gates
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set counts [dict create buffers 0 gates 0]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__clk(buf|inv|dlybuf)} $master] && [clock_driver $inst]} {
        dict incr counts buffers
    } elseif {[string match *sdlclkp* $master]} {
        dict incr counts gates
    }
}
puts [format "tree cells: %d clock buffers and inverters, %d clock gates" [dict get $counts buffers] [dict get $counts gates]]

set data_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n}]
set data_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set port_names {}
foreach path [find_timing_paths -from $data_inputs -group_path_count 10000 -endpoint_path_count 1] {
    lappend port_names [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to $data_outputs -group_path_count 10000 -endpoint_path_count 10000] {
    lappend port_names [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_names [lsort -unique $port_names]

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

foreach clock {clk trk_clk} {
    set period [get_property [get_clocks $clock] period]
    foreach side {max min} corner {slow fast} {
        set all {}
        set ports {}
        set macros {}
        set worst_slew 0.0
        foreach pin [all_registers -clock $clock -clock_pins] {
            # Tied clock pins of the unused SRAM ports have no arrival
            set arrival [get_property $pin arrival_${side}_rise]
            if {$arrival eq "" || abs($arrival) > 1e6} continue
            set cell [get_cells -of_objects $pin]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_${side}_rise])}]
            if {[string match *sky130_sram* [get_property $cell ref_name]]} {
                lappend macros [list [get_full_name $cell] $arrival]
                continue
            }
            lappend all $arrival
            if {[get_full_name $cell] in $port_names} {
                lappend ports [list [get_full_name $cell] $arrival]
            }
        }
        set average [mean $all]
        puts [format "clock %-8s %-4s registers %6d  insertion %.3f - %.3f ns  mean %.3f  skew %.3f ns  clock pin slew %.3f ns" \
            $clock $corner [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $average \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $worst_slew]
        foreach {kind members share floor} [list ports $ports 0.02 0.3 macros $macros 0.03 0.5] {
            if {![llength $members]} continue
            set limit [expr {max($share * $period, $floor)}]
            set worst ""
            set offset 0.0
            foreach member $members {
                lassign $member name arrival
                if {abs($arrival - $average) >= abs($offset)} {
                    set offset [expr {$arrival - $average}]
                    set worst $name
                }
            }
            puts [format "clock %-8s %-4s %-6s %5d  worst offset from mean %+.3f ns (limit %.3f) at %s%s" \
                $clock $corner $kind [llength $members] $offset $limit $worst [expr {abs($offset) > $limit ? "  FAIL" : ""}]]
        }
    }
}

# What the derates on the clock paths cost the ten worst setup paths of clk:
# their slack with the derates, and again with none on the clock network
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
set costs {}
foreach end $ends {
    lassign $end pin slack start
    set plain [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    lappend costs [expr {$plain - $slack}]
    puts [format "derate cost %.3f ns, slack %.3f ns, from %s to %s" [expr {$plain - $slack}] $slack $start [get_full_name $pin]]
}
if {[llength $costs]} {
    puts [format "derate cost on the ten worst paths: mean %.3f ns, largest %.3f ns" \
        [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}] [tcl::mathfunc::max {*}$costs]]
} else {
    puts "derate cost: FAIL, no setup paths found"
    exit 1
}
