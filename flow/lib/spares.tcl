# ============================================================================
# spares.tcl : spare cell clusters on the routed layout
# ============================================================================

# Placement rows that hold a point with a margin of row on either side
proc on_row {x y margin} {
    set x [dbu $x]
    set y [dbu $y]
    set margin [dbu $margin]
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x - $margin >= [$box xMin] && $x + $margin <= [$box xMax]} {
            return 1
        }
    }
    return 0
}

# Grid points of one pitch over a box, on the rows, and outside the boxes
# given
proc row_points {box pitch margin skip} {
    lassign $box x1 y1 x2 y2
    lassign $pitch px py
    set points {}
    for {set y [expr {$y1 + $py / 2}]} {$y < $y2} {set y [expr {$y + $py}]} {
        for {set x [expr {$x1 + $px / 2}]} {$x < $x2} {set x [expr {$x + $px}]} {
            set outside 1
            foreach other $skip {
                lassign $other sx1 sy1 sx2 sy2
                if {$x >= $sx1 && $x < $sx2 && $y >= $sy1 && $y < $sy2} {
                    set outside 0
                }
            }
            if {$outside && [on_row $x $y $margin]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Box of a unit's cells, trimmed by a share of them at each side
proc unit_box {unit trim} {
    set xs {}
    set ys {}
    foreach inst [[block] getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int($trim * [llength $xs])}]
    set high [expr {[llength $xs] - 1 - $low}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Cluster points: the control units' boxes at the dense pitch, the rest of
# the core at the plain pitch. Each point carries the area that it serves.
proc spare_points {} {
    global spare_pitch spare_dense_pitch spare_dense_units spare_unit_trim spare_row_margin
    set core [[block] getCoreArea]
    set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
    set dense {}
    set points {}
    foreach unit $spare_dense_units {
        set box [unit_box $unit $spare_unit_trim]
        foreach point [row_points $box $spare_dense_pitch $spare_row_margin $dense] {
            lappend points [concat $point $unit]
        }
        lappend dense $box
    }
    foreach point [row_points $core_box $spare_pitch $spare_row_margin $dense] {
        lappend points [concat $point core]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next scan stage that a net reaches, directly or through the buffers,
# inverters and delay cells of repair: a scan data pin, a lockup latch or a
# scan output gate
proc next_stage {net} {
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match lockup_* [$inst getName]])
                || [string match scan_out_gate_* [$inst getName]]} {
                return $iterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} continue
            set out [[$inst getFirstOutput] getNet]
            if {$out eq "NULL" || [dict exists $seen [$out getName]]} continue
            dict set seen [$out getName] 1
            lappend queue $out
        }
    }
    return ""
}

# Scan flops of each chain in order, from its scan input port
proc chain_flops {chains} {
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[[block] findBTerm scan_in\[$chain\]] getNet]
        set flops {}
        while {1} {
            set stage [next_stage $net]
            if {$stage eq ""} {
                error "spares: chain $chain ends at net [$net getName] without its scan output"
            }
            set inst [$stage getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            if {[[$stage getMTerm] getName] eq "SCD"} {
                lappend flops $inst
            }
            set net [[$inst findITerm Q] getNet]
        }
        lappend orders $flops
    }
    return $orders
}

# Whether a clock pin's net comes from its port through buffers alone
proc ungated_clock {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Slack of a pin of an instance, by the timer
proc pin_slack {inst pin kind} {
    set name [string map {[ \\[ ] \\]} [$inst getName]/$pin]
    return [get_property [get_pins $name] $kind]
}

# Whether a flop's leaf clock net and scan data net can take a spare: the
# spare's load makes the leaf a little later, which costs the paths that
# its registers launch and the hold of those that they capture, and its
# scan hop lengthens the functional net that feeds the flop's scan input.
proc host_has_room {flop setup_room hold_room} {
    global leaf_room
    set leaf [[$flop findITerm CLK] getNet]
    set key [$leaf getName]
    if {![info exists leaf_room($key)]} {
        set leaf_room($key) 1
        foreach iterm [$leaf getITerms] {
            set sink [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || [$sink findITerm D] eq "NULL"} continue
            set out [[$sink getFirstOutput] getMTerm]
            if {[pin_slack $sink [$out getName] slack_max] < $setup_room
                || [pin_slack $sink D slack_min] < $hold_room} {
                set leaf_room($key) 0
                break
            }
        }
    }
    if {!$leaf_room($key)} {
        return 0
    }
    # The scan hop's net: a fast one without macro pins, driven by logic
    # with room and not by a hold pad, whose delay cells drive weakly
    set net [[$flop findITerm SCD] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1
    }
    if {[regexp {__(dlygate|clkdlybuf|dlymetal)} [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 0
        }
    }
    if {![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> strength] || $strength < 2} {
        return 0
    }
    return [expr {[pin_slack [$driver getInst] [[$driver getMTerm] getName] slack_max] >= $setup_room
        && [pin_slack $flop SCD slew_max] <= $::spare_slew_room}]
}

# Scan enable net for a spare: that of the nearest scan flop whose enable
# pin sees an edge within the limit given, so that the spare's wire on it
# is short; none if no such flop is within reach
proc enable_near {flops x y reach limit} {
    set best ""
    set choice ""
    foreach item $flops {
        lassign $item flop fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance > $reach || ($best ne "" && $distance >= $best)} continue
        if {[pin_slack $flop SCE slew_max] > $limit} continue
        set best $distance
        set choice [[$flop findITerm SCE] getNet]
    }
    return $choice
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# One cluster's cells in a small block of rows round its point, for the
# legalizer to take to the nearest free sites. Every input is tied: the
# flops' reset high, everything else low.
proc make_cluster {index x y masters} {
    global spare_tie
    set db [ord::get_db]
    set block [block]
    set name [format spare_%02d $index]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    set counts [dict create]
    foreach master $masters {
        set kind [regsub {^sky130_fd_sc_hd__} $master ""]
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$number]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SCD SCE}} continue
            $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
        }
        lappend cells $inst
    }

    # Three rows round the point, filled from the west
    set row_height 2.72
    set offsets {0 1 -1}
    set widths {0.0 0.0 0.0}
    foreach inst $cells {
        set row [lindex [lsort -real -index 1 [lmap i {0 1 2} { list $i [lindex $widths $i] }]] 0 0]
        set width [microns [[$inst getMaster] getWidth]]
        set cx [expr {$x - 12.0 + [lindex $widths $row]}]
        set cy [expr {$y + [lindex $offsets $row] * $row_height}]
        $inst setLocation [dbu $cx] [dbu $cy]
        $inst setPlacementStatus PLACED
        lset widths $row [expr {[lindex $widths $row] + $width + 0.46}]
    }
    return $cells
}

