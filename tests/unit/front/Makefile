# ============================================================================
# Makefile : parser, queue and accumulator unit benches
# ============================================================================

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/front
CASES    := $(ROOT)/tests/cases/front
PDK_ROOT ?= /opt/pdk
CELLS    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
JOBS     ?= 2

SRAM_MODELS ?= $(wildcard $(ROOT)/tb/models/*.v)

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(JOBS) \
                   -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL -DUNIT_DELAY= -I$(ROOT)/rtl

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
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/parser --top-module front_parser_tb \
	    -o front_parser_tb front_parser_tb.sv $(PARSER_SOURCES) $(SRAM_MODELS) $(CELL_MODELS)

$(BUILD)/accum/front_accum_tb: front_accum_tb.sv $(ACCUM_SOURCES) $(ROOT)/rtl/kittery_defs.vh
	mkdir -p $(BUILD)/accum
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/accum --top-module front_accum_tb \
	    -o front_accum_tb front_accum_tb.sv $(ACCUM_SOURCES) $(SRAM_MODELS) $(CELL_MODELS)

vectors:
	cd $(ROOT) && python3 tests/cases/front/gen_front.py

clean:
	rm -rf $(BUILD)/parser $(BUILD)/accum
