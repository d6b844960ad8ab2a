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
# The writer blocks every layer in use over the whole die. met5 holds only
# the supply straps, so its obstruction is cut back to them, and the chip
# may route met5 between the straps.
proc lef_number {dbu} {
    set text [string trimright [string trimright [format %.3f [microns $dbu]] 0] .]
    return [expr {$text eq "" ? 0 : $text}]
}

proc met5_straps {} {
    set rects {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
                    continue
                }
                lappend rects [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lef_number $dbu }]
            }
        }
    }
    return [lmap rect [lsort -real -index 1 [lsort -unique $rects]] { string cat "     RECT  " [join $rect] " ;" }]
}

if {[info exists env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
    set channel [open $env(VIEW_LEF)]
    set text [read $channel]
    close $channel
    set die [[block] getDieArea]
    set whole "    LAYER met5 ;\n     RECT  0 0 [lef_number [$die xMax]] [lef_number [$die yMax]] ;\n"
    set straps [met5_straps]
    if {[string first $whole $text] < 0 || ![llength $straps]} {
        error "abstract: no met5 obstruction over the die, or no met5 straps"
    }
    set text [string map [list $whole "    LAYER met5 ;\n[join $straps \n]\n"] $text]
    set channel [open $env(VIEW_LEF) w]
    puts -nonewline $channel $text
    close $channel
    puts "abstract: met5 obstruction cut back to [llength $straps] straps"
}

# Netlists
if {[info exists env(VIEW_NETLIST)]} {
    write_verilog -remove_cells [concat $tap_cell $decap_cells $fill_cells] $env(VIEW_NETLIST)
}

if {[info exists env(VIEW_LVS_NETLIST)]} {
    write_verilog -include_pwr_gnd $env(VIEW_LVS_NETLIST)
}

# Pin placement
# One row a signal pin, at the centre of its shape, in um; the supply pins
# are the met5 straps of the abstract.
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
                    [pin_edge $box $die] [[$box getTechLayer] getName] \
                    [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]] \
                    [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]]
            }
        }
    }
    set channel [open $env(VIEW_PINS) w]
    puts $channel "port,direction,edge,layer,x,y"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $channel [join $row ,]
    }
    close $channel
}
