# ============================================================================
# report.tcl : stage figures
# ============================================================================

proc report_floorplan {plan} {
    set die [[block] getDieArea]
    set macros 0.0
    set taps 0.0
    set cells 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set rows [row_area]
    puts [format "floorplan: die %.2f x %.2f um, aspect %.4f, macros %.0f um2, rows %.0f um2, input gap %.1f um, bay from x %.1f um" \
        [microns [$die dx]] [microns [$die dy]] [expr {double([$die dx]) / [$die dy]}] $macros $rows \
        [dict get $plan input_gap] [dict get $plan bay_west]]
    puts [format "floorplan: cells %.0f um2, taps %.0f um2, utilization of the rows %.1f%%" \
        $cells $taps [expr {100 * ($cells + $taps) / $rows}]]
}

# Worst slack of paths captured by a clock
proc clock_slack {clock side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Setup by clock at the slow corner, hold at both, and the worst paths
proc report_placed_timing {stage} {
    foreach clock {clk trk_clk} {
        puts "$stage: $clock setup [clock_slack $clock max] ns, hold [clock_slack $clock min] ns"
    }
    report_tns -digits 3
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
}
