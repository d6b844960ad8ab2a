# ============================================================================
# eco.tcl : kittery_doa timing ECO on the routed layout
# ============================================================================

# Each round repairs setup at the slow corner and hold at both on extracted
# wires, routes the changed nets again and extracts once more. A round that
# loses is taken back. The wires are extracted with the kit's maximum RC
# rules, as sign-off does at the slow corner; the platform's rules read
# slews up to 0.6 ns short of sign-off's on long nets. The timing rounds
# extract the nets that seem far from a limit quickly; that reading put a
# buffer's input at 0.42 ns or less where the full one reads 0.67 ns and
# sign-off 0.75 ns, so the rounds for the limits, in shift mode, extract
# every net in full. With full extraction in the timing rounds too, the
# first round lost 0.4 ns of setup and the later ones were undone.
set eco_rounds       4
# Kinds of net that the ECO first routes again alone where the router took
# them far round (flow/lib/nets.tcl)
set reroute_kinds    CLOCK
set eco_hold_margin  0.02
# Rounds in shift mode, for the limits that functional mode hides; two left
# 27 pins over the aim, on wires that the router took up to twice their
# length round the macros
set shift_eco_rounds 6
# Size of the buffers that still drive too long a wire after the rounds
set upsize_strength  8
# Load limit on the SRAMs' outputs, 6% under their own 27.56 fF: one read
# 27.86 fF at sign-off and 26.3 fF by the full extraction here
set macro_output_load 0.026
# Further options of the timing rounds' repair (none in revision 1)
set eco_repair_options {}
set eco_rules        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Useful skew after the timing rounds: registers under the target with room
# on their paths out get one or two clock buffers (0.25 to 0.4 ns each at
# the slow corner), then the chains' hops are padded for hold and the
# rounds run again. Revision 2 needs it to close; revision 1 takes it too,
# so that its closure rests less on where the tree's late branches fall
# (run record r15, section 5).
set skew_target     0.1
set skew_passes     2
set skew_step       {0.25 0.4}
set skew_hold_room  0.1
set skew_eco_rounds 2
set skew_repair_options {}
# Hold margin for the padded scan inputs: the ECO extracts with the maximum
# RC rules, sign-off's fast corner reads the minimum ones
set scan_hold_margin 0.02

# Last clock pass (flow/lib/clock_pass.tcl), after the shift stage's limit
# repairs. Clock pins over clock_pin_slew at ss in the ECO's extraction
# (sign-off's 150 ps at tt is about 245 ps at ss) get a stronger skew
# buffer or, in groups within tap_reach um, a clock buffer of their own.
# Capture registers under last_skew_target with last_skew_setup of room on
# their paths out and last_skew_hold of hold over the skew margin get one
# clock buffer more; last_eco_rounds timing rounds follow. The ECO reads
# those paths up to 0.18 ns worse than sign-off; at 0.25 ns of room the
# worst capture register of revision 2 was left out (run record r15).
set clock_pin_slew     0.235
set tap_reach          120
set last_skew_target   0.02
set last_skew_setup    0.15
set last_skew_hold     0.15
set last_eco_rounds    2

# Decap and fill are taken out for the repair's new cells and put back after.
proc eco_round {rounds extract_args} {
    global eco_rules eco_hold_margin eco_repair_options signal_layers decap_cells fill_cells
    lassign [split $signal_layers -] bottom_layer top_layer
    remove_fillers
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $decap_cells} {
            odb::dbInst_destroy $inst
        }
    }
    repair_routed $rounds $eco_hold_margin [concat $extract_args -ext_model_file $eco_rules] \
        [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] $eco_repair_options
    # The tie cells' padding serves legalization alone; fill may abut them.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    place_fill $decap_cells $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $::build_dir/eco_antenna.rpt
}

# Pins over a limit (max_slew or max_capacitance) on the wires extracted
# last, from the timer's own report
proc limit_violators {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Buffers and inverters of the kit by drive strength
proc strength_of {master} {
    if {[regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_([0-9]+)$} $master -> kind strength]} {
        return [list $kind $strength]
    }
    return {}
}

