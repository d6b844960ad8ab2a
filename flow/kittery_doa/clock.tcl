# ============================================================================
# clock.tcl : kittery_doa clock trees
# ============================================================================

# Tree cells
set clock_buffers    {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root       sky130_fd_sc_hd__clkbuf_16

# Skew
# Registers on port paths must lie within 2% of the period of the mean
# arrival (0.19 ns on clk), so the tree's skew is held under 0.15 ns.
set clock_max_skew   0.15

# Several unit clock gates drive registers spread over most of the die
# length (the solver's over 3.6 mm), so the tree copies each gate near its
# sinks. Buffers stand up to 1 mm apart on the trunks, which cross the die
# from the west edge.
set clock_buffer_distance 1000

# Hold margin at the fast corner, for routing still to come
set hold_margin      0.05

proc build_clock_trees {} {
    global clock_buffers clock_root clock_max_skew clock_buffer_distance clock_tree_own_options
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
        -distance_between_buffers $clock_buffer_distance {*}$clock_tree_own_options
    set_propagated_clock [all_clocks]
}
