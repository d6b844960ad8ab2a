# ============================================================================
# stage.tcl : common start of every layout stage
# ============================================================================

set flow_dir [file dirname [info script]]
foreach part {kit outline rows pins power scan report fill} {
    source $flow_dir/$part.tcl
}
source $env(BLOCK_DIR)/setup.tcl
source $env(BLOCK_DIR)/floorplan.tcl

# A revision's folder holds only the files that differ from revision 1.
proc block_file {name} {
    set own [file join $::env(BLOCK_DIR) $name]
    if {[file exists $own]} {
        return $own
    }
    return [file join $::flow_dir .. kittery_doa $name]
}
set build_dir $env(BUILD_DIR)
set_thread_count $env(THREADS)

# High effort adds rounds to setup repair and places new logic again. At
# global route it left -0.09 ns where normal effort left -0.74 ns, and the
# whole layout of revision 1 takes about five minutes at seven threads.
set_effort high
