# ============================================================================
# write_netlist.tcl : layout DEF written as a Verilog netlist
# ============================================================================

set cell_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_dir/lef/sky130_fd_sc_hd.lef
read_lef $cell_dir/lef/sky130_ef_sc_hd.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $sram_dir/lef/$master.lef
}

read_def $env(SCAN_DEF)
write_verilog $env(SCAN_NETLIST)
