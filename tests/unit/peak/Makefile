# ============================================================================
# Makefile : peak and report unit benches
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/peak
CASES := $(ROOT)/tests/cases/peak
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

include $(ROOT)/tools/simulator.mk

# The clock gate is the kit's cell, simulated from the kit's own model
SIM   := $(SIM_COMPILE) $(SIM_ASSERT) $(call sim_jobs,2) $(SIM_QUIET) \
         $(SIM_CELLS) $(call sim_include,$(ROOT)/rtl)
KIT   := $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

PEAK_RTL   := $(addprefix $(ROOT)/rtl/, kittery_peak.v kittery_peak_search.v \
              kittery_peak_divider.v kittery_clock_gate.v)
REPORT_RTL := $(addprefix $(ROOT)/rtl/, kittery_report.v kittery_sync.v kittery_clock_gate.v)

.PHONY: all peak report cases
.SECONDARY:

all: peak report

# ----------------------------------------------------------------------------
# Peak unit, at every lane count
# ----------------------------------------------------------------------------
peak: $(foreach n,1 2 3 4,peak-$(n))

peak-%: $(BUILD)/peak_l%/Vpeak_tb
	$< +cases=$(CASES)

$(BUILD)/peak_l%/Vpeak_tb: peak_tb.sv $(PEAK_RTL) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(@D)
	$(SIM) $(call sim_define,KITTERY_LANES=$*) $(call sim_output,peak_tb,$(@D),$(@F)) \
	    peak_tb.sv $(PEAK_RTL) $(KIT) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)

cases:
	python3 make_cases.py $(CASES)

# ----------------------------------------------------------------------------
# Report unit: tracker clock slower, faster, and under long stalls
# ----------------------------------------------------------------------------
report: $(BUILD)/report/Vreport_tb
	$< +seed=1 +trk_period=13333 +stall=random
	$< +seed=2 +trk_period=4100 +stall=random
	$< +seed=3 +trk_period=13333 +stall=long
	$< +seed=4 +trk_period=7000 +stall=long +trk_stop=1

$(BUILD)/report/Vreport_tb: report_tb.sv $(REPORT_RTL)
	mkdir -p $(@D)
	$(SIM) $(call sim_output,report_tb,$(@D),$(@F)) \
	    report_tb.sv $(REPORT_RTL) $(KIT) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
