# ============================================================================
# track_budget.tcl : band tracks at cuts through the south row
# ============================================================================

# At each cut (the middle of a steering bank) the nets whose pins lie on both
# sides must cross through the band, since the macros block met1 to met4 and
# met5 carries the grid alone. Capacity is the band's met3 tracks, the
# horizontal layer that carries the long buses. met1 is listed apart, since
# the cells use much of it.
source [file join [file dirname [info script]] regions.tcl]

set regions [floorplan_regions]
lassign [dict get $regions band] - band_low - band_high
set height [expr {$band_high - $band_low}]
set met3 [expr {int($height / 0.68)}]
set met1 [expr {int($height / 0.34)}]

# Pin span of every signal net
set spans {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs [microns $x] }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            lappend xs [microns [[$pin getBBox] xMin]]
        }
    }
    if {[llength $xs] > 1} {
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}

report_line [format "band %.1f um high: %d met3 tracks, %d met1 tracks" $height $met3 $met1]
report_line [format "%-8s %10s %10s %8s" cut "x um" "nets" "of met3"]
foreach unit $south_row {
    lassign [box_of [macro_of $unit]] x1 - x2 -
    set cut [expr {($x1 + $x2) / 2}]
    set crossing 0
    foreach span $spans {
        lassign $span low high
        if {$low < $cut && $high > $cut} { incr crossing }
    }
    report_line [format "%-8s %10.1f %10d %7.0f%%" $unit $cut $crossing [expr {100.0 * $crossing / $met3}]]
}
