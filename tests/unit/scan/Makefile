# ============================================================================
# Makefile : scan unit bench and lane model tests
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/scan
CASES := $(ROOT)/tests/cases/scan
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The clock gate is the kit's cell, simulated from the kit's own model
SIM   := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
         -DFUNCTIONAL -DUNIT_DELAY= -I$(ROOT)/rtl
KIT   := $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

RTL   := $(addprefix $(ROOT)/rtl/, kittery_basis.v kittery_scan.v kittery_lane.v \
         kittery_scan_accumulator.v kittery_scan_booth.v kittery_scan_csa.v \
         kittery_scan_product.v kittery_clock_gate.v)
BENCH := scan_tb.sv scan_tb_bank.sv

.PHONY: all model cases
.SECONDARY:

all: model scan-1 scan-2 scan-3 scan-4

model:
	python3 -m pytest -q -p no:cacheprovider test_lane_model.py

scan-%: $(BUILD)/scan_l%/Vscan_tb
	$< +cases=$(CASES) +seed=$*

$(BUILD)/scan_l%/Vscan_tb: $(BENCH) $(RTL) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(@D)
	$(SIM) -GLANES=$* --top-module scan_tb -Mdir $(@D) -o $(@F) \
	    $(BENCH) $(RTL) $(KIT) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)

cases:
	python3 make_cases.py $(CASES)
