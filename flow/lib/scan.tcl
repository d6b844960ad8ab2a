# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# Scan twin of each flop kind, same drive strength; the twin keeps every pin
# and adds SCD (scan data) and SCE (scan enable).
set scan_kinds {
    dfxtp sdfxtp  dfrtp sdfrtp  dfstp sdfstp  dfrtn sdfrtn
    dfxbp sdfxbp  dfrbp sdfrbp  dfsbp sdfsbp  dfbbp sdfbbp  dfbbn sdfbbn
    edfxtp sedfxtp  edfxbp sedfxbp
}

proc scan_twin {master} {
    global scan_kinds
    if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master -> kind size]} {
        return ""
    }
    if {![dict exists $scan_kinds $kind]} {
        return ""
    }
    return sky130_fd_sc_hd__[dict get $scan_kinds $kind]_$size
}

# Every flop becomes its scan twin under the same name and region, with SCE
# on scan_en. SCD takes the flop's own output until the chains are stitched
# after placement. The twin has more pins, so the instance is made anew,
# before placement.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [block]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
        incr count
    }
    global_connect
    return $count
}

# Clock port that a register pin reaches back through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
                set source [$inst findITerm CLK]
                if {$source eq "NULL"} {
                    set source [$inst findITerm A]
                }
            }
        }
        if {$source eq "" || $source eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

# Flops of one clock in serpentine order: columns of the given width, up the
# even columns and down the odd ones
proc serpentine {flops column} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $index $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Output net of a pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# Lockup latch from one clock to the next: transparent while the launching
# clock is low, so the receiving flop sees the data half a cycle later.
proc lockup_latch {name from_flop} {
    set latch [odb::dbInst_create [block] [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] $name]
    $latch setLocation {*}[$from_flop getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect [output_net $from_flop Q]
    [$latch findITerm GATE_N] connect [[$from_flop findITerm CLK] getNet]
    return $latch
}

# Flops shared out among chains column by column, so that every chain runs
# the whole length of the die: within each column, the flops in order of
# height go to the chains from the lowest to the highest, each taking its
# share of what it still needs. Each chain then loops: out to the east
# through the upper half of its flops in each column, and back to the west
# through the lower half, so that both its ends lie near the scan ports on
# the west edge. Returns one ordered list of flops for each chain.
proc loop_chains {flops needs column} {
    set columns {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend columns [expr {int($x / $column)}] [list $inst $y]
    }
    set left [llength $flops]
    set chains [llength $needs]
    set parts [lrepeat $chains {}]
    foreach index [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 1 [dict get $columns $index]]
        set count [llength $members]
        # Largest remainders: each chain's share of this column by its need
        set shares {}
        set given 0
        set fractions {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            set ideal [expr {double([lindex $needs $chain]) * $count / $left}]
            lappend shares [expr {int($ideal)}]
            incr given [expr {int($ideal)}]
            lappend fractions [list $chain [expr {$ideal - int($ideal)}]]
        }
        foreach item [lrange [lsort -real -decreasing -index 1 $fractions] 0 [expr {$count - $given - 1}]] {
            lset shares [lindex $item 0] [expr {[lindex $shares [lindex $item 0]] + 1}]
        }
        set low 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set share [lindex $shares $chain]
            set part [lmap item [lrange $members $low [expr {$low + $share - 1}]] { lindex $item 0 }]
            set half [expr {$share / 2}]
            set out [lrange $part $half end]
            set back [lrange $part 0 $half-1]
            if {$index % 2} {
                set out [lreverse $out]
            } else {
                set back [lreverse $back]
            }
            set lists [lindex $parts $chain]
            lappend lists [list $index $out $back]
            lset parts $chain $lists
            lset needs $chain [expr {[lindex $needs $chain] - $share}]
            incr low $share
        }
        incr left -$count
    }
    set orders {}
    foreach lists $parts {
        set out {}
        set back {}
        foreach item $lists {
            lassign $item index part_out part_back
            lappend out {*}$part_out
            set back [concat $part_back $back]
        }
        lappend orders [concat $out $back]
    }
    return $orders
}

# Stitch the scan flops into chains of equal length by location. The scan
# ports all stand on the west edge, so each chain loops the length of the
# die and back (loop_chains). Chains cut from one serpentine across the die
# ended up to 4.2 mm from their scan_out pins, and those wires, routed
# round the macros at twice their length, broke the slew limit at the slow
# corner. Chains start and end on the main clock; the other clock's flops
# form one run inside the chain at the height of their middle, between two
# lockup latches. No chain ends on the first stage of a synchronizer.
proc stitch_chains {chains main_clock column} {
    set block [block]
    set main {}
    set other {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[clock_root [$inst findITerm CLK]] eq $main_clock} {
            lappend main $inst
        } else {
            lappend other $inst
        }
    }
    set column [dbu $column]
    set total [expr {[llength $main] + [llength $other]}]
    set counts {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend counts [expr {round(($chain + 1) * double($total) / $chains) - round($chain * double($total) / $chains)}]
    }

    # The chain at the height of the other clock's middle gives up as many
    # of the main clock's flops as the run has.
    set host 0
    if {[llength $other]} {
        set other [serpentine $other $column]
        lassign [[lindex $other [expr {[llength $other] / 2}]] getLocation] cx cy
        set heights [lsort -integer [lmap inst $main { lindex [$inst getLocation] 1 }]]
        set below 0
        foreach y $heights { if {$y < $cy} { incr below } }
        set host [expr {min($chains - 1, $below * $chains / [llength $main])}]
    }
    set needs $counts
    lset needs $host [expr {[lindex $counts $host] - [llength $other]}]
    set loops [loop_chains $main $needs $column]

    # The run goes where the host's loop passes nearest to its middle, away
    # from the loop's ends.
    if {[llength $other]} {
        set loop [lindex $loops $host]
        set best ""
        set place 2
        for {set index 2} {$index < [llength $loop] - 2} {incr index} {
            lassign [[lindex $loop $index] getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set place $index
            }
        }
        lset loops $host [concat [lrange $loop 0 $place-1] $other [lrange $loop $place end]]
    }

    set latches 0
    set lengths {}
    set chain 0
    foreach flops $loops {
        set tail [lindex $flops end]
        if {[string match *stage1* [$tail getName]]} {
            set flops [lreplace $flops end-1 end $tail [lindex $flops end-1]]
        }
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        set previous_clock $main_clock
        set last ""
        foreach inst $flops {
            set clock [clock_root [$inst findITerm CLK]]
            if {$last ne "" && $clock ne $previous_clock} {
                set latch [lockup_latch lockup_${chain}_$latches $last]
                set previous [output_net $latch Q]
                incr latches
            }
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [output_net $inst Q]
            set previous_clock $clock
            set last $inst
        }

        # The chain's last output drives its scan output port in place of the
        # tie cell that held it low, through an AND with test_mode. The chains
        # end on datapath flops without reset, so the port is held low in
        # functional mode, as in the RTL.
        set port [$block findBTerm scan_out\[$chain\]]
        set tied [$port getNet]
        foreach pin [$tied getITerms] {
            set tie [$pin getInst]
            $pin disconnect
            if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
        }
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] scan_out_gate_$chain]
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
        [$gate findITerm X] connect $tied
        lappend lengths [llength $flops]
        incr chain
    }
    puts "stitch: [llength $main] $main_clock flops, [llength $other] others, $latches lockup latches, chain lengths $lengths"
}
