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
set eco_rules        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Decap and fill are taken out for the repair's new cells and put back after.
proc eco_round {rounds extract_args} {
    global eco_rules eco_hold_margin signal_layers decap_cells fill_cells
    lassign [split $signal_layers -] bottom_layer top_layer
    remove_fillers
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $decap_cells} {
            odb::dbInst_destroy $inst
        }
    }
    repair_routed $rounds $eco_hold_margin [concat $extract_args -ext_model_file $eco_rules] \
        [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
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
# round a macro), to be made the given size
proc slow_drivers {size} {
    set swaps {}
    foreach pin [limit_violators max_slew] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
            set inst [[sta::sta_to_db_inst [$driver instance]] getName]
            lassign [strength_of [[[[block] findInst $inst] getMaster] getName]] kind strength
            if {![string match clkbuf_* $inst] && $kind in {buf clkbuf} && $strength < $size} {
                dict set swaps $inst sky130_fd_sc_hd__buf_$size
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
            lappend locked $inst
        }
    }
    set nets [uplevel 1 $edit]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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
