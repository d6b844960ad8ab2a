# ============================================================================
# eco.tcl : kittery_doa timing ECO on the routed layout
# ============================================================================

# Each round repairs setup at the slow corner and hold at both on extracted
# wires, routes the changed nets again and extracts once more. A round that
# loses is taken back. The wires are extracted with the kit's maximum RC
# rules, as sign-off does at the slow corner; the platform's rules read
# slews up to 0.6 ns short of sign-off's on long nets.
set eco_rounds       4
set eco_hold_margin  0.02

# Decap and fill are taken out for the repair's new cells and put back after.
proc eco_round {} {
    global eco_rounds eco_hold_margin signal_layers decap_cells fill_cells
    lassign [split $signal_layers -] bottom_layer top_layer
    remove_fillers
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $decap_cells} {
            odb::dbInst_destroy $inst
        }
    }
    repair_routed $eco_rounds $eco_hold_margin \
        [list -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre] \
        [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
    # The tie cells' padding serves legalization alone; fill may abut them.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    place_fill $decap_cells $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $::build_dir/eco_antenna.rpt
}
