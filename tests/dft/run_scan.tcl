# ============================================================================
# run_scan.tcl : scan shift simulation of a layout DEF
# ============================================================================

lassign $argv def work mode
set chains 8
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. tools tools.tcl]
set models [file join $here .. .. tb models]
set build_jobs [expr {[info exists env(THREADS)] ? $env(THREADS) : 3}]

proc finish {passed failed} {
    puts "scan: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc cannot {reason} {
    puts "SCAN FAIL $reason"
    finish 0 1
}

proc run {step log args} {
    if {[catch {exec {*}$args >& $log}]} {
        cannot "$step failed, see $log"
    }
}

# With "netlist" the run stops once the netlist is written.
if {$def eq "" || $work eq ""} { cannot "usage: run_scan.tcl DEF WORK_DIR \[netlist\]" }
if {![file isfile $def]} { cannot "no layout DEF $def" }
file mkdir $work

# Netlist, from a copy of the DEF, which the flow may rewrite meanwhile
file copy -force $def $work/layout.def
set netlist $work/kittery_doa.v
file delete $netlist
set started [clock seconds]
run "netlist writing" $work/netlist.log {*}[tools::layout_script $here/write_netlist.tcl \
    [list SCAN_DEF=$work/layout.def SCAN_NETLIST=$netlist]]
if {![file isfile $netlist]} { cannot "no netlist written, see $work/netlist.log" }
puts "netlist $netlist from $def ([expr {[clock seconds] - $started}] s)"
if {$mode eq "netlist"} { exit 0 }

# Chains traced through the netlist. A structural fault still leaves the
# lengths that were found, so the shift runs and shows its effect too.
set started [clock seconds]
set trace_failed [catch {exec tclsh $here/trace_chains.tcl $netlist $work/chains.args 2>@1} trace]
regsub {\nchild process exited abnormally$} $trace {} trace
puts $trace
puts "trace ([expr {[clock seconds] - $started}] s)"
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![regexp "TRACE (PASS|FAIL) chain $chain: (\\d+) flops,? (\[^\n\]*)" $trace -> verdict length detail]} {
        cannot "chain $chain not traced"
    }
    set traced($chain) [list $verdict $length $detail]
}

# Shift simulation of the netlist with the kit's cell models
set started [clock seconds]
file delete -force $work/obj
set sources [list $kit/primitives.v $kit/sky130_fd_sc_hd.v {*}[glob $models/*.v] $netlist $here/kittery_scan_tb.sv]
run "simulator build" $work/simulator_build.log {*}[tools::netlist_build $build_jobs kittery_scan_tb $work/obj scan_sim $sources]
puts "simulator build ([expr {[clock seconds] - $started}] s)"

set started [clock seconds]
set channel [open $work/chains.args]
set plusargs [split [string trim [read $channel]]]
close $channel
catch {exec {*}[tools::netlist_run $work/obj scan_sim $plusargs] >& $work/shift.log}
set channel [open $work/shift.log]
set shift [read $channel]
close $channel
puts "shift ([expr {[clock seconds] - $started}] s)"
if {![regexp {SCAN (PASS|FAIL) all|SCAN FAIL \d+ of} $shift]} {
    cannot "shift simulation did not finish, see $work/shift.log"
}

# One verdict a chain, then the checks of the whole netlist
set passed 0
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign $traced($chain) verdict length detail
    if {![regexp "SCAN (PASS|FAIL) chain $chain: (\[^\n\]*)" $shift -> shifted result]} {
        set shifted FAIL
        set result "no result"
    }
    if {$verdict eq "PASS" && $shifted eq "PASS"} {
        puts "CHAIN $chain PASS $length flops, $detail; shift $result"
        incr passed
    } else {
        puts "CHAIN $chain FAIL $length flops, trace $verdict: $detail; shift $shifted: $result"
        incr failed
    }
}
foreach line [split $trace \n] {
    if {[regexp {^TRACE (PASS|FAIL) (chain lengths|every flop|\d+ flops on no|no instances)} $line -> verdict]} {
        puts "CHECK $verdict [string range $line 11 end]"
        incr [expr {$verdict eq "PASS" ? "passed" : "failed"}]
    }
}
if {$trace_failed && $failed == 0} {
    puts "SCAN FAIL the trace failed, see above"
    incr failed
}
finish $passed $failed
