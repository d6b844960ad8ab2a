# ============================================================================
# compare_pins.tcl : pin moves from revision 1 to revision 2
# ============================================================================

# Usage: tclsh compare_pins.tcl R1.def R2.def
# South and west pins keep their coordinates and layers. North pins keep x,
# layer and order and move south by the strip that revision 2 cedes. Any
# other move, and any pin that one revision lacks, fails.

# Signal pins of a DEF: name -> {layer x y}, with the die's top edge
proc read_pins {file} {
    set text [read [set channel [open $file]]]
    close $channel
    regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> - - - top
    regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> section
    set pins [dict create]
    foreach entry [regexp -all -inline {\n\s*-\s+\S+\s+\+\s+NET[^;]*;} $section] {
        if {[regexp {USE (POWER|GROUND)} $entry]} continue
        regexp -- {-\s+(\S+)} $entry -> name
        regexp {LAYER\s+(\S+)} $entry -> layer
        regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y
        dict set pins $name [list $layer $x $y]
    }
    return [list $top $pins]
}

lassign $argv first second
lassign [read_pins $first] top1 pins1
lassign [read_pins $second] top2 pins2
set shift [expr {$top1 - $top2}]
set faults 0

foreach name [lsort -unique [concat [dict keys $pins1] [dict keys $pins2]]] {
    if {![dict exists $pins1 $name] || ![dict exists $pins2 $name]} {
        puts "FAIL $name: in one revision only"
        incr faults
        continue
    }
    lassign [dict get $pins1 $name] layer1 x1 y1
    lassign [dict get $pins2 $name] layer2 x2 y2
    set expected [expr {$y1 >= $top1 - 1000 ? $y1 - $shift : $y1}]
    if {$layer1 ne $layer2 || $x1 != $x2 || $y2 != $expected} {
        puts "FAIL $name: $layer1 ($x1 $y1) became $layer2 ($x2 $y2), expected ($x1 $expected)"
        incr faults
    }
}

puts "pins: [dict size $pins1] compared, north edge moved by $shift database units, $faults faults"
exit [expr {$faults > 0}]
