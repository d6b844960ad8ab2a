# ============================================================================
# setup.tcl : kittery_doa settings, revision 1
# ============================================================================

# Design
set design          kittery_doa
set revision        kittery_doa
set sdc_file        constraints/kittery_doa_func.sdc
set shift_sdc_file  constraints/kittery_doa_shift.sdc

# Layers
# Signals stay on met1 to met4; met5 carries the power grid alone.
set signal_layers   met1-met4
set clock_layers    met3-met4
set pin_horizontal  met3
set pin_vertical    met2

# Outline
# The die is fixed at RTL freeze, so that a new netlist does not move it.
# The floorplan document derives it from the cells at 52% utilization, with
# the cells growing by about a quarter from synthesis to the placed tree and
# repairs, on top of the scan flops; scripts/check_outline.tcl repeats that
# derivation for the present netlist.
set die_width       4819.88
set die_height      1204.96
set north_strip     0.0
set utilization     0.52
set aspect          4.0
set cell_growth     0.25
set core_margin_x   5.52
set core_margin_y   5.44

# Macro rows
# Port 0 of every SRAM faces the band between the rows.
set south_row       {u_st_0 u_st_1 u_st_2 u_st_3 u_st_4 u_st_5}
set north_row       {u_sq_0 u_sq_1 u_cov_re u_cov_im}
set edge_strip      10.0
set band_halo       10.0
set end_strip       10.0
set channels        {40.0 30.0}
set input_gap_min   80.0

# Macro tops sit 0.8 um above a multiple of 6.9 um, where SRAM pins route.
set sram_grid       6.9
set sram_top_offset 0.8

# Pins
set input_pins      {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready}
set report_pins     {m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready}
set west_pins       {clk trk_clk rst_n scan_en test_mode scan_in[*] scan_out[*]}
set pin_pitch       2.76

# Power grid
set rail_width      0.48
set strap4_width    1.60
set strap4_pitch    27.14
set strap5_width    3.20
set strap5_pitch    27.20

# Taps
set tap_cell        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14

# Region of the peak unit and report port, width and depth
set report_region   {900.0 330.0}

# Depth of the parser's region above the south edge
set parser_depth    300.0

# Decap and fill, largest first
set decap_cells     {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells      {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Placement
# A target density a little over the utilization keeps each unit's cells
# together: at 0.55 the solver's lanes spread over most of the band, at
# 0.68 the lanes of the scan unit congested.
set place_density   0.60
set max_fanout      20
set layer_adjustment {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
# Percent of the slew limit that the global route's repair keeps in hand
# for what detailed routing and extraction add
set route_slew_margin 0

# Checks
# Utilization that the layout check holds this revision's placement to
set expected_use    0.52

# Scan
# Eight chains, stitched through columns of flops across the die.
set scan_chains     8
set scan_column     60.0