# Buffers that still drive too long a wire after the rounds (a scan hop
# round a macro), to be made the given size. Hold buffers keep their size,
# since a larger one loads the register ahead of it, and with
# upsize_registers set, registers of drive 1 or 2 that drive such a wire
# get drive 4.
set upsize_registers 0
set resize_passes    1
proc slow_drivers {size} {
    global upsize_registers
    set swaps {}
    foreach pin [limit_violators max_slew] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
            set inst [[sta::sta_to_db_inst [$driver instance]] getName]
            set master [[[[block] findInst $inst] getMaster] getName]
            lassign [strength_of $master] kind strength
            if {![string match clkbuf_* $inst] && ![string match hold* $inst] && $kind in {buf clkbuf} && $strength < $size} {
                dict set swaps $inst sky130_fd_sc_hd__buf_$size
            } elseif {$upsize_registers && [regexp {^(sky130_fd_sc_hd__s?e?df[a-z]*)_[12]$} $master -> base]
                      && [[ord::get_db] findMaster ${base}_4] ne "NULL"} {
                dict set swaps $inst ${base}_4
            }
        }
    }
    return $swaps
}

# Buffers and inverters on the SRAMs' outputs made a size smaller where the
# output's load is over the given limit
proc heavy_macro_loads {limit} {
    set outputs {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend outputs {*}[get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==output"]
        }
    }
    set_max_capacitance $limit $outputs
    set swaps {}
    foreach pin [limit_violators max_capacitance] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction==input"] {
            set inst [[sta::sta_to_db_inst [$load instance]] getName]
            lassign [strength_of [[[[block] findInst $inst] getMaster] getName]] kind strength
            set sizes {16 12 12 8 8 6 6 4 4 2 2 1}
            if {$kind in {buf inv} && [dict exists $sizes $strength]} {
                set smaller [dict get $sizes $strength]
                dict set swaps $inst sky130_fd_sc_hd__${kind}_$smaller
            }
        }
    }
    return $swaps
}

