# ============================================================================
# nets.tcl : net spans and clock nets routed again
# ============================================================================

# Half perimeter of a net's pins, in microns
proc net_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [microns [expr {$dx + $dy}]]
}

# Nets of the given kinds whose wire runs over ratio times their span plus
# slack um are routed again alone, with every other net in place, and held
# near their span.
proc reroute_long_nets {ratio slack bottom_layer top_layer {kinds CLOCK}} {
    set long {}
    set before 0
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ni $kinds || $wire eq "NULL"} {
            continue
        }
        set span [net_half_perimeter $net]
        set length [microns [$wire getLength]]
        if {$length > $ratio * $span + $slack} {
            if {[$net getSigType] eq "CLOCK"} {
                puts [format "clock net %s: %.0f um of wire for a span of %.0f um" [$net getName] $length $span]
            }
            set before [expr {$before + $length}]
            lappend long $net
        }
    }
    puts [format "nets routed round: %d, %.0f um of wire" [llength $long] $before]
    if {![llength $long]} {
        return
    }
    global_route -start_incremental
    foreach net $long {
        set_net_routing -max_length [expr {1.5 * [net_half_perimeter $net] + 20}] [get_nets [$net getName]]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    set after 0
    foreach net $long {
        set length [microns [[$net getWire] getLength]]
        set after [expr {$after + $length}]
        if {[$net getSigType] eq "CLOCK"} {
            puts [format "clock net %s routed again: %.0f um" [$net getName] $length]
        }
    }
    puts [format "nets routed round, routed again: %.0f um of wire" $after]
}
