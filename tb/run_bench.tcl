# ============================================================================
# run_bench.tcl : build the testbench and run every bench run
# ============================================================================
#
# tclsh tb/run_bench.tcl ?-four-state? ?-f FILELIST? ?"+test=NAME ..." ...?
#
# With no runs given, the runs are the bench plusargs of design.json. Each
# run's log goes to build/bench, and its last line is printed.

package require json

cd [file dirname [file dirname [file normalize [info script]]]]
source tools/tools.tcl

set simulator two_state
set filelist  tb/kittery_tb.f
set runs      {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -four-state { set simulator four_state }
        -f          { set filelist [lindex $argv [incr i]] }
        default     { lappend runs $word }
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
if {$simulator eq "two_state"} {
    puts "building the bench"
    set build [tools::bench_build $filelist kittery_tb $work/compiled]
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
    if {$simulator eq "two_state"} {
        set command [tools::bench_run kittery_tb $work/compiled [list {*}$run +period_ns=$period]]
    } else {
        set command [tools::bench_four_state $filelist kittery_tb [list {*}$run +period_ns=$period]]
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
        if {![tools::simulator_note $line]} {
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
