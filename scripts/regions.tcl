# ============================================================================
# regions.tcl : floorplan regions of a placed DEF
# ============================================================================

# Reads the kit's views and the DEF named by LAYOUT_DEF, with the settings of
# the revision in BLOCK_DIR.
source [file join [file dirname [info script]] .. flow lib kit.tcl]
source $env(BLOCK_DIR)/setup.tcl
read_physical [file join [file dirname $env(LAYOUT_DEF)] views]
read_def $env(LAYOUT_DEF)

# A line of a script's report, also kept in the file named by REPORT
proc report_line {text} {
    puts $text
    if {[info exists ::env(REPORT)]} {
        set channel [open $::env(REPORT) a]
        puts $channel $text
        close $channel
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Macro boxes by unit, each row from west to east
proc row_boxes {units} {
    set boxes {}
    foreach unit $units {
        lappend boxes $unit [box_of [macro_of $unit]]
    }
    return $boxes
}

# Die and the regions between the macro rows: the band, the north-east bay,
# the input gap at the south-west corner and the pockets under the shorter
# north-row macros
proc floorplan_regions {} {
    global south_row north_row band_halo
    set die [[block] getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set south [row_boxes $south_row]
    set north [row_boxes $north_row]
    set band_low [expr {max(0.0, [tcl::mathfunc::max {*}[lmap {unit box} $south { lindex $box 3 }]]) + $band_halo}]
    set band_high [expr {[tcl::mathfunc::min {*}[lmap {unit box} $north { lindex $box 1 }]] - $band_halo}]
    set bay_west [expr {[tcl::mathfunc::max {*}[lmap {unit box} $north { lindex $box 2 }]] + $band_halo}]
    set gap_east [expr {[tcl::mathfunc::min {*}[lmap {unit box} $south { lindex $box 0 }]] - $band_halo}]
    return [dict create \
        die     [list 0.0 0.0 $width $height] \
        band    [list 0.0 $band_low $width $band_high] \
        bay     [list $bay_west $band_high $width $height] \
        gap     [list 0.0 0.0 $gap_east $band_low] \
        pockets [list 0.0 $band_high $bay_west $height]]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}]
}
