# ============================================================================
# picture.tcl : layout and congestion pictures from a stage DEF
# ============================================================================

# PICTURE_DEF, PICTURE_FILE, and PICTURE_MAP: placement for the cell density,
# routing for the global router's congestion report, shown as markers, and
# layout for the routed wires alone.
source [file join [file dirname [info script]] kit.tcl]
source $env(BLOCK_DIR)/setup.tcl
read_physical [file join [file dirname $env(PICTURE_DEF)] views]
read_def $env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {$env(PICTURE_MAP) eq "routing"} {
    set report [file join [file dirname $env(PICTURE_DEF)] congestion.rpt]
    gui::select_marker_category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $report]
    gui::set_display_controls "Instances/StdCells/*" visible false
} elseif {$env(PICTURE_MAP) eq "placement"} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement rebuild
}

# A window that was never shown has no size, so the area is given.
set die [[block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
save_image -area $area -width 1600 $env(PICTURE_FILE)
exit
