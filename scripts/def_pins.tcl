# ============================================================================
# def_pins.tcl : die and block pins of a DEF
# ============================================================================

# Returns {die pins}: the die as {x1 y1 x2 y2} and each pin's name ->
# {direction use layer rect}, in um. A signal pin has one shape, with its
# rect absolute; a supply pin keeps only its direction and use. A pin that
# cannot be read is an error, so that no check passes on it.
proc read_def_pins {file} {
    set channel [open $file]
    set units ""
    set die ""
    set entries {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
            if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
                set die [list $x1 $y1 $x2 $y2]
            }
            set inside [regexp {^PINS\s+\d+\s*;} $line]
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s} $line]} {
            lappend entries $line
        } elseif {[llength $entries]} {
            lset entries end "[lindex $entries end] $line"
        }
    }
    close $channel
    if {$units eq "" || [llength $die] != 4 || !$inside} {
        error "$file: no UNITS, DIEAREA or PINS"
    }

    set pins [dict create]
    foreach entry $entries {
        if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
            error "$file: unread pin '$entry'"
        }
        set direction ""
        set use SIGNAL
        regexp {\+\s*DIRECTION\s+(\w+)} $entry -> direction
        regexp {\+\s*USE\s+(\w+)} $entry -> use
        set direction [string tolower $direction]
        if {$use in {POWER GROUND}} {
            dict set pins $name [list $direction $use "" ""]
            continue
        }
        set shapes [regexp -all -inline {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry]
        set places [regexp -all -inline {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry]
        if {[llength $shapes] != 6 || [llength $places] != 4 || [lindex $places 3] ne "N"} {
            error "$file: pin $name has not one shape placed north-up"
        }
        lassign $shapes - layer left bottom right top
        lassign $places - x y
        set rect [lmap value [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]] {
            expr {double($value) / $units}
        }]
        dict set pins $name [list $direction $use $layer $rect]
    }
    set die [lmap value $die { expr {double($value) / $units} }]
    return [list $die $pins]
}

# Edge of the die that a pin's rect touches, or inside
proc pin_edge {rect die} {
    lassign $rect left bottom right top
    lassign $die die_left die_bottom die_right die_top
    if {abs($bottom - $die_bottom) < 0.0005} {
        return south
    }
    if {abs($top - $die_top) < 0.0005} {
        return north
    }
    if {abs($left - $die_left) < 0.0005} {
        return west
    }
    if {abs($right - $die_right) < 0.0005} {
        return east
    }
    return inside
}
