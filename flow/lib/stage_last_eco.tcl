# ============================================================================
# stage_last_eco.tcl : last repair on the layout with its spares
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join $flow_dir .. .. tools layout.tcl]
source [block_file eco.tcl]
source [block_file last_eco.tcl]
source [file join $flow_dir clock_pass.tcl]
open_stage $build_dir 12_spares
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Pins over the aim on the full extraction, and pins of long nets over the
# long nets' aim, since sign-off reads those up to a third higher
proc slow_pins {} {
    global last_long_wire last_long_aim
    set pins [limit_violators max_slew]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [microns [$wire getLength]] < $last_long_wire} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property [get_pins $name] slew_max] > $last_long_aim} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

# Drivers of those pins, of any kind that has a stronger size: buffers and
# inverters off the clock trees, and the spare flops that drive a scan hop
proc weak_drivers {} {
    global last_drive
    set swaps {}
    foreach pin [slow_pins] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
            set inst [[sta::sta_to_db_inst [$driver instance]] getName]
            set master [[[[block] findInst $inst] getMaster] getName]
            if {[string match clkbuf_* $inst] || [string match hold* $inst]} {
                continue
            }
            if {[regexp {^(sky130_fd_sc_hd__(?:buf|inv))_([0-9]+)$} $master -> base strength]
                && $strength < $last_drive} {
                dict set swaps $inst ${base}_$last_drive
            } elseif {[string match spare_* $inst]
                      && [regexp {^(sky130_fd_sc_hd__sdfrtp)_1$} $master -> base]} {
                dict set swaps $inst ${base}_2
            }
        }
    }
    return $swaps
}

extract_parasitics -exact -for_timing -ext_model_file $eco_rules

# The spare flops' loads and scan wires on their hosts' leaves took two
# leaves of revision 1 from under the last clock pass's aim to 0.26 ns at
# ss (156 ps at tt in sign-off): their pins get a clock buffer as there.
firm_clock_pins $clock_pin_slew $tap_reach
extract_parasitics -exact -for_timing -ext_model_file $eco_rules
set_max_transition $last_slew_aim [current_design]
set swaps [weak_drivers]
foreach {name master} $last_resizes {
    dict set swaps [string map {[ \\[ ] \\]} $name] $master
}
resize_routed $swaps
set_max_transition $eco_slew_aim [current_design]

# Setup with a margin for the paths that sign-off reads later than this
# extraction, hold as before
set eco_repair_options [list -setup_margin $last_setup_margin -all_gains]
eco_round $last_eco_rounds {}
report_placed_timing last_eco
report_check_types -max_slew -max_capacitance -violators

save_stage $build_dir 13_last_eco
