# ============================================================================
# check_views.tcl : agreement of the hand-off views
# ============================================================================

# Usage: tclsh check_views.tcl HANDOFF_DIR REVISION FINAL.def GDS_PINS CORNER...
# The netlist's ports are the reference. The abstract, the final DEF, the
# GDS and the pin table must place each signal pin on the same layer and
# shape, and every view must name the same pins with the same directions.
# Each timing model must time every port that functional mode does not hold
# constant, with the clock tree inside its arcs, and the corners, given from
# slow to fast, must come out faster in that order.
source [file join [file dirname [info script]] def_pins.tcl]

# Ports that functional mode holds at 0: scan_en and test_mode by the
# constraints, and scan_out by its gate on test_mode
set held_ports {scan_en test_mode scan_out*}

# Clocks, and the clock of each other port, first match
set clocks {clk trk_clk}
set port_clocks {m_axis_* trk_clk * clk}

# Output load of the port budgets, at which clock-to-output is read (pF)
set port_load 0.010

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

proc same_rect {a b} {
    if {[llength $a] != 4 || [llength $b] != 4} {
        return 0
    }
    foreach x $a y $b {
        if {abs($x - $y) > 0.0006} {
            return 0
        }
    }
    return 1
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_clock {port} {
    foreach {pattern clock} $::port_clocks {
        if {[string match $pattern $port]} {
            return $clock
        }
    }
    error "no clock for $port"
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Abstract: cell, size and pins (name -> {direction use shapes}), each shape
# {layer x1 y1 x2 y2}
proc read_lef {file} {
    set cell ""
    set size ""
    set pins [dict create]
    set pin ""
    set layer ""
    foreach line [split [read_text $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set cell $name
        } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            dict set pins $pin {"" SIGNAL {}}
        } elseif {$pin eq ""} {
            continue
        } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 0 0 [string tolower $direction]]
        } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
            dict set pins $pin [lreplace [dict get $pins $pin] 1 1 $use]
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            set shapes [lindex [dict get $pins $pin] 2]
            lappend shapes [list $layer $x1 $y1 $x2 $y2]
            dict set pins $pin [lreplace [dict get $pins $pin] 2 2 $shapes]
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    return [list $cell $size $pins]
}

# Netlist: module and ports (name -> direction), buses bit by bit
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

# Pin placement table: port -> {direction edge layer x y}
proc read_pin_table {file} {
    set lines [split [string trim [read_text $file]] \n]
    if {[lindex $lines 0] ne "port,direction,edge,layer,x,y"} {
        error "unexpected header in $file"
    }
    set pins [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
            error "unread line in $file: $line"
        }
        dict set pins [lindex $fields 0] [lrange $fields 1 end]
    }
    return $pins
}

# GDS pin list: top cell and labels (name -> list of {layer x1 y1 x2 y2 drawn})
proc read_gds_pins {file} {
    set lines [split [string trim [read_text $file]] \n]
    if {![regexp {^top (\S+)$} [lindex $lines 0] -> top]} {
        error "no top cell in $file"
    }
    set labels [dict create]
    foreach line [lrange $lines 1 end] {
        if {[llength $line] == 7} {
            lassign $line name layer x1 y1 x2 y2 drawn
            dict lappend labels $name [list $layer $x1 $y1 $x2 $y2 $drawn]
        } elseif {[llength $line] == 4 && [lindex $line 2] eq "none"} {
            lassign $line name layer
            dict lappend labels $name [list $layer none]
        } else {
            error "unread line in $file: $line"
        }
    }
    return [list $top $labels]
}

