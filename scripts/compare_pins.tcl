# ============================================================================
# compare_pins.tcl : pin moves from revision 1 to revision 2
# ============================================================================

# Usage: tclsh compare_pins.tcl R1.def R2.def [R2_SETUP.tcl]
# Revision 2 is revision 1's die less a full-length north strip, whose depth
# is north_strip in revision 2's settings (by default this checkout's).
# South, west and east pins keep their shapes exactly. North pins keep their
# x, shape and order and move south by exactly the strip. A pin added, lost,
# or put on another edge, layer or direction fails.
source [file join [file dirname [info script]] def_pins.tcl]

set faults 0

proc fault {message} {
    puts "FAIL $message"
    incr ::faults
}

proc centre {rect} {
    lassign $rect left bottom right top
    return [format "%.3f %.3f" [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc same {a b} {
    return [expr {abs($a - $b) < 0.0005}]
}

lassign $argv first second settings
if {$second eq ""} {
    puts "usage: tclsh compare_pins.tcl R1.def R2.def \[R2_SETUP.tcl\]"
    exit 2
}
if {$settings eq ""} {
    set settings [file join [file dirname [info script]] .. flow kittery_doa_r2 setup.tcl]
}
if {[catch {
    lassign [read_def_pins $first] die1 pins1
    lassign [read_def_pins $second] die2 pins2
    set reader [interp create]
    $reader eval [list source $settings]
    set strip [$reader eval {set north_strip}]
    interp delete $reader
} message]} {
    puts "FAIL cannot read the layouts or the strip depth: $message"
    exit 1
}

# Dies
lassign $die1 left1 bottom1 right1 top1
lassign $die2 left2 bottom2 right2 top2
if {![same $left1 $left2] || ![same $right1 $right2] || ![same $bottom1 $bottom2] || ![same [expr {$top1 - $top2}] $strip]} {
    fault "die ($die1) became ($die2), expected revision 1's less a north strip of $strip um"
}

# Supplies
set supplies1 [lsort [dict keys [dict filter $pins1 script {name pin} { expr {[lindex $pin 1] ne "SIGNAL"} }]]]
set supplies2 [lsort [dict keys [dict filter $pins2 script {name pin} { expr {[lindex $pin 1] ne "SIGNAL"} }]]]
if {$supplies1 ne $supplies2} {
    fault "supply pins {$supplies1} became {$supplies2}"
}

# Signal pins
set moved 0
set kept 0
set north1 {}
set north2 {}
set names [lsort -unique -dictionary [concat [dict keys $pins1] [dict keys $pins2]]]
foreach name $names {
    if {$name in [concat $supplies1 $supplies2]} {
        continue
    }
    if {![dict exists $pins1 $name]} {
        fault "$name: added in revision 2"
        continue
    }
    if {![dict exists $pins2 $name]} {
        fault "$name: lost in revision 2"
        continue
    }
    lassign [dict get $pins1 $name] direction1 - layer1 rect1
    lassign [dict get $pins2 $name] direction2 - layer2 rect2
    set edge1 [pin_edge $rect1 $die1]
    set edge2 [pin_edge $rect2 $die2]
    if {$edge1 eq "north"} {
        lappend north1 [list $name [lindex $rect1 0]]
    }
    if {$edge2 eq "north"} {
        lappend north2 [list $name [lindex $rect2 0]]
    }

    # Expected shape in revision 2
    set expected $rect1
    if {$edge1 eq "north"} {
        lassign $rect1 left bottom right top
        set expected [list $left [expr {$bottom - $strip}] $right [expr {$top - $strip}]]
    }
    set problems {}
    if {$direction1 ne $direction2} {
        lappend problems "direction $direction1 became $direction2"
    }
    if {$layer1 ne $layer2} {
        lappend problems "layer $layer1 became $layer2"
    }
    if {$edge1 ne $edge2} {
        lappend problems "edge $edge1 became $edge2"
    }
    set offset 0
    foreach a $rect2 b $expected {
        if {![same $a $b]} {
            set offset 1
        }
    }
    if {$offset} {
        lappend problems "expected at ([centre $expected]) with revision 1's shape"
    }

    set place "[format %-22s $name] [format %-6s $edge1] ([centre $rect1]) -> ([centre $rect2])"
    if {[llength $problems]} {
        fault "$place: [join $problems {, }]"
    } elseif {$rect1 ne $rect2} {
        puts "moved $place"
        incr moved
    } else {
        incr kept
    }
}

# North order
set order1 [lmap pin [lsort -real -index 1 $north1] { lindex $pin 0 }]
set order2 [lmap pin [lsort -real -index 1 $north2] { lindex $pin 0 }]
if {$order1 ne $order2} {
    fault "north pins changed their order from west to east"
}

set count [expr {[llength $names] - [llength [lsort -unique [concat $supplies1 $supplies2]]]}]
set summary "$count signal pins, $moved north pins moved $strip um south, $kept kept their place, supplies [join $supplies2 ,], $faults faults"
if {$faults} {
    puts "FAIL pins of revision 2 against revision 1: $summary"
    exit 1
}
puts "PASS pins of revision 2 against revision 1: $summary"
