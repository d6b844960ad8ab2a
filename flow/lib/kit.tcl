# ============================================================================
# kit.tcl : libraries, design and stage databases
# ============================================================================

set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set cell_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {slow ss_100C_1v60 fast ff_n40C_1v95}

# Physical views
# The cell views are the platform's, as sign-off reads them. The SRAM views
# are run-time copies whose input pins carry a gate area, so that antenna
# repair sees the nets into the macros.
proc read_physical {views_dir} {
    global platform_dir sram_masters
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $views_dir/$master.lef
    }
}

# Timing views
# The SRAMs have a typical view only. The flow reads run-time copies without
# the 0.04 ns slew limit that no cell meets, one named for each corner; the
# SDC holds those pins instead.
proc read_timing {views_dir} {
    global cell_dir sram_masters corners
    define_corners {*}[dict keys $corners]
    dict for {corner name} $corners {
        read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$name.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $views_dir/${master}_$corner.lib
        }
    }
}

# Wire values and layers
proc set_wires {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Repair limits
# A fanout limit for the flow alone makes repair build balanced trees for the
# resets and wide enables, which it otherwise strings out as chains.
proc set_repair_limits {} {
    global max_fanout
    set_max_fanout $max_fanout [current_design]
}

# Stage databases
proc open_stage {build_dir stage {constraints 1}} {
    global sdc_file
    read_physical $build_dir/views
    read_timing $build_dir/views
    # Probe cells carry metal on every layer; the low-power cells need
    # supplies that this block does not have. and2_0's NPC shapes break
    # npc.2 against the cell beside it (all 32 markers of the r11 layout).
    set_dont_use [get_lib_cells {*/*probe* */*lpflow* */sky130_fd_sc_hd__and2_0}]
    read_db $build_dir/$stage.odb
    if {$constraints} {
        read_sdc $sdc_file
    }
    set_wires
}

# Every instance of one master swapped for another of the same footprint
proc swap_masters {from to} {
    set master [[ord::get_db] findMaster $to]
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster $master
            incr count
        }
    }
    puts "swap_masters: $count $from swapped for $to"
}

proc save_stage {build_dir stage} {
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Design objects
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc macro_of {unit} {
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
            return $inst
        }
    }
    error "no macro inside $unit"
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
