# ============================================================================
# utilization.tcl : cell utilization of the outline and of each region
# ============================================================================

# Utilization is standard-cell area (cells, buffers, clock tree, taps; no fill
# or decap) over the area of the placement rows, which is the core less the
# macros and every keep-out around them.
source [file join [file dirname [info script]] regions.tcl]

set regions [floorplan_regions]
set cells [dict create]
set rows [dict create]
foreach name [concat total [dict keys $regions]] {
    dict set cells $name 0.0
    dict set rows $name 0.0
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
    lassign [box_of $inst] x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    dict set cells total [expr {[dict get $cells total] + $area}]
    dict for {name box} $regions {
        if {$name ne "die" && [inside [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $box]} {
            dict set cells $name [expr {[dict get $cells $name] + $area}]
        }
    }
}
foreach row [[block] getRows] {
    set box [$row getBBox]
    set row_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    dict set rows total [expr {[dict get $rows total] + [overlap $row_box [dict get $regions die]]}]
    dict for {name region} $regions {
        if {$name ne "die"} {
            dict set rows $name [expr {[dict get $rows $name] + [overlap $row_box $region]}]
        }
    }
}

lassign [dict get $regions die] - - width height
report_line [format "outline   %8.2f x %7.2f um, aspect %.4f" $width $height [expr {$width / $height}]]
report_line [format "%-9s %12s %12s %7s" region "cells um2" "rows um2" util]
foreach name {total band bay gap pockets} {
    set free [dict get $rows $name]
    report_line [format "%-9s %12.0f %12.0f %6.1f%%" $name [dict get $cells $name] $free \
        [expr {$free > 0 ? 100 * [dict get $cells $name] / $free : 0}]]
}
