# ============================================================================
# check_layout.tcl : placed design and flow settings against floorplan targets
# ============================================================================

# Checks the DEF in LAYOUT_DEF, with the revision's settings in BLOCK_DIR:
# outline, utilization, keep-outs, pin sides, macro rows, scan chains and
# routing layers. Exits 1 on any failure.
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. flow lib scan.tcl]

set passed 0
set failed 0
proc verdict {name good detail} {
    global passed failed
    puts [format "%-4s %-12s %s" [expr {$good ? "PASS" : "FAIL"}] $name $detail]
    if {$good} { incr passed } else { incr failed }
}

set regions [floorplan_regions]
lassign [dict get $regions die] - - width height

# Nets that a net reaches through the buffers and inverter pairs that repair
# put on its wire, and through the test_mode gates of the scan outputs
proc buffered_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $found} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# The scan input, or lockup latch input, that a chain's net leads to
proc chain_successor {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match lockup_* [[$iterm getInst] getName]])} {
                return $iterm
            }
        }
    }
    return ""
}

# Whether a net reaches a port through buffers
proc reaches_port {net port} {
    foreach reached [buffered_nets $net] {
        if {$port in [lmap bterm [$reached getBTerms] { $bterm getName }]} {
            return 1
        }
    }
    return 0
}

# Outline: revision 1 is a 4:1 rectangle; revision 2 is held to it by the
# pin comparison
if {![info exists strip_share]} {
    set ratio [expr {$width / $height}]
    verdict outline [expr {$ratio >= 3.99 && $ratio <= 4.01}] [format "aspect %.4f" $ratio]
}

# Utilization at placement, before the clock tree, within 5 points of the
# revision's figure. Decap, which a final layout holds, counts as fill.
set cells 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *__decap_* [$master getName]]} continue
    set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set rows 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [microns [$box dx]] * [microns [$box dy]]}]
}
set use [expr {$cells / $rows}]
verdict utilization [expr {abs($use - $expected_use) <= 0.05}] [format "%.1f%% against %.0f%%" [expr {100 * $use}] [expr {100 * $expected_use}]]

# Macro rows: orientation, order, edge strips and channels
set faults {}
foreach {units orient} [list $south_row MX $north_row R0] {
    set east 0.0
    foreach unit $units {
        set inst [macro_of $unit]
        lassign [box_of $inst] x1 y1 x2 y2
        if {[$inst getOrient] ne $orient} { lappend faults "$unit is [$inst getOrient]" }
        if {$east > 0 && $x1 - $east < [lindex $channels end] - 0.01} { lappend faults "$unit channel [format %.1f [expr {$x1 - $east}]]" }
        if {$orient eq "MX" && $y1 < $edge_strip - 0.01} { lappend faults "$unit strip [format %.1f $y1]" }
        if {$orient eq "R0" && $height - $y2 < $edge_strip - 0.01} { lappend faults "$unit strip [format %.1f [expr {$height - $y2}]]" }
        set east $x2
    }
}
verdict macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults ", "] : "both rows in order, oriented, strips and channels kept"}]

# Keep-outs: no cell over a macro, its halo, its edge strip or a channel
set keep_outs {}
foreach units [list $south_row $north_row] {
    set previous ""
    foreach unit $units {
        lassign [box_of [macro_of $unit]] x1 y1 x2 y2
        set low [expr {$y1 < $height / 2 ? 0.0 : $y1 - $band_halo}]
        set high [expr {$y1 < $height / 2 ? $y2 + $band_halo : $height}]
        lappend keep_outs [list [expr {$x1 - $band_halo}] $low [expr {$x2 + $band_halo}] $high]
        if {$previous ne ""} {
            lappend keep_outs [list [lindex $previous 2] $y1 $x1 $y2]
        }
        set previous [list $x1 $y1 $x2 $y2]
    }
}
set inside_count 0
set example ""
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of $inst]
    foreach keep_out $keep_outs {
        if {[overlap $box $keep_out] > 0} {
            incr inside_count
            set example [$inst getName]
            break
        }
    }
}
verdict keep-outs [expr {$inside_count == 0}] [expr {$inside_count ? "$inside_count cells inside, such as $example" : "no cell inside [llength $keep_outs] keep-outs"}]

