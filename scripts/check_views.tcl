# ============================================================================
# check_views.tcl : agreement of the hand-off views
# ============================================================================

# Usage: tclsh check_views.tcl HANDOFF_DIR REVISION FINAL.def CORNER...
# Every view must name the same signal pins with the same directions, the
# abstract must have the die's size, and every timing model both clocks.

set faults 0

proc fault {message} {
    puts "FAIL $message"
    incr ::faults
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Abstract: cell name, size and pins (name -> {direction use})
proc read_lef {file} {
    set cell ""
    set size ""
    set pins [dict create]
    set pin ""
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set cell $name
        } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            dict set pins $pin {"" SIGNAL}
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [string tolower $direction]]
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $use]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    return [list $cell $size $pins]
}

# Text of a group's own attributes, without its nested groups
proc own_attributes {text start} {
    set depth 1
    set own ""
    for {set index $start} {$depth > 0 && $index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
        } elseif {$depth == 1} {
            append own $character
        }
    }
    return $own
}

# Timing model: cell name, pins (name -> direction), clock pins, supply pins
proc read_liberty {file} {
    set text [read_text $file]
    set cell ""
    regexp {\mcell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell
    set pins [dict create]
    set clocks {}
    foreach {match name} [regexp -all -inline -indices {\mpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $text] {
        set own [own_attributes $text [expr {[lindex $match 1] + 1}]]
        set name [string range $text {*}$name]
        set direction ""
        regexp {direction\s*:\s*(\w+)} $own -> direction
        dict set pins $name $direction
        if {[regexp {clock\s*:\s*true} $own]} {
            lappend clocks $name
        }
    }
    set supplies [lsort [regexp -all -inline {\mpg_pin\s*\(\s*"?[^")]+"?\s*\)} $text]]
    set supplies [lmap supply $supplies { regsub {pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $supply {\1} }]
    return [list $cell $pins $clocks $supplies]
}

# Netlist: module name and ports (name -> direction), buses bit by bit
proc read_netlist {file} {
    set module ""
    set ports [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {$module eq "" && [regexp {^\s*module\s+(\S+)} $line -> module]} {
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[dict size $ports] > 0 && [string trim $line] ne ""} {
            break
        }
    }
    close $channel
    return [list $module $ports]
}

# Pin placement table: pin -> direction
proc read_pin_table {file} {
    set lines [split [string trim [read_text $file]] \n]
    if {[lindex $lines 0] ne "pin,direction,layer,edge,x,y"} {
        error "unexpected header in $file"
    }
    set pins [dict create]
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] name direction
        dict set pins $name $direction
    }
    return $pins
}

# Die of a DEF in microns
proc read_die {file} {
    set channel [open $file]
    set units ""
    set die ""
    while {$die eq "" && [gets $channel line] >= 0} {
        regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
            set die [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
        }
    }
    close $channel
    if {$units eq "" || $die eq ""} {
        error "no UNITS or DIEAREA in $file"
    }
    return $die
}

# Two pin dictionaries, name and direction
proc compare_pins {reference reference_name other other_name} {
    foreach name [lsort -dictionary [dict keys $reference]] {
        if {![dict exists $other $name]} {
            fault "$name: in $reference_name, not in $other_name"
        } elseif {[dict get $other $name] ne [dict get $reference $name]} {
            fault "$name: [dict get $reference $name] in $reference_name, [dict get $other $name] in $other_name"
        }
    }
    foreach name [lsort -dictionary [dict keys $other]] {
        if {![dict exists $reference $name]} {
            fault "$name: in $other_name, not in $reference_name"
        }
    }
}

lassign $argv folder revision def_file
set corners [lrange $argv 3 end]
if {$folder eq "" || $def_file eq "" || ![llength $corners]} {
    puts "usage: tclsh check_views.tcl HANDOFF_DIR REVISION FINAL.def CORNER..."
    exit 2
}
set stem [file join $folder $revision]

if {[catch {
    lassign [read_lef $stem.lef] cell size lef_pins
    set die [read_die $def_file]
    lassign [read_netlist $stem.v] module netlist_ports
    lassign [read_netlist ${stem}_lvs.v] lvs_module lvs_ports
    set table_pins [read_pin_table ${stem}_pins.csv]
    set models {}
    foreach corner $corners {
        dict set models $corner [read_liberty ${stem}_$corner.lib]
    }
} message]} {
    puts "FAIL cannot read the views: $message"
    exit 1
}

# Abstract against the die
if {$cell eq "" || $size eq "" || ![dict size $lef_pins]} {
    fault "$stem.lef: no MACRO, SIZE or PIN"
}
foreach axis {width height} lef_value $size def_value $die {
    if {![string is double -strict $lef_value] || abs($lef_value - $def_value) > 0.0005} {
        fault "die $axis: $lef_value um in the abstract, $def_value um in the DEF"
    }
}

# Signal and supply pins of the abstract
set signals [dict create]
set supplies {}
dict for {name attributes} $lef_pins {
    lassign $attributes direction use
    if {$use in {POWER GROUND}} {
        lappend supplies $name
    } else {
        dict set signals $name $direction
    }
}
set supplies [lsort $supplies]

# Netlists
if {$module ne $cell} {
    fault "$revision.v: module '$module', abstract cell '$cell'"
}
compare_pins $signals abstract $netlist_ports netlist
if {$lvs_module ne $cell} {
    fault "${revision}_lvs.v: module '$lvs_module', abstract cell '$cell'"
}
set lvs_signals [dict filter $lvs_ports script {name direction} { expr {$name ni $supplies} }]
compare_pins $signals abstract $lvs_signals "LVS netlist"
foreach supply $supplies {
    if {![dict exists $lvs_ports $supply]} {
        fault "$supply: in abstract, not in LVS netlist"
    }
}

# Pin placement
compare_pins $signals abstract $table_pins "pin table"

# Timing models
foreach corner $corners {
    lassign [dict get $models $corner] model_cell model_pins clocks model_supplies
    set name "${revision}_$corner.lib"
    if {$model_cell ne $cell} {
        fault "$name: cell '$model_cell', abstract cell '$cell'"
    }
    compare_pins $signals abstract $model_pins $name
    foreach clock {clk trk_clk} {
        if {$clock ni $clocks} {
            fault "$name: $clock is not a clock"
        }
    }
    if {[lsort $model_supplies] ne $supplies} {
        fault "$name: supplies '$model_supplies', abstract '$supplies'"
    }
}

puts [format "views: %s, %d signal pins, supplies %s, die %.2f x %.2f um, %d timing models, %d faults" \
    $revision [dict size $signals] [join $supplies ,] {*}$die [llength $corners] $faults]
if {$faults} {
    puts "FAIL views of $revision disagree"
    exit 1
}
puts "PASS views of $revision"