# Liberty groups as nodes: node(ID,type), node(ID,name), node(ID,attributes)
# and node(ID,children); node 0 holds the file
proc read_liberty_groups {file} {
    global node
    array unset node
    set text [regsub -all {/\*.*?\*/} [read_text $file] ""]
    set pattern {(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;}
    set node(0,type) file
    set node(0,name) ""
    set node(0,attributes) {}
    set node(0,children) {}
    set stack {0}
    set count 0
    foreach {- type name close attribute value complex arguments} [regexp -all -inline $pattern $text] {
        set current [lindex $stack end]
        if {$type ne ""} {
            incr count
            set node($count,type) $type
            set node($count,name) [string trim $name { "}]
            set node($count,attributes) {}
            set node($count,children) {}
            lappend node($current,children) $count
            lappend stack $count
        } elseif {$close ne ""} {
            if {[llength $stack] < 2} {
                error "unbalanced braces in $file"
            }
            set stack [lrange $stack 0 end-1]
        } elseif {$attribute ne ""} {
            dict set node($current,attributes) $attribute [string trim $value { "}]
        } else {
            dict set node($current,attributes) $complex $arguments
        }
    }
    if {[llength $stack] != 1} {
        error "unbalanced braces in $file"
    }
}

proc children {id type} {
    global node
    return [lmap child $node($id,children) { if {$node($child,type) ne $type} continue; set child }]
}

proc attribute {id name} {
    global node
    if {[dict exists $node($id,attributes) $name]} {
        return [dict get $node($id,attributes) $name]
    }
    return ""
}

# Rows of a table's values
proc table_rows {id} {
    set rows {}
    foreach {- row} [regexp -all -inline {"([^"]*)"} [attribute $id values]] {
        lappend rows [lmap value [split $row ,] { string trim $value }]
    }
    return $rows
}

# A delay table read at its first transition and at load x, by linear
# interpolation or extrapolation
proc table_at {id templates x} {
    global node
    set row [lindex [table_rows $id] 0]
    if {$node($id,name) eq "scalar"} {
        return [lindex $row 0]
    }
    set index [dict get $templates $node($id,name)]
    if {![dict exists $index index_2]} {
        return [lindex $row 0]
    }
    if {[dict get $index variable_2] ne "total_output_net_capacitance"} {
        error "table $node($id,name) is not indexed by load"
    }
    set points [split [string trim [dict get $index index_2] { "}] ,]
    set last [expr {[llength $points] - 2}]
    for {set at 0} {$at < $last && [lindex $points $at+1] < $x} {incr at} {}
    lassign [lrange $points $at $at+1] x1 x2
    lassign [lrange $row $at $at+1] y1 y2
    return [expr {$y1 + ($y2 - $y1) * ($x - $x1) / ($x2 - $x1)}]
}

# Timing model: cell, voltage, supplies, pins -> {direction clock}, and arcs
# as a list of {pin related type early value}. Values are read at zero
# transitions: a check's worse edge, a clock tree's rising edge, and a
# delay's later (for an early arc, earlier) edge at the port load.
proc read_liberty {file} {
    global node port_load
    read_liberty_groups $file
    set library [lindex [children 0 library] 0]
    if {$library eq ""} {
        error "no library group in $file"
    }
    set templates [dict create]
    foreach template [children $library lu_table_template] {
        dict set templates $node($template,name) $node($template,attributes)
    }
    set cells [children $library cell]
    if {[llength $cells] != 1} {
        error "not one cell in $file"
    }
    set cell [lindex $cells 0]
    set supplies [lsort [lmap pg [children $cell pg_pin] { set node($pg,name) }]]
    set pins [dict create]
    set arcs {}
    set groups [children $cell pin]
    foreach bus [children $cell bus] {
        lappend groups {*}[children $bus pin]
    }
    foreach pin $groups {
        set name $node($pin,name)
        dict set pins $name [list [attribute $pin direction] [expr {[attribute $pin clock] eq "true"}]]
        foreach timing [children $pin timing] {
            set type [attribute $timing timing_type]
            set values {}
            foreach table $node($timing,children) {
                if {$type in {min_clock_tree_path max_clock_tree_path} && $node($table,type) ne "cell_rise"} {
                    continue
                }
                if {$node($table,type) in {cell_rise cell_fall}} {
                    lappend values [table_at $table $templates $port_load]
                } elseif {$node($table,type) in {rise_constraint fall_constraint}} {
                    lappend values [lindex [table_rows $table] 0 0]
                }
            }
            if {![llength $values]} {
                continue
            }
            set early [expr {[attribute $timing sdf_cond] ne ""}]
            if {$early} {
                set value [tcl::mathfunc::min {*}$values]
            } else {
                set value [tcl::mathfunc::max {*}$values]
            }
            lappend arcs [list $name [attribute $timing related_pin] $type $early $value]
        }
    }
    return [list $node($cell,name) [attribute $library nom_voltage] $supplies $pins $arcs]
}

# Two pin dictionaries by name and direction
proc compare_names {reference reference_name other other_name} {
    dict for {name direction} $reference {
        if {![dict exists $other $name]} {
            fault "$name: in the $reference_name, not in the $other_name"
        } elseif {[lindex [dict get $other $name] 0] ne $direction} {
            fault "$name: $direction in the $reference_name, [lindex [dict get $other $name] 0] in the $other_name"
        }
    }
    foreach name [dict keys $other] {
        if {![dict exists $reference $name]} {
            fault "$name: in the $other_name, not in the $reference_name"
        }
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

lassign $argv folder revision def_file gds_file
set corners [lrange $argv 4 end]
if {$gds_file eq "" || ![llength $corners]} {
    puts "usage: tclsh check_views.tcl HANDOFF_DIR REVISION FINAL.def GDS_PINS CORNER..."
    exit 2
}
set stem [file join $folder $revision]

if {[catch {
    lassign [read_netlist $stem.v] module ports
    lassign [read_netlist ${stem}_lvs.v] lvs_module lvs_ports
    lassign [read_lef $stem.lef] cell size lef_pins
    lassign [read_def_pins $def_file] die def_pins
    lassign [read_gds_pins $gds_file] gds_top gds_labels
    set table_pins [read_pin_table ${stem}_pins.csv]
    set models {}
    foreach corner $corners {
        dict set models $corner [read_liberty ${stem}_$corner.lib]
    }
} message]} {
    puts "FAIL cannot read the views: $message"
    exit 1
}
if {![dict size $ports]} {
    fault "$revision.v: no ports"
}

# Supplies: those of the DEF, as the abstract's power pins
set supplies [lsort [dict keys [dict filter $def_pins script {name pin} { expr {[lindex $pin 1] ne "SIGNAL"} }]]]
set def_signals [dict filter $def_pins script {name pin} { expr {[lindex $pin 1] eq "SIGNAL"} }]
set lef_signals [dict filter $lef_pins script {name pin} { expr {[lindex $pin 1] ni {POWER GROUND}} }]
set lef_supplies [lsort [dict keys [dict filter $lef_pins script {name pin} { expr {[lindex $pin 1] in {POWER GROUND}} }]]]
if {![llength $supplies] || $lef_supplies ne $supplies} {
    fault "supplies: '$supplies' in the DEF, '$lef_supplies' in the abstract"
}

# Netlists
foreach {file name} [list $revision.v $module ${revision}_lvs.v $lvs_module] {
    if {$name ne $cell} {
        fault "$file: module '$name', abstract cell '$cell'"
    }
}
compare_names $ports netlist [dict filter $lvs_ports script {name direction} { expr {$name ni $supplies} }] "LVS netlist"
foreach supply $supplies {
    if {![dict exists $lvs_ports $supply]} {
        fault "$supply: not in the LVS netlist"
    }
}

# Abstract and DEF: names, directions, die, and each signal pin's one shape
compare_names $ports netlist $lef_signals abstract
compare_names $ports netlist $def_signals DEF
foreach axis {width height} lef_value $size def_value [list [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]] {
    if {![string is double -strict $lef_value] || abs($lef_value - $def_value) > 0.0005} {
        fault "die $axis: $lef_value um in the abstract, $def_value um in the DEF"
    }
}
dict for {name pin} $lef_signals {
    if {![dict exists $def_signals $name]} {
        continue
    }
    lassign [dict get $def_signals $name] - - layer rect
    set shapes [lindex $pin 2]
    if {[llength $shapes] != 1 || [lindex $shapes 0 0] ne $layer || ![same_rect [lrange [lindex $shapes 0] 1 end] $rect]} {
        fault "$name: abstract shape [join $shapes {, }], DEF $layer $rect"
    }
}
foreach supply $supplies {
    set layers [lsort -unique [lmap shape [lindex [dict get $lef_pins $supply] 2] { lindex $shape 0 }]]
    if {$layers ne "met5"} {
        fault "$supply: abstract shapes on '$layers', not on met5 alone"
    }
}

# GDS: one label a pin, on the DEF's layer, over a pin shape equal to the
# DEF's and copied onto drawn metal
if {$gds_top ne $cell} {
    fault "GDS: top cell '$gds_top', abstract cell '$cell'"
}
dict for {name labels} $gds_labels {
    if {$name in $supplies} {
        if {[lsort -unique [lmap label $labels { lindex $label 0 }]] ne "met5"} {
            fault "$name: GDS labels not on met5 alone"
        }
        continue
    }
    if {![dict exists $ports $name]} {
        fault "$name: in the GDS, not in the netlist"
        continue
    }
    if {[llength $labels] != 1} {
        fault "$name: [llength $labels] labels in the GDS"
        continue
    }
    lassign [lindex $labels 0] layer x1 y1 x2 y2 drawn
    if {$x1 eq "none"} {
        fault "$name: GDS label over no pin shape"
    } elseif {[dict exists $def_signals $name]} {
        lassign [dict get $def_signals $name] - - def_layer rect
        if {$layer ne $def_layer || ![same_rect [list $x1 $y1 $x2 $y2] $rect] || $drawn ne "drawn"} {
            fault "$name: GDS [lindex $labels 0], DEF $def_layer $rect"
        }
    }
}
foreach name [concat [dict keys $ports] $supplies] {
    if {![dict exists $gds_labels $name]} {
        fault "$name: no label in the GDS"
    }
}

# Pin table: direction, edge, layer and centre of the DEF's shape
compare_names $ports netlist $table_pins "pin table"
dict for {name row} $table_pins {
    if {![dict exists $def_signals $name]} {
        continue
    }
    lassign $row - edge layer x y
    lassign [dict get $def_signals $name] - - def_layer rect
    lassign $rect left bottom right top
    set centre [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    if {$edge ne [pin_edge $rect $die] || $layer ne $def_layer || ![same_rect [list $x $y $x $y] [concat $centre $centre]]} {
        fault "$name: pin table $edge $layer ($x $y), DEF [pin_edge $rect $die] $def_layer ([join $centre])"
    }
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

set previous ""
foreach corner $corners {
    lassign [dict get $models $corner] model_cell voltage model_supplies model_pins arcs
    set name "${revision}_$corner.lib"
    if {$model_cell ne $cell} {
        fault "$name: cell '$model_cell', abstract cell '$cell'"
    }
    if {![regexp {_(\d)v(\d\d)$} $corner -> volts hundredths] || ![string is double -strict $voltage] || abs($voltage - "$volts.$hundredths") > 0.001} {
        fault "$name: nominal voltage '$voltage', not the corner's"
    }
    if {$model_supplies ne $supplies} {
        fault "$name: supplies '$model_supplies', DEF '$supplies'"
    }
    compare_names $ports netlist $model_pins $name

    # Arcs by pin and type: {related early} -> worst value
    set found [dict create]
    foreach arc $arcs {
        lassign $arc pin related type early value
        set key [list $pin $type $related $early]
        if {![dict exists $found $key]} {
            dict set found $key $value
        } elseif {$early} {
            dict set found $key [expr {min($value, [dict get $found $key])}]
        } else {
            dict set found $key [expr {max($value, [dict get $found $key])}]
        }
    }

    # Clock latency
    # Figures: {clock type early} -> {value port}, the worst over the ports
    set figures [dict create]
    foreach clock $clocks {
        if {![dict exists $model_pins $clock] || ![lindex [dict get $model_pins $clock] 1]} {
            fault "$name: $clock is not a clock"
        }
        foreach type {min_clock_tree_path max_clock_tree_path} {
            if {![dict exists $found [list $clock $type "" 0]]} {
                fault "$name: $clock has no $type"
                continue
            }
            dict set figures [list $clock $type 0] [list [dict get $found [list $clock $type "" 0]] $clock]
        }
    }

    # Port arcs: a setup and a hold check on each input, and a late and an
    # early clock-to-output arc on each output, from the port's clock. The
    # late one starts after the clock tree's shortest branch.
    dict for {port direction} $ports {
        if {$port in $clocks || [matches $port $held_ports]} {
            continue
        }
        set clock [port_clock $port]
        if {$direction eq "input"} {
            set needed {setup_rising 0 hold_rising 0}
        } else {
            set needed {rising_edge 0 rising_edge 1}
        }
        foreach {type early} $needed {
            set key [list $port $type $clock $early]
            if {![dict exists $found $key]} {
                fault "$name: $port has no [expr {$early ? {early } : {}}]$type arc from $clock"
                continue
            }
            set value [dict get $found $key]
            set figure [list $clock $type $early]
            if {![dict exists $figures $figure] || ($early ? $value < [lindex [dict get $figures $figure] 0] : $value > [lindex [dict get $figures $figure] 0])} {
                dict set figures $figure [list $value $port]
            }
            set tree [list $clock min_clock_tree_path 0]
            if {$type eq "rising_edge" && !$early && [dict exists $figures $tree] && $value <= [lindex [dict get $figures $tree] 0]} {
                fault "$name: $port clock-to-output [format %.3f $value] ns, within the clock tree's [format %.3f [lindex [dict get $figures $tree] 0]] ns"
            }
        }
    }

    # Corner order: clock trees and late clock-to-output faster than at the
    # corner before
    if {$previous ne ""} {
        dict for {figure value} $figures {
            if {[lindex $figure 1] in {min_clock_tree_path max_clock_tree_path} || [lrange $figure 1 2] eq {rising_edge 0}} {
                if {![dict exists $previous $figure]} {
                    continue
                }
                set before [lindex [dict get $previous $figure] 0]
                set now [lindex $value 0]
                if {$now >= $before} {
                    fault "$name: [lindex $figure 0] [lindex $figure 1] [format %.3f $now] ns, not below the slower corner's [format %.3f $before] ns"
                }
            }
        }
    }
    set previous $figures

    # Figures at zero transitions, outputs at the port load
    foreach clock $clocks {
        set line "model $corner $clock"
        foreach {type early label} {min_clock_tree_path 0 "tree" max_clock_tree_path 0 "to" setup_rising 0 "setup"
                hold_rising 0 "hold" rising_edge 0 "clock-to-output" rising_edge 1 "early"} {
            if {[dict exists $figures [list $clock $type $early]]} {
                lassign [dict get $figures [list $clock $type $early]] value port
                append line [format " %s %.3f" $label $value] [expr {$port eq $clock ? "" : " ($port)"}]
            }
        }
        puts $line
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "views: %s, %d signal pins, supplies %s, die %.2f x %.2f um, %d timing models, %d faults" \
    $revision [dict size $ports] [join $supplies ,] [expr {[lindex $die 2] - [lindex $die 0]}] \
    [expr {[lindex $die 3] - [lindex $die 1]}] [llength $corners] $faults]
if {$faults} {
    puts "FAIL views of $revision disagree"
    exit 1
}
puts "PASS views of $revision"
