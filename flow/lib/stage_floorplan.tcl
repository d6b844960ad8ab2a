# ============================================================================
# stage_floorplan.tcl : outline, macros, keep-outs, pins, taps, power grid
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

read_physical $build_dir/views
read_timing $build_dir/views
read_verilog $env(NETLIST)
link_design $design
read_sdc $sdc_file

# and2_0's NPC shapes break npc.2 against the cell beside it (all 32
# markers of the r11 layout); and2_1 has its footprint and pins.
swap_masters sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1

# Outline
set synthesized [cell_area]
set scan [scan_growth]
set placed [expr {($synthesized + $scan) * (1 + $cell_growth)}]
lassign [base_die $placed] width base_height
set shift [north_shift $width $base_height]
set height [expr {$base_height - $shift}]
set plan [macro_plan $width $base_height $shift]
puts [format "outline: cells %.0f um2, scan %.0f um2, placed estimate %.0f um2, die %.2f x %.2f um, strip %.2f um, channels %.0f um" \
    $synthesized $scan $placed $width $height $shift [dict get $plan channel]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# Macros and keep-outs
place_macros $plan
keep_out [dict get $plan blocked]

# Pins and unit regions
place_block_pins $width $base_height $plan $shift
place_unit_regions $width $base_height $plan $shift

# Taps and grid
place_taps
build_grid

report_floorplan $plan
save_stage $build_dir 2_floorplan
