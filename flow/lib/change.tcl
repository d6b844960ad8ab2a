# ============================================================================
# change.tcl : metal-only changes with the spare cells
# ============================================================================

# A change is a list of gates, each with a spare master, an output net and
# its inputs by pin. An input names a net of the base layout or the output
# of another gate of the change. Each gate takes the unused spare of its
# master nearest the pins that it joins; no cell is added, removed or moved.

# Register of the base netlist by its RTL name: synthesis appends the
# register's kind after a dollar sign, and the database escapes brackets
proc register_named {name} {
    foreach inst [[block] getInsts] {
        if {[string map {\\ ""} [lindex [split [$inst getName] \$] 0]] eq $name} {
            return $inst
        }
    }
    error "change: no register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Cell that drives a net, through buffers and pairs of inverters, with the
# net that it drives
proc logic_source {net} {
    set parity 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $net]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|dlygate)_} $master]} {
            set net [pin_net $inst A]
        } elseif {[regexp {__(inv|clkinv)_} $master]} {
            set parity [expr {!$parity}]
            if {$parity} {
                set inverted $net
            }
            set net [pin_net $inst A]
        } else {
            break
        }
    }
    if {$parity} {
        return [list "" $inverted]
    }
    return [list $inst $net]
}

# Input nets of the cell that drives a register's pin, by the master of the
# logic behind each (buffers and inverter pairs passed)
proc fanin_by_kind {register pin} {
    set driver [lindex [logic_source [pin_net $register $pin]] 0]
    if {$driver eq ""} {
        error "change: no logic drives [$register getName]/$pin"
    }
    set found {}
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [logic_source [$iterm getNet]] source net
        set kind [expr {$source eq "" ? "" : [regsub {^sky130_fd_sc_hd__([a-z0-9]+)_[0-9]+$} [[$source getMaster] getName] {\1}]}]
        lappend found [list [[$iterm getMTerm] getName] $kind $net]
    }
    return $found
}

# The one input net whose logic is of the kind given; an error unless there
# is exactly one
proc fanin_of_kind {register pin kind} {
    set nets [lmap item [fanin_by_kind $register $pin] {
        expr {[lindex $item 1] eq $kind ? [lindex $item 2] : [continue]}
    }]
    if {[llength $nets] != 1} {
        error "change: [$register getName]/$pin has [llength $nets] inputs from $kind"
    }
    return [lindex $nets 0]
}

# Slack at an output pin, by the timer
proc driver_slack {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property [get_pins $name] slack_max]
}

# Where to tap a signal: the nets of its buffer tree that carry it with a
# parity allowed (0 uninverted, 1 inverted). Of those with room (slack over
# the floor given, and a slew at the slow corner under branch_slew at their
# driver) it takes the one whose driver reaches the point best: distance
# from the net's nearest pin (where the new branch leaves the net) over
# drive strength, since a drive-1 output at 0.2 ns meets the 0.5 ns limit
# on about branch_reach um of added wire, a stronger one on proportionally
# more, and one with less room under the limit on less. A register's own
# output is often weak and critical, and a long tap there slows every path
# that it starts. tap_point gives the net; tap_either gives the net, its
# parity and its reach ratio (1.0 at the reach).
set branch_slew 0.30
set branch_reach 70.0
set branch_limit 0.5
proc drive_strength {inst} {
    if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> strength]} {
        return 1
    }
    return [expr {max($strength, 1)}]
}
proc driver_slew {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property [get_pins $name] slew_max]
}
# The nets of a signal's buffer tree with the parities allowed, each with
# its driver's slack, slew, drive strength and place; kept for each net
proc tap_candidates {net parities} {
    set key [list [$net getName] $parities]
    if {[info exists ::tap_cache($key)]} {
        return $::tap_cache($key)
    }
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {$parity in $parities} {
            set driver [$net getFirstOutput]
            lappend found [list $net [driver_slack $driver] [driver_slew $driver] \
                [drive_strength [$driver getInst]] [lmap iterm [$net getITerms] { place_of [$iterm getInst] }] $parity]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} $master -> kind]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out eq "NULL"} continue
                lappend queue [list $out [expr {$kind in {inv clkinv} ? !$parity : $parity}]]
            }
        }
    }
    set ::tap_cache($key) $found
    return $found
}

