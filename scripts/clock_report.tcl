# ============================================================================
# clock_report.tcl : clock insertion delay and skew per clock
# ============================================================================

# Reads the stage REPORT_STAGE of BUILD_DIR with the built tree. Late
# arrivals are the slow corner's, early ones the fast corner's, derates
# included. Registers on port paths are held to the mean arrival of their
# clock: within 2% of the period or 0.3 ns, macros 3% or 0.5 ns.
source [file join [file dirname [info script]] .. flow lib stage.tcl]
open_stage $build_dir $env(REPORT_STAGE)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
