# ============================================================================
# Makefile : scan unit bench and lane model tests
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/scan
CASES := $(ROOT)/tests/cases/scan
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

include $(ROOT)/tools/simulator.mk

# The clock gate is the kit's cell, simulated from the kit's own model
SIM   := $(SIM_COMPILE) $(SIM_ASSERT) $(call sim_jobs,2) $(SIM_QUIET) \
         $(SIM_CELLS) $(call sim_include,$(ROOT)/rtl)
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
	$(SIM) $(call sim_parameter,LANES=$*) $(call sim_output,scan_tb,$(@D),$(@F)) \
	    $(BENCH) $(RTL) $(KIT) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)

cases:
	python3 make_cases.py $(CASES)
