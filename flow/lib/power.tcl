# ============================================================================
# power.tcl : power grid and taps
# ============================================================================

# Supplies
# Cells, taps and SRAMs join VDD and VSS by pin name.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
}

# Grid
# met1 rails under the rows, met4 straps upright and met5 straps across the
# whole die, which are the block's supply pins. Over each SRAM the met5
# straps join its met4 rings.
proc build_grid {} {
    global rail_width strap4_width strap4_pitch strap5_width strap5_pitch sram_masters
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins met5
    add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
    add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}] -extend_to_boundary
    add_pdn_connect -grid core -layers {met1 met4}
    add_pdn_connect -grid core -layers {met4 met5}

    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_connect -grid sram -layers {met4 met5}

    pdngen
}

# Taps beside every row end and at the kit's distance
proc place_taps {} {
    global tap_cell tap_distance
    tapcell -tapcell_master $tap_cell -distance $tap_distance
}
