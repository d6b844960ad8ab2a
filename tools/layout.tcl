# ============================================================================
# layout.tcl : layout steps on the router's own commands
# ============================================================================

# Clock trees copy each clock gate next to groups of its sinks.
set clock_tree_own_options {-clone_clock_gates}

# Repair on extracted wires, with each round routed again and taken back if
# it loses; further options of the repair come last
proc repair_routed {rounds hold_margin extract_args route_args {options {}}} {
    repair_routed_timing -rounds $rounds -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args {*}$options
}

# GDS of the design with its cells' layouts merged in
proc stream_gds {layer_file cell_layouts file} {
    write_gds -tech $layer_file -cells $cell_layouts $file
}
