# ============================================================================
# outline.tcl : die size from cell area and target utilization
# ============================================================================

# Standard-cell area of a synthesized netlist, macros aside, and the area
# that the scan swap adds to it, as {cells scan}
proc netlist_area {netlist} {
    set db [ord::get_db]
    set cells 0.0
    set scan 0.0
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s+(sky130_fd_sc_hd__\S+)\s+\S+\s*\(} $line -> name]} continue
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "netlist_area: no view of $name"
        }
        set height [microns [$master getHeight]]
        set cells [expr {$cells + [microns [$master getWidth]] * $height}]
        set twin [scan_twin $name]
        if {$twin ne ""} {
            set scan [expr {$scan + [microns [expr {[[$db findMaster $twin] getWidth] - [$master getWidth]}]] * $height}]
        }
    }
    close $channel
    return [list $cells $scan]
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

# Core less what the block's macro plan blocks for cells, for a die of this
# width and full height less a north strip
proc free_area {width height strip} {
    global core_margin_x core_margin_y
    set top [expr {$height - $strip}]
    set core [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$top - $core_margin_y}]]
    set core_area [expr {($width - 2 * $core_margin_x) * ($top - 2 * $core_margin_y)}]
    return [expr {$core_area - [covered_area [dict get [macro_plan $width $height $strip] blocked] $core]}]
}

# Tap area in a free area: one tap site (0.46 um) for every two tap
# distances of row, taps standing in alternate rows
proc tap_area {free} {
    global tap_distance
    return [expr {$free * 0.46 / (2.0 * $tap_distance)}]
}

# Die {width height}, snapped to sites and rows, at which the estimated
# placed cells fill the target share of the free area
proc size_outline {placed_area} {
    global utilization aspect
    set site_width 0.46
    set row_height 2.72
    set low 500.0
    set high 3000.0
    while {$high - $low > 0.01} {
        set height [expr {($low + $high) / 2}]
        set width [expr {$aspect * $height}]
        set free [free_area $width $height 0.0]
        if {($placed_area + [tap_area $free]) / $free > $utilization} {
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

# Depth of a full-length north strip, in whole rows, that takes a share of
# the free area at full height
proc strip_depth {width height share} {
    set row_height 2.72
    set rows [expr {int(ceil($share * [free_area $width $height 0.0] / $width / $row_height))}]
    return [expr {$rows * $row_height}]
}
