// ============================================================================
// rtl.f : source files of the unknown-output check on RTL
// ============================================================================

// Kit cell models, read in place
-DFUNCTIONAL
-DUNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

// Design and SRAM models
-y tb/models
-y rtl
+libext+.v
+incdir+rtl
rtl/kittery_doa.v

tests/xcheck/kittery_xcheck_tb.sv
