// ============================================================================
// netlist.f : source files of the unknown-output check on netlists
// ============================================================================
// The netlist itself is named on the command line.

// Kit cell models, read in place, without timing
-DFUNCTIONAL
-DUNIT_DELAY=
-nospecify
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

// SRAM models
-y tb/models
+libext+.v

tests/xcheck/kittery_xcheck_tb.sv
