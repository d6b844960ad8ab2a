# ============================================================================
# run_bench.tcl : build the testbench and run every bench run
# ============================================================================
#
# tclsh tb/run_bench.tcl ?-poppy? ?-f FILELIST? ?"+test=NAME ..." ...?
#
# With no runs given, the runs are the bench plusargs of design.json. Each
# run's log goes to build/bench, and its last line is printed.

package require json

cd [file dirname [file dirname [file normalize [info script]]]]

set simulator verilator
set filelist  tb/kittery_tb.f
set runs      {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -poppy  { set simulator poppy }
        -f      { set filelist [lindex $argv [incr i]] }
        default { lappend runs $word }
    }
}

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
if {![llength $runs]} {
    set runs [dict get $design bench plusargs]
}
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

set work build/bench
file mkdir $work

# Build
if {$simulator eq "verilator"} {
    puts "building with Verilator"
    set build [list verilator --binary --timing -Wno-fatal -j 2 \
        --timescale 1ns/1ps -f $filelist --top-module kittery_tb \
        -Mdir $work/verilator -o kittery_tb]
    if {[catch {exec {*}$build >& $work/build.log}]} {
        puts "build failed, see $work/build.log"
        exit 1
    }
}

# Runs
set failed 0
foreach run $runs {
    set name [string map {" " ","} [string trimleft [regsub -all { \+} $run " "] +]]
    set log $work/[string map {= - , _} $name].$simulator.log
    if {$simulator eq "verilator"} {
        set command [list $work/verilator/kittery_tb {*}$run +period_ns=$period]
    } else {
        set command [list poppy sim --threads 1 --build-threads 1 \
            -f $filelist --timescale 1ns/1ps --top kittery_tb \
            {*}$run +period_ns=$period]
    }
    set start [clock milliseconds]
    catch {exec {*}$command >& $log}
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

    # Last line, past the simulators' own notes
    set channel [open $log]
    set text [read $channel]
    close $channel
    set last ""
    set failure ""
    foreach line [split [string trim $text] "\n"] {
        if {![regexp {^- |^poppy: |: warning: } $line]} {
            set last $line
        }
        if {[string match "BENCH FAIL*" $line] && $failure eq ""} {
            set failure $line
        }
    }
    if {$last ne "BENCH PASS" || $failure ne ""} {
        incr failed
        if {$failure ne ""} {
            set last $failure
        }
    }
    puts [format "%-36s %7.1f s  %s" $name $seconds $last]
    foreach line [split $text "\n"] {
        if {[string match "FIGURE *" $line]} {
            puts [format "%-36s %9s  %s" "" "" $line]
        }
    }
}

puts "[expr {[llength $runs] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
