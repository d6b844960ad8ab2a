# ============================================================================
# power_sources.tcl : supply feed points at the met5 straps' ends
# ============================================================================

# Usage: tclsh power_sources.tcl LAYOUT.def
# Prints the [power] sources of the sign-off configuration: each met5 strap
# of VDD and VSS is fed 1 um inside its west and east ends, where the block's
# neighbours in the slot can reach it.
set channel [open [lindex $argv 0]]
set net ""
set points [dict create VDD {} VSS {}]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale]} continue
    if {[regexp {^\s*- (VDD|VSS)\s} $line -> net]} continue
    if {[string match "END SPECIALNETS*" $line]} break
    if {$net eq "" || ![regexp {met5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) } $line -> x1 y x2]} continue
    set y [expr {$y / double($scale)}]
    dict lappend points $net [format {["met5", %.2f, %.2f]} [expr {$x1 / double($scale) + 1.0}] $y]
    dict lappend points $net [format {["met5", %.2f, %.2f]} [expr {$x2 / double($scale) - 1.0}] $y]
}
close $channel

dict for {net list} $points {
    puts "sources.$net = \[\n    [join $list ",\n    "],\n\]"
}