# Pin sides
set faults {}
set gap_east [lindex [dict get $regions gap] 2]
set bay_west [lindex [dict get $regions bay] 0]
foreach {patterns side} [list $input_pins south $report_pins north $west_pins west] {
    foreach port [get_ports $patterns] {
        set name [get_name $port]
        set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $side {
            south { set good [expr {$y < 1.0 && $x < $gap_east}] }
            north { set good [expr {$y > $height - 1.0 && $x > $bay_west}] }
            west  { set good [expr {$x < 1.0 && $y < $height / 2}] }
        }
        if {!$good} { lappend faults "$name at [format {%.1f %.1f} $x $y]" }
    }
}
verdict pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : "input stream south-west, reports north over the bay, clocks, reset and test west below half height"}]

# Scan chains, once stitched: each from scan_in to scan_out, every scan flop
# once, lengths within 2%, a lockup latch at each change of clock and no
# chain ending on a synchronizer's first stage
set flops {}
set looped 0
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend flops $inst
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { incr looped }
}
if {$looped == [llength $flops]} {
    verdict chains 1 "not stitched yet ([llength $flops] scan flops)"
} else {
    set faults {}
    set lengths {}
    set seen 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[[block] findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set clock ""
        set last ""
        while {[set next [chain_successor $net]] ne ""} {
            set inst [$next getInst]
            if {[[$next getMTerm] getName] eq "SCD"} {
                set this [clock_root [$inst findITerm CLK]]
                if {$clock ne "" && $this ne $clock && ![string match lockup_* [$last getName]]} {
                    lappend faults "chain $chain changes clock at [$inst getName] without a lockup latch"
                }
                set clock $this
                incr length
            }
            set last $inst
            set net [[$inst findITerm Q] getNet]
        }
        if {![reaches_port $net scan_out\[$chain\]]} {
            lappend faults "chain $chain does not reach scan_out\[$chain\] after $length flops ending [$last getName]"
        }
        if {$last ne "" && [string match *stage1* [$last getName]]} {
            lappend faults "chain $chain ends on [$last getName]"
        }
        lappend lengths $length
        incr seen $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.02 * $shortest} { lappend faults "lengths $lengths" }
    if {$seen != [llength $flops]} { lappend faults "$seen of [llength $flops] scan flops in chains" }
    verdict chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : "$scan_chains chains of $shortest to $longest flops"}]
}

# Routing layers: the flow's settings, the pins, the grid and any wiring
set faults {}
if {$signal_layers ne "met1-met4"} { lappend faults "signal layers $signal_layers" }
if {[lindex [split $clock_layers -] end] ni {met3 met4}} { lappend faults "clock layers $clock_layers" }
foreach layer [list $pin_horizontal $pin_vertical] {
    if {$layer ni {met2 met3}} { lappend faults "pin layer $layer" }
}
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set length [microns [expr {max([$box getDX], [$box getDY])}]]
            if {$layer ni {met1 met4 met5} && $length > 10.0} { lappend faults "grid strap on $layer" }
        }
    }
}
set channel [open $env(LAYOUT_DEF)]
regexp {\nNETS\s+\d+\s*;(.*?)\nEND NETS} [read $channel] -> nets
close $channel
if {[regexp {(?:ROUTED|NEW)\s+met5\s} $nets]} { lappend faults "signal wiring on met5" }
set faults [lsort -unique $faults]
verdict layers [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : "signals met1 to met4, pins met2 and met3, grid met1, met4 and met5"}]

puts "check_layout: $passed passed, $failed failed"
exit [expr {$failed > 0}]
