# ============================================================================
# trunks.tcl : copies of clock trunk drivers on the routed layout
# ============================================================================

# Clock trunks (up to 8 pins) whose slew at a load is over the settings'
# aim: a trunk of drive 16 gets a copy of its driver beside it, on the same
# input, which takes the loads on one side; a weaker driver is made drive
# 16. Either halves the load on a driver without a stage more on the way
# to the far loads, so the branches below keep their place in the tree.
proc span_of {points} {
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc clone_clock_trunks {aim} {
    set clones {}
    set swaps {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getITermCount] > 8 || [$net getWire] eq "NULL"} continue
        set name [string map {[ \\[ ] \\]} [$net getName]]
        set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
        set loads [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"]
        if {$driver eq "" || [llength $loads] < 1} continue
        set worst 0.0
        foreach load $loads {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst <= $aim} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} $master -> strength] && $strength < 16} {
            puts [format "clone_clock_trunks: %s at %.3f ns, %s made drive 16" [$net getName] $worst [$inst getName]]
            dict set swaps [$inst getName] sky130_fd_sc_hd__clkbuf_16
            continue
        }
        if {$master ne "sky130_fd_sc_hd__clkbuf_16" || [llength $loads] < 2} {
            puts [format "clone_clock_trunks: %s at %.3f ns left, driven by %s" [$net getName] $worst $master]
            continue
        }
        # The loads in order along the wider side of the net, cut where the
        # larger of the two halves' spans (each with the driver) is least
        set here [pin_location $driver]
        set points [lmap load $loads {pin_location $load}]
        set axis [expr {[span_of [lmap p $points {list [lindex $p 0] 0}]] >= [span_of [lmap p $points {list 0 [lindex $p 1]}]] ? 0 : 1}]
        set order [lsort -real -indices [lmap p $points {lindex $p $axis}]]
        set best {}
        for {set k 1} {$k < [llength $order]} {incr k} {
            set near [lmap i [lrange $order 0 [expr {$k - 1}]] {lindex $points $i}]
            set far  [lmap i [lrange $order $k end] {lindex $points $i}]
            set cost [expr {max([span_of [concat [list $here] $near]], [span_of [concat [list $here] $far]])}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost [lmap i [lrange $order $k end] {
                    set load [lindex $loads $i]
                    list [get_full_name [get_cells -of_objects $load]] [get_property $load lib_pin_name]
                }]]
            }
        }
        lappend clones [list [$net getName] [$inst getName] [lindex $best 1]]
        puts [format "clone_clock_trunks: %s at %.3f ns, %d of %d loads to a copy of %s" \
            [$net getName] $worst [llength [lindex $best 1]] [llength $loads] [$inst getName]]
    }
    resize_routed $swaps
    if {![llength $clones]} return
    edit_routed {
        set nets {}
        foreach clone $clones {
            lassign $clone name driver group
            set inst [[block] findInst $driver]
            set copy [odb::dbInst_create [block] [$inst getMaster] ${driver}_copy]
            lassign [$inst getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set input [[$inst findITerm A] getNet]
            [$copy findITerm A] connect $input
            set net [odb::dbNet_create [block] ${name}_copy]
            $net setSigType CLOCK
            [$copy findITerm X] connect $net
            foreach pin $group {
                lassign $pin load_inst load_pin
                set iterm [[[block] findInst $load_inst] findITerm $load_pin]
                $iterm disconnect
                $iterm connect $net
            }
            lappend nets [$input getName] $name ${name}_copy
        }
        lsort -unique $nets
    }
}
