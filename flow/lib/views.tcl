# ============================================================================
# views.tcl : hand-off views of the final database
# ============================================================================

# Each VIEW_* variable that is set names a file to write. Every session
# loads one corner, VIEW_CORNER, or else the slow one.
source [file join [file dirname [info script]] stage.tcl]

# The hand-off constraints are the sign-off modes, with scan_en held.
unset -nocomplain env(KITTERY_SCAN_FREE)

# Design
# The SRAMs have one typical view, which serves every corner. The session
# reads the kit's own file, so that the written constraints name the
# libraries that chip integration reads.
set corner ss_100C_1v60
if {[info exists env(VIEW_CORNER)]} {
    set corner $env(VIEW_CORNER)
}
read_physical $build_dir/views
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_db $build_dir/final.odb

# Parasitics
# Each corner takes the kit's RC rules that sign-off pairs with it.
if {[info exists env(VIEW_SPEF)]} {
    set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $env(VIEW_SPEF)
}

if {[info exists env(VIEW_PARASITICS)]} {
    read_spef $env(VIEW_PARASITICS)
}

# Constraints
# Port delays count from the mean clock arrival, so the tree is taken as
# built, and the arrivals are read on the parasitics loaded above.
if {[info exists env(VIEW_CONSTRAINTS)]} {
    set ::clock_tree_built 1
    read_sdc $env(VIEW_CONSTRAINTS)
    set_propagated_clock [all_clocks]
}

if {[info exists env(VIEW_SDC)]} {
    write_sdc -no_timestamp $env(VIEW_SDC)
}

# Timing model
if {[info exists env(VIEW_LIBERTY)]} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $env(VIEW_LIBERTY)
}

# Abstract
if {[info exists env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}

# Netlists
if {[info exists env(VIEW_NETLIST)]} {
    write_verilog -remove_cells [concat $tap_cell $decap_cells $fill_cells] $env(VIEW_NETLIST)
}

if {[info exists env(VIEW_LVS_NETLIST)]} {
    write_verilog -include_pwr_gnd $env(VIEW_LVS_NETLIST)
}

# Pin placement
# One row a signal pin, at the centre of its shape; the supply pins are the
# met5 straps of the abstract.
proc pin_edge {box die} {
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

if {[info exists env(VIEW_PINS)]} {
    set die [[block] getDieArea]
    set rows {}
    foreach term [[block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend rows [list [$term getName] [string tolower [$term getIoType]] \
                    [[$box getTechLayer] getName] [pin_edge $box $die] \
                    [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]] \
                    [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]]
            }
        }
    }
    set channel [open $env(VIEW_PINS) w]
    puts $channel "pin,direction,layer,edge,x,y"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $channel [join $row ,]
    }
    close $channel
}
