#!/usr/bin/env tclsh
# ============================================================================
# signoff_excerpt.tcl : verdicts and worst paths of a sign-off run
# ============================================================================

# Usage: tclsh scripts/signoff_excerpt.tcl TITLE LOG OUT_DIR
# Prints the run's check lines from its log, then the two worst paths of
# each mode and corner's setup and hold reports under OUT_DIR/timing. The
# run records' sign-off excerpts are made with it.
lassign $argv title log out_dir
puts $title\n
set file [open $log]
foreach line [split [read $file] \n] {
    if {[regexp {^(PASS|FAIL|N/A|PEND|OPEN)\s|^\s+(fail|pend)|^figures:|^SIGNOFF } $line]} {
        puts $line
    }
}
close $file
puts "\nWorst paths in sign-off's timing reports (the reports' paths sorted by slack; excerpt)"
foreach mode {func shift} {
    foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        foreach check {setup hold} {
            set name [file join $out_dir timing $mode $corner $check.rpt]
            if {![file exists $name]} {
                puts "\n== $mode $corner $check: no report"
                continue
            }
            set file [open $name]
            set paths {}
            set group ""
            foreach line [split [read $file] \n] {
                regexp {^Startpoint: (\S+)} $line -> start
                regexp {^Endpoint: (\S+)} $line -> end
                regexp {^Path Group: (.*)$} $line -> group
                if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
                    lappend paths [list $slack $group $start $end]
                }
            }
            close $file
            set paths [lsort -real -index 0 $paths]
            puts "== $mode $corner $check: worst of [llength $paths] paths reported"
            foreach path [lrange $paths 0 1] {
                lassign $path slack group start end
                puts [format "  %+.3f ns  %s: %s -> %s" $slack $group $start $end]
            }
        }
    }
}