proc tap_either {net point floor {parities {0 1}}} {
    set scored {}
    foreach item [tap_candidates $net $parities] {
        lassign $item candidate slack slew strength places parity
        set distance ""
        foreach place $places {
            set here [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
            if {$distance eq "" || $here < $distance} {
                set distance $here
            }
        }
        set room [expr {max(0.1, ($::branch_limit - $slew) / ($::branch_limit - 0.2))}]
        lappend scored [list $candidate $slack $slew [expr {$distance / ($::branch_reach * $strength * $room)}] $parity]
    }
    foreach item [lsort -real -index 3 $scored] {
        lassign $item candidate slack slew ratio parity
        if {$slack >= $floor && $slew <= $::branch_slew} {
            return [list $candidate $parity $ratio]
        }
    }
    # With no room anywhere, the best reach among those with the most slack
    set most [lindex [lsort -real -decreasing -index 1 $scored] 0 1]
    foreach item [lsort -real -index 3 $scored] {
        lassign $item candidate slack slew ratio parity
        if {$slack >= $most - 0.05} {
            return [list $candidate $parity $ratio]
        }
    }
}

proc tap_point {net point floor} {
    return [lindex [tap_either $net $point $floor {0}] 0]
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Where a net's driver stands
proc net_place {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "change: net [$net getName] has no driver"
    }
    return [place_of [$driver getInst]]
}

# Spare cells of a master that are still unused: every input on a tie net
proc unused_spares {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            if {![string match spare_*_low [[$iterm getNet] getName]] && ![string match spare_*_high [[$iterm getNet] getName]]} {
                set free 0
            }
        }
        if {$free} {
            lappend found $inst
        }
    }
    return $found
}

proc nearest {insts point} {
    set best ""
    set choice ""
    foreach inst $insts {
        lassign [place_of $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set choice $inst
        }
    }
    return $choice
}

# Spare clusters by their tie cells: name and place
proc spare_clusters {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match spare_*_tie [$inst getName]]} {
            lappend found [list [string range [$inst getName] 0 end-4] [place_of $inst]]
        }
    }
    return $found
}

# Spares of one cluster, when the change names one for the cell
proc in_cluster {insts clusters name} {
    if {![dict exists $clusters $name]} {
        return $insts
    }
    set prefix [dict get $clusters $name]_
    return [lmap inst $insts { expr {[string match $prefix* [$inst getName]] ? $inst : [continue]} }]
}

# Length of a spare flop's scan hop: the farthest load of its output
proc hop_length {inst} {
    lassign [place_of $inst] x y
    set longest 0.0
    foreach iterm [[pin_net $inst Q] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [place_of [$iterm getInst]] lx ly
        set longest [expr {max($longest, abs($lx - $x) + abs($ly - $y))}]
    }
    return $longest
}