# An edit of the routed layout: the edit script runs with the placed cells
# locked and returns the names of the nets whose pins it changed; the new
# and changed cells are legalized with the others held in place, those nets
# routed again, and the wires extracted once more.
proc edit_routed {edit} {
    global eco_rules signal_layers decap_cells fill_cells
    lassign [split $signal_layers -] bottom_layer top_layer
    remove_fillers
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $decap_cells} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    set nets [uplevel 1 $edit]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    # The edit may have removed some of the cells
    foreach name $locked {
        set inst [[block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach name $nets {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    place_fill $decap_cells $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $::build_dir/edit_antenna.rpt
    extract_parasitics -exact -for_timing -ext_model_file $eco_rules
}

# Cells given new masters on the routed layout
proc resize_routed {swaps} {
    puts "resize_routed: [dict size $swaps] cells: $swaps"
    if {![dict size $swaps]} return
    edit_routed {
        set nets {}
        dict for {name master} $swaps {
            set inst [[block] findInst $name]
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        lsort -unique $nets
    }
}

# A buffer between each output port and the logic that drives it, where
# the port has none. The flow's port buffering leaves out ports that a mode
# holds constant, as test_mode holds the scan outputs in functional mode.
proc buffer_output_ports {master} {
    set ports {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [regexp {__(buf|clkbuf|dlygate)} [[[$driver getInst] getMaster] getName]]} continue
        lappend ports $bterm
    }
    puts "buffer_output_ports: [llength $ports] ports driven by logic: [lmap p $ports {$p getName}]"
    if {![llength $ports]} return
    edit_routed {
        set nets {}
        foreach bterm $ports {
            set net [$bterm getNet]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set core [[block] getCoreArea]
            set x [expr {min(max($x, [microns [$core xMin]] + 2), [microns [$core xMax]] - 6)}]
            set y [expr {min(max($y, [microns [$core yMin]] + 2), [microns [$core yMax]] - 4)}]
            set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -location [list $x $y] \
                -buffer_name port_buffer -net_name port_net]
            lappend nets [$net getName]
            foreach iterm [[[block] findInst [get_full_name $buffer]] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        lsort -unique $nets
    }
}

# A buffer in front of each load that lies far from the driver of a net
# whose slew is over the limit on the wires extracted last, halfway along
# the straight line from the driver. A long wire that routing took round
# the crowded band is cut where it runs, and the near loads stay on the
# driver.
proc split_far_loads {limit reach master} {
    set nets {}
    foreach pin [limit_violators max_slew] {
        if {[get_property [get_pins $pin] slew_max] > $limit} {
            lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
    }
    set cuts {}
    foreach name [lsort -unique $nets] {
        set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
        # Clock nets are the tree's
        if {$driver eq "" || [string match clknet_* $name] || [string match clkbuf_* [get_full_name [get_cells -of_objects $driver]]]} continue
        lassign [pin_location $driver] x0 y0
        foreach load [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
            lassign [pin_location $load] x y
            if {abs($x - $x0) + abs($y - $y0) > $reach} {
                lappend cuts [list [get_full_name $load] [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]]
            }
        }
    }
    puts "split_far_loads: [llength $cuts] loads over $reach um from their drivers on [llength [lsort -unique $nets]] nets over $limit ns: [lmap c $cuts {lindex $c 0}]"
    if {![llength $cuts]} return
    edit_routed {
        set nets {}
        foreach cut $cuts {
            lassign $cut load x y
            lappend nets [get_full_name [get_nets -of_objects [get_pins $load]]]
            set buffer [insert_buffer -load_pins [get_pins $load] -buffer_cell $master -location [list $x $y] \
                -buffer_name split_buffer -net_name split_net]
            foreach iterm [[[block] findInst [get_full_name $buffer]] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        lsort -unique $nets
    }
}

# A buffer beside each register, or hold buffer, whose output net's slew is
# over the limit, in front of all its loads: the drivers that slow_drivers
# leaves at their size. Scan hops of drive-1 and drive-2 flops run up to a
# millimetre, and sizing their loads up only loads the flop more (r14: a
# buffer of drive 8 behind u_solver.lanes[0].u_lane.old_delay[1][23]); a
# larger flop seldom fits beside the old one and moves far.
proc buffer_register_outputs {limit master} {
    set drivers {}
    foreach pin [limit_violators max_slew] {
        if {[get_property [get_pins $pin] slew_max] <= $limit} continue
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {([get_property $cell is_sequential] || [string match hold* [get_full_name $cell]])
            && ![string match clk* [get_full_name $net]]} {
            dict set drivers [get_full_name $driver] [get_full_name $net]
        }
    }
    puts "buffer_register_outputs: [dict size $drivers] drivers over $limit ns: [dict keys $drivers]"
    if {![dict size $drivers]} return
    edit_routed {
        set nets {}
        dict for {driver net} $drivers {
            lassign [pin_location [get_pins $driver]] x y
            set buffer [insert_buffer -load_pins [get_pins -of_objects [get_nets $net] -filter "direction==input"] \
                -buffer_cell $master -location [list $x $y] -buffer_name register_buffer -net_name register_net]
            lappend nets $net
            foreach iterm [[[block] findInst [get_full_name $buffer]] getITerms] {
                if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                    lappend nets [[$iterm getNet] getName]
                }
            }
        }
        lsort -unique $nets
    }
}

# Place of a pin's cell, in um
proc pin_location {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Reset lines: the endpoints of a reset register's tree that miss recovery
# by less than the given slack are taken off the tree, in groups of nearby
# registers, and each group gets a line of buffers of its own from the
# tree's root, straight across the die, a buffer every step. The tree that
# repair built for the reset zigzags over the band (r13: 30 buffers and
# 3.3 mm to a register 1.6 mm away).
proc reset_lines {register slack reach step master} {
    set paths [find_timing_paths -from [get_cells $register] -path_delay max \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $slack]
    if {![llength $paths]} {
        puts "reset_lines: no endpoint under $slack ns"
        return
    }
    # Root: the net behind the last cell of the worst path that is no buffer
    set root ""
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[llength [strength_of [get_property [get_cells -of_objects $pin] ref_name]]]} break
        set root [get_full_name [get_nets -of_objects $pin]]
        set root_pin $pin
    }
    lassign [pin_location $root_pin] rx ry
    set ends {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        lappend ends [list [get_full_name $pin] {*}[pin_location $pin]]
    }
    # Groups of endpoints within reach of the first one left
    set groups {}
    while {[llength $ends]} {
        lassign [lindex $ends 0] - x0 y0
        set group {}
        set rest {}
        foreach end $ends {
            lassign $end - x y
            if {abs($x - $x0) + abs($y - $y0) <= $reach} {
                lappend group $end
            } else {
                lappend rest $end
            }
        }
        lappend groups $group
        set ends $rest
    }
    puts "reset_lines: [llength $paths] endpoints under $slack ns in [llength $groups] groups, root $root at ($rx, $ry)"
    edit_routed {
        # One buffer at the root drives the lines, so that the root's own
        # driver sees a single load more
        set units [[block] getDbUnitsPerMicron]
        set head [odb::dbInst_create [block] [[ord::get_db] findMaster $master] reset_line_root]
        $head setLocation [expr {round($rx * $units)}] [expr {round($ry * $units)}]
        $head setPlacementStatus PLACED
        [$head findITerm A] connect [[block] findNet $root]
        set start [odb::dbNet_create [block] reset_line_root_net]
        [$head findITerm X] connect $start
        set nets [list $root [$start getName]]
        set index 0
        foreach group $groups {
            set cx 0.0
            set cy 0.0
            foreach end $group {
                set cx [expr {$cx + [lindex $end 1] / [llength $group]}]
                set cy [expr {$cy + [lindex $end 2] / [llength $group]}]
            }
            set hops [expr {max(1, int(ceil((abs($cx - $rx) + abs($cy - $ry)) / $step)))}]
            set net $start
            for {set hop 1} {$hop <= $hops} {incr hop} {
                set name reset_line_${index}_$hop
                set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
                $inst setLocation [expr {round(($rx + ($cx - $rx) * $hop / $hops) * $units)}] \
                    [expr {round(($ry + ($cy - $ry) * $hop / $hops) * $units)}]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                set net [odb::dbNet_create [block] ${name}_net]
                [$inst findITerm X] connect $net
                lappend nets [$net getName]
            }
            foreach end $group {
                set iterm [sta::sta_to_db_pin [get_pins [lindex $end 0]]]
                lappend nets [[$iterm getNet] getName]
                $iterm disconnect
                $iterm connect $net
            }
            puts "reset_lines: group $index, [llength $group] endpoints about ([format %.0f $cx], [format %.0f $cy]), $hops buffers"
            incr index
        }
        remove_unloaded_buffers [lsort -unique $nets]
    }
}

# Buffers left without loads are taken out, back along their inputs; the
# nets that are left of the given ones are returned.
proc remove_unloaded_buffers {names} {
    set left {}
    while {[llength $names]} {
        set names [lassign $names name]
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL" || ![llength [strength_of [[[$driver getInst] getMaster] getName]]]} {
            lappend left $name
            continue
        }
        set inst [$driver getInst]
        set input [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        puts "remove_unloaded_buffers: [$inst getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend names [$input getName]
    }
    return [lsort -unique [lmap name $left {expr {[[block] findNet $name] ne "NULL" ? $name : [continue]}}]]
}

# Useful skew: registers that miss setup by less than the target, whose own
# paths out have slack to spare and whose inputs meet hold with room, get
# their clock later by one or two clock buffers in front of their clock
# pins, one set of buffers for each leaf net and count, the buffer's size
# by the set's. delay_step gives
# the least and the most that a buffer adds at the slow corner: the count
# is set by the first and held within the room by the second. Hold on the
# scan inputs is left to pad_scan_holds.
proc skew_late_registers {target delay_step hold_room master} {
    set sets [dict create]
    set count 0
    set short 0
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || [dict exists $seen [get_full_name $clock_pin]]} continue
        dict set seen [get_full_name $clock_pin] 1
        set need [expr {$target - [get_property $path slack]}]
        set out [lindex [find_timing_paths -path_delay max -from $cell] 0]
        set room [expr {$out eq "" ? 1.0 : [get_property $out slack] - $target}]
        # Scan inputs are left to hold repair: their paths are the chains'
        set inputs [lmap p [get_pins -of_objects $cell -filter "direction==input"] {expr {[regexp {/(CLK|SCD|SCE)$} [get_full_name $p]] ? [continue] : $p}}]
        set hold [lindex [find_timing_paths -path_delay min -to $inputs] 0]
        if {$hold ne ""} {
            set room [expr {min($room, [get_property $hold slack] - $hold_room)}]
        }
        set buffers [expr {min(2, int(ceil($need / [lindex $delay_step 0])), int(floor($room / [lindex $delay_step end])))}]
        if {$buffers < 1} {
            incr short
            continue
        }
        dict lappend sets [list [get_full_name [get_nets -of_objects $clock_pin]] $buffers] [get_full_name $clock_pin]
        incr count
    }
    puts "skew_late_registers: $count registers under $target ns in [dict size $sets] sets; $short without room"
    if {![dict size $sets]} return
    edit_routed {
        set nets {}
        dict for {key pins} $sets {
            lassign $key leaf buffers
            lappend nets $leaf
            set x 0.0
            set y 0.0
            foreach pin $pins {
                lassign [pin_location [get_pins $pin]] px py
                set x [expr {$x + $px / [llength $pins]}]
                set y [expr {$y + $py / [llength $pins]}]
            }
            # A stronger buffer for a larger set keeps the clock edges sharp
            set size [expr {[llength $pins] > 24 ? 16 : [llength $pins] > 10 ? 8 : 4}]
            for {set i 0} {$i < $buffers} {incr i} {
                set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell ${master}_$size -location [list $x $y] \
                    -buffer_name skew_buffer -net_name skew_net]
                lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
            }
        }
        lsort -unique $nets
    }
}

# Delay cells in front of scan inputs that miss hold by the margin, as
# many as the miss needs at the given delay each; the chains' hops have
# time to spare in shift mode.
proc pad_scan_holds {margin cell delay} {
    set pads {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        if {![string match */SCD $pin] || [dict exists $pads $pin]} continue
        dict set pads $pin [expr {min(2, int(ceil(($margin - [get_property $path slack]) / $delay)))}]
    }
    puts "pad_scan_holds: [dict size $pads] scan inputs under $margin ns"
    if {![dict size $pads]} return
    edit_routed {
        set nets {}
        dict for {pin count} $pads {
            lassign [pin_location [get_pins $pin]] x y
            for {set i 0} {$i < $count} {incr i} {
                lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
                insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] \
                    -buffer_name hold_pad -net_name hold_pad_net
            }
            lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
        lsort -unique $nets
    }
}

# The other side of useful skew: registers that launch paths under the
# target, whose own inputs have room and whose paths out meet hold with
# room, take their clock from the net ahead of their leaf buffer, which
# comes about 0.3 ns earlier at the slow corner. Only plain clock buffers
# are skipped so; gates and inverters are not.
proc early_launch_registers {target step hold_room} {
    set moves [dict create]
    set short 0
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $path endpoint]]]} continue
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell eq ""} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || [dict exists $moves [get_full_name $clock_pin]]} continue
        set leaf [get_nets -of_objects $clock_pin]
        set buffer [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction==output"]]
        if {![string match *__clkbuf_* [get_property $buffer ref_name]] || [string match skew_buffer* [get_full_name $buffer]]} continue
        set inputs [lmap p [get_pins -of_objects $cell -filter "direction==input"] {expr {[regexp {/(CLK|SCD|SCE)$} [get_full_name $p]] ? [continue] : $p}}]
        set in [lindex [find_timing_paths -path_delay max -to $inputs] 0]
        # Hold on the chains' scan inputs is left to pad_scan_holds
        set hold 1.0
        foreach out [find_timing_paths -path_delay min -from $cell -group_path_count 50 -endpoint_path_count 1] {
            if {![string match */SCD [get_full_name [get_property $out endpoint]]]} {
                set hold [expr {min($hold, [get_property $out slack])}]
            }
        }
        if {($in ne "" && [get_property $in slack] - $target < $step) || $hold - $hold_room < $step} {
            incr short
            continue
        }
        dict set moves [get_full_name $clock_pin] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
    }
    puts "early_launch_registers: [dict size $moves] registers launch paths under $target ns with room; $short without"
    if {![dict size $moves]} return
    edit_routed {
        set nets {}
        dict for {pin parent} $moves {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lappend nets [[$iterm getNet] getName] $parent
            $iterm disconnect
            $iterm connect [[block] findNet $parent]
        }
        lsort -unique $nets
    }
}
