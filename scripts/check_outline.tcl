# ============================================================================
# check_outline.tcl : fixed outline against its derivation from the cells
# ============================================================================

# Reads the stage REPORT_STAGE of BUILD_DIR with the revision's settings in
# BLOCK_DIR, and the synthesized netlist NETLIST. Exits 1 when the die is
# not the settings' outline or a figure cannot be computed. The derived die
# is for comparison only, and die area and aspect are sign-off's to hold.
source [file join [file dirname [info script]] .. flow lib stage.tcl]
open_stage $build_dir $env(REPORT_STAGE) 0

proc report_line {text} {
    puts $text
    if {[info exists ::env(REPORT)]} {
        set channel [open $::env(REPORT) a]
        puts $channel $text
        close $channel
    }
}

set passed 0
set failed 0
proc verdict {name good detail} {
    global passed failed
    report_line [format "%-4s %-8s %s" [expr {$good ? "PASS" : "FAIL"}] $name $detail]
    if {$good} { incr passed } else { incr failed }
}

# Figures that are not finite and positive
set missing {}
proc figure {name value} {
    if {!([string is double -strict $value] && $value > 0 && $value < 1e12)} {
        lappend ::missing $name
    }
    return $value
}

# Die and core of the database
set die [[block] getDieArea]
set core [[block] getCoreArea]
set width [figure width [microns [$die dx]]]
set height [figure height [microns [$die dy]]]
report_line [format "die        %.2f x %.2f um, area %.0f um2, aspect %.4f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
report_line [format "core       %.2f %.2f to %.2f %.2f um" \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Free area and utilization of the fixed outline
set full_height [expr {$die_height + $north_strip}]
set free [figure "free area" [free_area $die_width $full_height $north_strip]]
set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
report_line [format "free area  %.0f um2, the core less %.0f um2 that the macro plan blocks" $free [expr {$core_area - $free}]]
if {$north_strip > 0} {
    set share [expr {$north_strip * $die_width / [free_area $die_width $full_height 0.0]}]
    report_line [format "strip      %.2f um, %.1f%% of the free area at full height" $north_strip [expr {100 * $share}]]
}

set cells 0.0
set taps 0.0
set count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
    } else {
        set cells [expr {$cells + $area}]
        incr count
    }
}
figure cells $cells
figure taps $taps
set use [figure utilization [expr {($cells + $taps) / $free}]]
report_line [format "cells      %.0f um2 and %.0f um2 of taps, utilization %.1f%%" $cells $taps [expr {100 * $use}]]
# Cell count of the database (taps, decap and fill left out) beside the
# synthesized netlist's
set synthesized_count 0
set channel [open $env(NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s+sky130_fd_sc_hd__\S+\s+\S+\s*\(} $line]} {
        incr synthesized_count
    }
}
close $channel
figure "cell count" $count
figure "synthesized count" $synthesized_count
report_line [format "count      %d cells (taps, decap and fill left out), %d in the synthesized netlist" $count $synthesized_count]

# The derivation for the present netlist
lassign [netlist_area $env(NETLIST)] synthesized scan
figure netlist $synthesized
figure scan $scan
set placed [expr {($synthesized + $scan) * (1 + $cell_growth)}]
set estimate [figure estimate [expr {($placed + [tap_area $free]) / $free}]]
report_line [format "netlist    %.0f um2 and %.0f um2 of scan, %.0f um2 placed at %.0f%% growth (%.1f%% in the database), utilization %.1f%%" \
    $synthesized $scan $placed [expr {100 * $cell_growth}] [expr {100 * ($cells / ($synthesized + $scan) - 1)}] [expr {100 * $estimate}]]

if {[catch {size_outline $placed} derived]} {
    lappend missing "derived die"
    report_line "derived    none: $derived"
} else {
    lassign $derived derived_width derived_height
    set rule [format "%.0f%% utilization" [expr {100 * $utilization}]]
    if {[info exists strip_share]} {
        set derived_strip [strip_depth $derived_width $derived_height $strip_share]
        set derived_height [expr {$derived_height - $derived_strip}]
        append rule [format " less a %.0f%% strip of %.2f um" [expr {100 * $strip_share}] $derived_strip]
    }
    report_line [format "derived    %.2f x %.2f um at %s, against the fixed %.2f x %.2f um" \
        $derived_width $derived_height $rule $die_width $die_height]
}

verdict figures [expr {![llength $missing]}] [expr {[llength $missing] ? "not computed: [join $missing {, }]" : "all computed"}]
set fixed [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [dbu $die_width] && [$die yMax] == [dbu $die_height]}]
verdict die $fixed [format "%.2f x %.2f um, settings %.2f x %.2f um" $width $height $die_width $die_height]

report_line "check_outline: $passed passed, $failed failed"
exit [expr {$failed > 0}]
