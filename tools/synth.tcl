# ============================================================================
# synth.tcl : gatesyn synthesis of one block at the slow corner
# ============================================================================

# Words: top, netlist, report folder, file list, include folder, constraints, threads
lassign $argv top netlist out_dir file_list include_dir sdc threads

set pdk $env(PDK_ROOT)/sky130A/libs.ref
set platform $env(FLOW_HOME)/platforms/sky130hd

# Libraries
# The slow corner comes first and sets the units; the SRAMs have a typical view only.
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
flow_source $platform/setRC.tcl

# Cells
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use {
    *probe* *lpflow* *sdf* *sedf*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_thread_count $threads

# Sources
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $top -include $include_dir {*}$sources

# Design rules
# Registers keep their names and polarity for the equivalence and rtl checks,
# and clock gates written in the RTL stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros
set_reset_inputs rst_n

# Hierarchy
# Logic is optimised across module borders as in a flat build; the cells are
# grouped back into their modules only so that they are named by unit.
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Room for layout
# Layout loses about a tenth of the period on wires and buffers across the
# 4.8 mm die, which the estimate does not foresee, so synthesis times paths
# 5% slower than the sign-off derate and keeps room for wires across the die.
set_timing_derate -late 1.10
set_layout_estimate -figures {margin_die 0.1}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $netlist
