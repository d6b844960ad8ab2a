# ============================================================================
# trace_chains.tcl : scan chains traced through a gate netlist
# ============================================================================

# Each chain's length and polarity go to the plusargs file for the testbench.
if {$argc != 2} {
    puts "TRACE FAIL usage: trace_chains.tcl NETLIST PLUSARGS_FILE"
    exit 1
}
lassign $argv netlist_file args_file
set chains 8
set spread_limit 0.02
set main_clock clk

# Cells that the chains may pass through between two scan stages, with their
# input, output and whether they invert
set passing {
    buf     {A X 0}  bufbuf  {A X 0}  clkbuf  {A X 0}  dlygate4sd1 {A X 0}
    dlygate4sd2 {A X 0}  dlygate4sd3 {A X 0}  dlymetal6s2s {A X 0}
    dlymetal6s4s {A X 0}  dlymetal6s6s {A X 0}  clkdlybuf4s15 {A X 0}
    clkdlybuf4s18 {A X 0}  clkdlybuf4s25 {A X 0}  clkdlybuf4s50 {A X 0}
    inv     {A Y 1}  clkinv  {A Y 1}  bufinv  {A Y 1}  clkinvlp {A Y 1}
}

# Netlist
set channel [open $netlist_file]
set text [read $channel]
close $channel

set instance_count 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+(?: )?)$} $statement -> port net]} {
        lappend loads([string trim $net]) [list PORT $port]
        continue
    }
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
        set bits [list $name]
        if {$high ne ""} {
            set bits {}
            for {set bit $low} {$bit <= $high} {incr bit} { lappend bits $name\[$bit\] }
        }
        foreach bit $bits {
            set ports($bit) $direction
            if {$direction eq "output"} { lappend loads($bit) [list PORT $bit] }
        }
        continue
    }
    if {![regexp {^(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} continue
    incr instance_count
    set kind($name) ""
    regexp {^sky130_fd_sc_hd__(\w+?)_\d+$} $master -> kind($name)
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^\s()]+)?\s*\)} $body] {
        set net [string trim $net]
        if {$net eq ""} continue
        dict set pins($name) $pin $net
        if {[string match {[QXY]*} $pin] || $pin eq "GCLK"} {
            set driver($net) [list $name $pin]
        } else {
            lappend loads($net) [list $name $pin]
        }
    }
}
if {$instance_count == 0 || ![info exists ports(scan_in\[0\])]} {
    puts "TRACE FAIL no instances or no scan ports read from $netlist_file"
    exit 1
}

proc is_flop {name} {
    global kind
    return [regexp {^s?e?df} $kind($name)]
}

proc is_scan_flop {name} {
    global kind
    return [regexp {^(sdf|sedf)} $kind($name)]
}

# Scan stages that a net reaches through buffers, inverters and the scan
# output gates: flop scan inputs, lockup latch inputs and scan outputs, each
# with its polarity
proc stops {net invert} {
    global loads kind passing pins
    set found {}
    if {![info exists loads($net)]} { return $found }
    foreach load $loads($net) {
        lassign $load name pin
        if {$name eq "PORT"} {
            if {[string match scan_out* $pin]} { lappend found [list PORT $pin $invert] }
        } elseif {[is_scan_flop $name] && $pin eq "SCD"} {
            lappend found [list $name SCD $invert]
        } elseif {$kind($name) eq "dlxtn" && $pin eq "D"} {
            lappend found [list $name D $invert]
        } elseif {[string match scan_out_gate_* $name] && $pin eq "A"} {
            lappend found {*}[stops [dict get $pins($name) X] $invert]
        } elseif {[dict exists $passing $kind($name)]} {
            lassign [dict get $passing $kind($name)] input output inverting
            if {$pin ne $input} continue
            if {![dict exists $pins($name) $output]} continue
            lappend found {*}[stops [dict get $pins($name) $output] [expr {$invert ^ $inverting}]]
        }
    }
    return $found
}

# Clock port that a clock pin reaches back through buffers and clock gates
proc clock_port {net} {
    global driver ports pins
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists ports($net)]} { return $net }
        if {![info exists driver($net)]} { return "" }
        set source [lindex $driver($net) 0]
        foreach pin {CLK A} {
            if {[dict exists $pins($source) $pin]} {
                set net [dict get $pins($source) $pin]
                break
            }
        }
    }
    return ""
}

# Chains
set failures 0
set lengths {}
set traced {}
set arguments {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net scan_in\[$chain\]
    set invert 0
    set flops {}
    set latches 0
    set others 0
    set previous_clock $main_clock
    set bridged 1
    set end ""
    set fault ""
    while {$end eq "" && $fault eq ""} {
        set next [stops $net $invert]
        if {[llength $next] != 1} {
            set fault "[llength $next] scan stages after net $net"
            break
        }
        lassign [lindex $next 0] name pin invert
        if {$name eq "PORT"} {
            set end $pin
        } elseif {[dict exists $traced $name]} {
            set fault "$name reached twice"
        } elseif {$pin eq "D"} {
            dict set traced $name $chain
            incr latches
            set bridged 1
            set net [dict get $pins($name) Q]
        } else {
            dict set traced $name $chain
            set clock [clock_port [dict get $pins($name) CLK]]
            if {$clock ne $main_clock} { incr others }
            if {$clock ne $previous_clock && !$bridged} {
                set fault "clock changes from $previous_clock to $clock at $name without a lockup latch"
            }
            set previous_clock $clock
            set bridged 0
            lappend flops $name
            if {![dict exists $pins($name) Q]} {
                set fault "$name has no Q net"
                break
            }
            set net [dict get $pins($name) Q]
        }
    }

    set length [llength $flops]
    set tail [lindex $flops end]
    if {$fault eq "" && $end ne "scan_out\[$chain\]"} {
        set fault "ends at $end"
    }
    if {$fault eq "" && [string match *stage1* $tail]} {
        set fault "ends on synchronizer first stage $tail"
    }
    if {$fault eq ""} {
        puts [format "TRACE PASS chain %d: %d flops, %d on other clocks, %d lockup latches, %s to %s%s" \
            $chain $length $others $latches scan_in\[$chain\] $end [expr {$invert ? ", inverted" : ""}]]
    } else {
        puts [format "TRACE FAIL chain %d: %d flops, %s" $chain $length $fault]
        incr failures
    }
    lappend lengths $length
    lappend arguments +chain_length$chain=$length +chain_invert$chain=$invert
}

# Lengths, and flops left off every chain
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest - $shortest > $spread_limit * $shortest} {
    puts "TRACE FAIL chain lengths $lengths differ by more than [expr {$spread_limit * 100}]%"
    incr failures
} else {
    puts "TRACE PASS chain lengths $lengths, from $shortest to $longest"
}

set off_chain {}
foreach name [array names kind] {
    if {[is_flop $name] && ![dict exists $traced $name]} { lappend off_chain $name }
}
if {[llength $off_chain]} {
    puts "TRACE FAIL [llength $off_chain] flops on no chain, such as [lrange [lsort $off_chain] 0 4]"
    incr failures
} else {
    puts "TRACE PASS every flop is on a chain ([dict size $traced] stages)"
}

set channel [open $args_file w]
puts $channel [join $arguments \n]
close $channel
exit [expr {$failures > 0}]
