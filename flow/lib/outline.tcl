# ============================================================================
# outline.tcl : die size from cell area and target utilization
# ============================================================================

# Standard-cell area of the netlist, macros aside
proc cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# Area that the scan swap adds
proc scan_growth {} {
    set db [ord::get_db]
    set growth 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set other [$db findMaster $twin]
            set growth [expr {$growth + [microns [expr {[$other getWidth] - [$master getWidth]}]] * [microns [$master getHeight]]}]
        }
    }
    return $growth
}

# Area of rectangles {x1 y1 x2 y2} inside a box, overlaps counted once
proc covered_area {rects box} {
    lassign $box bx1 by1 bx2 by2
    set xs [list $bx1 $bx2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        lappend xs [expr {max($bx1, min($bx2, $x1))}] [expr {max($bx1, min($bx2, $x2))}]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list [expr {max($by1, $y1)}] [expr {min($by2, $y2)}]]
            }
        }
        set top -1e9
        set height 0.0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            set low [expr {max($low, $top)}]
            if {$high > $low} {
                set height [expr {$height + $high - $low}]
                set top $high
            }
        }
        set area [expr {$area + ($right - $left) * $height}]
    }
    return $area
}

# Die {width height}, snapped to sites and rows, at which the estimated
# placed cells fill the target share of the free area. The free area is the
# core less what the block's macro plan blocks for cells at that size.
proc size_outline {placed_area} {
    global utilization aspect core_margin_x core_margin_y tap_cell tap_distance
    set site_width 0.46
    set row_height 2.72
    set tap_share [expr {$site_width * $row_height / (2.0 * $tap_distance * $row_height)}]
    set low 500.0
    set high 3000.0
    while {$high - $low > 0.01} {
        set height [expr {($low + $high) / 2}]
        set width [expr {$aspect * $height}]
        set core [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
        set core_area [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
        set free [expr {$core_area - [covered_area [dict get [macro_plan $width $height 0.0] blocked] $core]}]
        set taps [expr {$free * $tap_share}]
        if {($placed_area + $taps) / $free > $utilization} {
            set low $height
        } else {
            set high $height
        }
    }
    set rows [expr {int(ceil($high / $row_height))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int(round($aspect * $height / $site_width))}]
    return [list [expr {$sites * $site_width}] $height]
}
