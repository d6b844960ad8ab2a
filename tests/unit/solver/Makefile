# ============================================================================
# Makefile : solver unit bench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/solver
CASES := $(ROOT)/tests/cases/solver/cases.hex
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The clock gate is the kit's cell, simulated from the kit's own model
SIM   := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
         --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= -I$(ROOT)/rtl
KIT   := $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

RTL   := $(addprefix $(ROOT)/rtl/, kittery_solver.v kittery_solver_lane.v kittery_solver_row.v \
         kittery_solver_ring.v kittery_solver_normalize.v kittery_solver_scale.v \
         kittery_solver_saturate.v kittery_cordic.v kittery_clock_gate.v)

.PHONY: all run cases fail model

all: cases model run

# Registers that hold data start from random values
run: $(BUILD)/bench/Vsolver_tb
	$< +cases=$(CASES) +verilator+rand+reset+2 +verilator+seed+1
	$< +cases=$(CASES) +verilator+rand+reset+2 +verilator+seed+2

# A flipped expected bit must make the bench fail
fail: $(BUILD)/bench/Vsolver_tb
	! $< +cases=$(CASES) +flip=5 +verilator+error+limit+100

cases:
	python3 make_cases.py $(CASES)

model:
	python3 -m pytest -q test_solver_model.py

$(BUILD)/bench/Vsolver_tb: solver_tb.sv $(RTL) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(@D)
	$(SIM) --top-module solver_tb -Mdir $(@D) -o $(@F) \
	    solver_tb.sv $(RTL) $(KIT) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)
