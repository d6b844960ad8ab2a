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

# Outline, fixed in the settings. The macro rows and pins are planned for
# the full height, north of which revision 2 cedes its strip.
set width $die_width
set height $die_height
set full_height [expr {$die_height + $north_strip}]
set plan [macro_plan $width $full_height $north_strip]
puts [format "outline: die %.2f x %.2f um, strip %.2f um, channels %.0f um" $width $height $north_strip [dict get $plan channel]]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# Macros and keep-outs
place_macros $plan
keep_out [dict get $plan blocked]

# Pins and unit regions
place_block_pins $width $full_height $plan $north_strip
place_unit_regions $width $full_height $plan $north_strip

# Taps and grid
place_taps
build_grid

report_floorplan $plan
save_stage $build_dir 2_floorplan
