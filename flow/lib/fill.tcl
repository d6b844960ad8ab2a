# ============================================================================
# fill.tcl : decap and fill beside the tie cells
# ============================================================================

# Decap and fill in every gap of the rows. A decap cell that abuts a tie cell
# breaks the NPC spacing rule (npc.2), so those are taken out again and their
# gaps get plain fill, which has no NPC shapes.
proc place_fill {decap_cells fill_cells} {
    filler_placement [concat $decap_cells $fill_cells]
    set rows {}
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set removed 0
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $cells $index] x1 x2 inst
            if {$inst eq "" || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
            foreach side [list [expr {$index - 1}] [expr {$index + 1}]] {
                if {$side < 0 || $side >= $count} continue
                lassign [lindex $cells $side] n1 n2 neighbour
                if {$neighbour eq "" || ($n2 != $x1 && $n1 != $x2)} continue
                if {[[$neighbour getMaster] getName] in $decap_cells} {
                    odb::dbInst_destroy $neighbour
                    lset cells $side 2 ""
                    incr removed
                }
            }
        }
    }
    filler_placement $fill_cells
    puts "fill: $removed decap cells beside tie cells replaced by fill"
}
