# ============================================================================
# eco.tcl : kittery_doa timing ECO round on the routed layout
# ============================================================================

# One round repairs setup and hold on sign-off's own parasitics, keeps the
# cells that do not change where they stand, and reroutes only the nets
# whose pins changed.
set eco_hold_margin 0.02

proc eco_round {spef_dir} {
    global eco_hold_margin corners fill_cells
    dict for {corner name} $corners {
        read_spef -corner $corner $spef_dir/$name.spef
    }
    set_propagated_clock [all_clocks]
    remove_fillers
    global_route -start_incremental

    set standing {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }

    global_route -end_incremental
    detailed_route
    filler_placement $fill_cells
    global_connect
}
