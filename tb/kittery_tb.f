// ============================================================================
// kittery_tb.f : source files of the top-level testbench
// ============================================================================

// Kit cell models, read in place
-DFUNCTIONAL
-DUNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

// SRAM models and design units, found by module name
-y tb/models
-y rtl
+libext+.v
+incdir+rtl

// Top level and testbench
rtl/kittery_doa.v
tb/kittery_tb.sv