# Make the change. gates: name master {pin input ...} output, where an
# input is a net or gate:NAME, and output is a net to drive (a load pin
# given as INST/PIN is moved onto the gate's output) or "" for a new net.
# Flops: name master {pin input ...} clock_root; they keep their clock,
# scan data and scan enable, their output net takes the name given, and they
# are taken nearest the drivers of the nets in near. clusters may name a
# cluster for a gate or flop; its spare then comes from that cluster, and a
# flop there is the one with the shortest scan hop, whose output has the
# most room for the change's loads. Returns the nets whose pins changed.
proc apply_change {gates flops near {clusters {}}} {
    set changed {}
    set cell [dict create]
    set output [dict create]
    set taken [dict create]

    # Flops first: the spare flops of the main clock nearest their inputs
    set points [lmap net $near { net_place $net }]
    foreach {name master inputs root} $flops {
        set spares [lmap inst [in_cluster [unused_spares $master] $clusters $name] {
            expr {[clock_root [$inst findITerm CLK]] eq $root && ![dict exists $taken $inst] ? $inst : [continue]}
        }]
        if {[dict exists $clusters $name]} {
            set inst [lindex [lsort -real -index 1 [lmap spare $spares { list $spare [hop_length $spare] }]] 0 0]
        } else {
            set inst [nearest $spares [centre $points]]
        }
        if {$inst eq ""} {
            error "change: no unused $master on $root left for $name"
        }
        dict set taken $inst 1
        dict set cell $name $inst
        # The database escapes the brackets of a register's name, as the
        # netlist writers need; an unescaped one reads as a bus bit there.
        set net [pin_net $inst Q]
        $net rename [string map {[ \\[ ] \\]} $name]
        lappend changed [$net getName]
        dict set output $name $net
        puts [format "change: %s is %s at (%.1f, %.1f)" $name [$inst getName] {*}[place_of $inst]]
    }

    # Gates in order, each nearest the pins of its inputs that are placed
    # already and of the loads that it takes over
    foreach {name master inputs load} $gates {
        set points {}
        foreach {pin input} $inputs {
            if {[string match gate:* $input]} {
                set other [string range $input 5 end]
                if {[dict exists $cell $other]} {
                    lappend points [place_of [dict get $cell $other]]
                }
            } else {
                lappend points [net_place $input]
            }
        }
        if {$load ne ""} {
            lappend points [place_of [lindex $load 0]]
        }
        set spares [lmap inst [in_cluster [unused_spares $master] $clusters $name] {
            expr {[dict exists $taken $inst] ? [continue] : $inst}
        }]
        set inst [nearest $spares [centre $points]]
        if {$inst eq ""} {
            error "change: no unused $master left for $name"
        }
        dict set taken $inst 1
        dict set cell $name $inst
        set net [odb::dbNet_create [block] $name]
        [$inst getFirstOutput] connect $net
        dict set output $name $net
        lappend changed $name
    }

    # Two passes that move each gate to the free spare nearest all the pins
    # that it joins, its loads included
    set users [dict create]
    foreach {name master inputs load} $gates {
        foreach {pin input} $inputs {
            if {[string match gate:* $input]} {
                dict lappend users [string range $input 5 end] $name
            }
        }
    }
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach {name master inputs load} $gates {
            set points {}
            foreach {pin input} $inputs {
                if {[string match gate:* $input]} {
                    lappend points [place_of [dict get $cell [string range $input 5 end]]]
                } else {
                    lappend points [net_place $input]
                }
            }
            if {$load ne ""} {
                lappend points [place_of [lindex $load 0]]
            }
            foreach user [expr {[dict exists $users $name] ? [dict get $users $name] : {}}] {
                lappend points [place_of [dict get $cell $user]]
            }
            set own [dict get $cell $name]
            dict unset taken $own
            set spares [lmap inst [in_cluster [unused_spares $master] $clusters $name] {
                expr {[dict exists $taken $inst] ? [continue] : $inst}
            }]
            set inst [nearest $spares [centre $points]]
            dict set taken $inst 1
            if {$inst ne $own} {
                dict set cell $name $inst
                [$own getFirstOutput] disconnect
                [$inst getFirstOutput] connect [dict get $output $name]
            }
        }
    }
    foreach {name master inputs load} $gates {
        puts [format "change: %s is %s at (%.1f, %.1f)" $name [[dict get $cell $name] getName] {*}[place_of [dict get $cell $name]]]
    }

    # Wiring: each input leaves its tie net for its source
    foreach {name master inputs extra} [concat $flops $gates] {
        set inst [dict get $cell $name]
        foreach {pin input} $inputs {
            if {[string match gate:* $input]} {
                set net [dict get $output [string range $input 5 end]]
            } else {
                set net $input
            }
            set iterm [$inst findITerm $pin]
            lappend changed [[$iterm getNet] getName] [$net getName]
            $iterm disconnect
            $iterm connect $net
        }
    }

    # Loads taken over by a gate's output
    foreach {name master inputs load} $gates {
        if {$load eq ""} continue
        lassign $load inst pin
        set iterm [$inst findITerm $pin]
        lappend changed [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [dict get $output $name]
    }
    return [lsort -unique $changed]
}

# Route the changed nets alone: their wires are taken up, the global router
# gives them guides, and the detailed router joins their pins. Cells, fill
# and the other nets' wires stay.
proc route_changed {nets} {
    global signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    foreach name $nets {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::build_dir/change_drc.rpt -verbose 1
    check_antennas -report_file $::build_dir/change_antenna.rpt
}
