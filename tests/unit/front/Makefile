# ============================================================================
# Makefile : parser, queue and accumulator unit benches
# ============================================================================

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/front
CASES    := $(ROOT)/tests/cases/front
PDK_ROOT ?= /opt/pdk
CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
JOBS     ?= 2

include $(ROOT)/tools/simulator.mk

SRAM_MODELS ?= $(wildcard $(ROOT)/tb/models/*.v)

SIM := $(SIM_COMPILE) $(SIM_TIMESCALE) $(call sim_jobs,$(JOBS)) $(SIM_QUIET) \
       $(SIM_CELLS) $(call sim_include,$(ROOT)/rtl)

CELL_MODELS := $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

PARSER_SOURCES := $(ROOT)/rtl/kittery_parser.v \
                  $(ROOT)/rtl/kittery_queue.v \
                  $(ROOT)/rtl/kittery_clock_gate.v \
                  $(ROOT)/rtl/kittery_sram_512x32.v

ACCUM_SOURCES := $(ROOT)/rtl/kittery_accum.v \
                 $(ROOT)/rtl/kittery_accum_multiply.v \
                 $(ROOT)/rtl/kittery_clock_gate.v \
                 $(ROOT)/rtl/kittery_sram_512x32.v \
                 $(ROOT)/rtl/kittery_sram_256x32.v

.PHONY: all parser accum vectors clean

all: parser accum

parser: $(BUILD)/parser/front_parser_tb
	cd $(ROOT) && $< +cases=$(CASES)

accum: $(BUILD)/accum/front_accum_tb
	cd $(ROOT) && $< +cases=$(CASES)

$(BUILD)/parser/front_parser_tb: front_parser_tb.sv $(PARSER_SOURCES) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(BUILD)/parser
	$(SIM) $(call sim_output,front_parser_tb,$(BUILD)/parser,front_parser_tb) \
	    front_parser_tb.sv $(PARSER_SOURCES) $(SRAM_MODELS) $(CELL_MODELS)

$(BUILD)/accum/front_accum_tb: front_accum_tb.sv $(ACCUM_SOURCES) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(BUILD)/accum
	$(SIM) $(call sim_output,front_accum_tb,$(BUILD)/accum,front_accum_tb) \
	    front_accum_tb.sv $(ACCUM_SOURCES) $(SRAM_MODELS) $(CELL_MODELS)

vectors:
	cd $(ROOT) && python3 tests/cases/front/gen_front.py

clean:
	rm -rf $(BUILD)/parser $(BUILD)/accum
