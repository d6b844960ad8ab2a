# ============================================================================
# Makefile : solver unit bench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/solver
CASES := $(ROOT)/tests/cases/solver/cases.hex
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

include $(ROOT)/tools/simulator.mk

# The clock gate is the kit's cell, simulated from the kit's own model
SIM   := $(SIM_COMPILE) $(SIM_ASSERT) $(call sim_jobs,2) $(SIM_QUIET) \
         $(SIM_X_UNIQUE) $(SIM_CELLS) $(call sim_include,$(ROOT)/rtl)
KIT   := $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

RTL   := $(addprefix $(ROOT)/rtl/, kittery_solver.v kittery_solver_lane.v kittery_solver_row.v \
         kittery_solver_ring.v kittery_solver_normalize.v kittery_solver_scale.v \
         kittery_solver_saturate.v kittery_cordic.v kittery_clock_gate.v)

.PHONY: all run cases fail model

all: cases model run

# Registers that hold data start from random values
run: $(BUILD)/bench/Vsolver_tb
	$< +cases=$(CASES) $(SIM_RANDOM_START) $(call sim_seed,1)
	$< +cases=$(CASES) $(SIM_RANDOM_START) $(call sim_seed,2)

# A flipped expected bit must make the bench fail
fail: $(BUILD)/bench/Vsolver_tb
	! $< +cases=$(CASES) +flip=5 $(call sim_error_limit,100)

cases:
	python3 make_cases.py $(CASES)

model:
	python3 -m pytest -q test_solver_model.py

$(BUILD)/bench/Vsolver_tb: solver_tb.sv $(RTL) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(@D)
	$(SIM) $(call sim_output,solver_tb,$(@D),$(@F)) \
	    solver_tb.sv $(RTL) $(KIT) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
