# ============================================================================
# unit_cells.tcl : cells per unit of a netlist, against the plan
# ============================================================================

# Usage: tclsh unit_cells.tcl NETLIST
# Cells are counted by the instance path that synthesis gives their names;
# the lanes are counted apart from the rest of the scan unit.
set plan {
    u_parser  3000  u_queue   {}    u_accum   10000  u_solver  18000
    u_basis   5000  u_scan    3000  lane      16500  u_peak    4000
    u_report  2000  sram      {}    top       {}
}

set counts [dict create]
set channel [open [lindex $argv 0]]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(sky130_\S+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
    if {[string match sky130_sram_* $cell]} continue
    set unit [lindex [split $name .] 0]
    if {[regexp {^u_scan\.gen_lane\[(\d+)\]} $name -> lane]} {
        set unit "lane $lane"
    } elseif {[regexp {^u_(sq|cov|st)_} $unit]} {
        set unit sram
    } elseif {[llength [split $name .]] == 1} {
        set unit top
    }
    dict incr counts $unit
}
close $channel

puts [format "%-10s %8s %8s" unit cells plan]
set total 0
foreach unit [lsort -dictionary [dict keys $counts]] {
    set key [expr {[string match "lane *" $unit] ? "lane" : $unit}]
    set estimate [expr {[dict exists $plan $key] && [dict get $plan $key] ne "" ? [dict get $plan $key] : "-"}]
    puts [format "%-10s %8d %8s" $unit [dict get $counts $unit] $estimate]
    incr total [dict get $counts $unit]
}
puts [format "%-10s %8d %8s" total $total 94000]
