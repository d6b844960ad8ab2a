# ============================================================================
# floorplan.tcl : kittery_doa revision 2, less the north strip
# ============================================================================

source [file join [file dirname [info script]] .. kittery_doa floorplan.tcl]

# Depth of the north strip from revision 1's free area at the same die width
proc north_shift {width height} {
    global strip_share core_margin_x core_margin_y
    set row_height 2.72
    set core [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
    set core_area [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
    set free [expr {$core_area - [covered_area [dict get [macro_plan $width $height 0.0] blocked] $core]}]
    set rows [expr {int(ceil($strip_share * $free / $width / $row_height))}]
    return [expr {$rows * $row_height}]
}