# A spare flop put into its chain ahead of a flop of the same clock, on
# that flop's leaf clock net, so that its hop from the spare sees no skew,
# and on the scan enable net given. Returns the nets whose pins changed.
proc join_chain {spare flop enable} {
    set data [$flop findITerm SCD]
    set net [$data getNet]
    $data disconnect
    [$spare findITerm SCD] connect $net
    set out [odb::dbNet_create [block] [$spare getName]_Q]
    [$spare findITerm Q] connect $out
    $data connect $out
    set clock [[$flop findITerm CLK] getNet]
    [$spare findITerm CLK] connect $clock
    [$spare findITerm SCE] connect $enable
    return [list [$net getName] [$out getName] [$clock getName] [$enable getName]]
}

# Insert every cluster. The stage's edit: returns the nets whose pins
# changed. The cluster table goes to the file named.
proc insert_spares {table_file} {
    global spare_mix spare_main_clock spare_tracker_clock spare_tracker_flops spare_host_reach spare_setup_room spare_hold_room spare_enable_slew scan_chains
    set masters {}
    foreach {master count} $spare_mix {
        lappend masters {*}[lrepeat $count $master]
    }

    # Chains and the flops that a spare may go ahead of
    set chains [chain_flops $scan_chains]
    set lengths [lmap flops $chains { llength $flops }]
    set hosts {}
    set scan_flops {}
    set chain 0
    foreach flops $chains {
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            lappend scan_flops [list $flop [microns $fx] [microns $fy]]
            if {![ungated_clock [$flop findITerm CLK]] || ![host_has_room $flop $spare_setup_room $spare_hold_room]} continue
            set root [clock_root [$flop findITerm CLK]]
            lassign [$flop getLocation] fx fy
            dict lappend hosts $root [list $flop $chain [microns $fx] [microns $fy]]
        }
        incr chain
    }
    puts "spares: chain lengths $lengths; ungated hosts [llength [dict get $hosts $spare_main_clock]] on $spare_main_clock, [llength [dict get $hosts $spare_tracker_clock]] on $spare_tracker_clock"

    # Tracker-clock spares go to the cluster nearest those hosts' middle
    set tx 0.0
    set ty 0.0
    foreach host [dict get $hosts $spare_tracker_clock] {
        set tx [expr {$tx + [lindex $host 2]}]
        set ty [expr {$ty + [lindex $host 3]}]
    }
    set count [llength [dict get $hosts $spare_tracker_clock]]
    set tx [expr {$tx / $count}]
    set ty [expr {$ty / $count}]

    set points [spare_points]
    set tracker_cluster 0
    set best ""
    set index 0
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set tracker_cluster $index
        }
        incr index
    }

    # Clusters, then each spare flop into the nearest chain hop of its clock
    # whose chain has not yet taken its share
    set limit [expr {int(ceil(double([llength $points]) * 2 * 1.5 / $scan_chains)) + $spare_tracker_flops}]
    set taken [lrepeat $scan_chains 0]
    set used [dict create]
    set nets {}
    set channel [open $table_file w]
    puts $channel "# Spare cell clusters, written by the layout's spare stage (flow/lib/spares.tcl)"
    puts $channel "cluster\tx_um\ty_um\tarea\tcells"
    set index 0
    set total 0
    foreach point $points {
        lassign $point x y area
        set cluster_masters $masters
        if {$index == $tracker_cluster} {
            lappend cluster_masters {*}[lrepeat $spare_tracker_flops sky130_fd_sc_hd__sdfrtp_1]
        }
        # A cluster with no free-running register of its clock within reach,
        # or no scan enable net with room, gets no spare flop: a longer scan
        # hop would load the functional net that it taps
        set near 0
        foreach host [dict get $hosts $spare_main_clock] {
            lassign $host flop chain hx hy
            if {abs($hx - $x) + abs($hy - $y) <= $spare_host_reach && ![dict exists $used [$flop getName]]} {
                incr near
            }
        }
        set enable [enable_near $scan_flops $x $y $spare_host_reach $spare_enable_slew]
        if {$near < 2 || $enable eq ""} {
            set cluster_masters [lsearch -all -inline -not $cluster_masters *sdfrtp*]
            puts "spares: [format spare_%02d $index] has no host or scan enable with room within $spare_host_reach um and gets no spare flop"
        }
        set cells [make_cluster $index $x $y $cluster_masters]
        set flops [lsearch -all -inline -glob [lmap c $cells { $c getName }] *sdfrtp*]
        set position 0
        foreach name $flops {
            set spare [[block] findInst $name]
            set clock [expr {$index == $tracker_cluster && $position >= [llength $flops] - $spare_tracker_flops ? $spare_tracker_clock : $spare_main_clock}]
            set choice ""
            set best ""
            foreach host [dict get $hosts $clock] {
                lassign $host flop chain hx hy
                if {[lindex $taken $chain] >= $limit || [dict exists $used [$flop getName]]} continue
                set distance [expr {abs($hx - $x) + abs($hy - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set choice $host
                }
            }
            if {$choice eq ""} {
                error "spares: no chain hop left for $name"
            }
            lassign $choice flop chain
            dict set used [$flop getName] 1
            lset taken $chain [expr {[lindex $taken $chain] + 1}]
            lappend nets {*}[join_chain $spare $flop $enable]
            puts [format "spares: %s on %s, chain %d ahead of %s, %.0f um away" $name $clock $chain [$flop getName] $best]
            incr position
        }
        lappend nets [format spare_%02d_high $index] [format spare_%02d_low $index]
        set kinds [dict create]
        foreach cell $cells {
            dict incr kinds [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] ""]
        }
        puts $channel [format "%s\t%.1f\t%.1f\t%s\t%s" [format spare_%02d $index] $x $y $area \
            [join [lmap {kind number} $kinds { list $kind $number }] ", "]]
        incr total [llength $cells]
        incr index
    }
    close $channel
    set final [lmap length $lengths extra $taken { expr {$length + $extra} }]
    puts "spares: $index clusters, $total cells, spare flops by chain $taken, chain lengths $final"
    return [lsort -unique $nets]
}
