# ============================================================================
# sim.mk : four-state checks and the scan shift test
# ============================================================================

BUILD ?= build

include tools/simulator.mk

# Scan shift test: layout DEF, work folder (Verilator, openroad)
SCAN_SHIFT = tclsh tests/dft/run_scan.tcl

# Layout under test: the routed DEF once it exists, else the placed one
CHECK_DEF ?= $(firstword $(wildcard $(BUILD)/kittery_doa/final.def) $(BUILD)/kittery_doa/6_detail_place.def)
CHECK_DIR := $(BUILD)/scancheck

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-shift

xcheck: xcheck-rtl xcheck-netlist

# No control output unknown after reset, on the RTL
xcheck-rtl:
	@mkdir -p $(CHECK_DIR)
	$(SIMULATE) -f tests/xcheck/rtl.f --top kittery_xcheck_tb > $(CHECK_DIR)/xcheck_rtl.log 2>&1 \
	    && grep '^XCHECK PASS' $(CHECK_DIR)/xcheck_rtl.log \
	    || { grep -m 5 'XCHECK' $(CHECK_DIR)/xcheck_rtl.log; tail -3 $(CHECK_DIR)/xcheck_rtl.log; exit 1; }

# The same on the layout's netlist, from unknown, with the kit's cell models
xcheck-netlist:
	$(SCAN_SHIFT) $(CHECK_DEF) $(CHECK_DIR)/xcheck netlist
	$(SIMULATE) -f tests/xcheck/netlist.f $(CHECK_DIR)/xcheck/kittery_doa.v --top kittery_xcheck_tb \
	    > $(CHECK_DIR)/xcheck_netlist.log 2>&1 \
	    && grep '^XCHECK PASS' $(CHECK_DIR)/xcheck_netlist.log \
	    || { grep -m 5 'XCHECK' $(CHECK_DIR)/xcheck_netlist.log; tail -3 $(CHECK_DIR)/xcheck_netlist.log; exit 1; }

# Every scan chain traced and shifted in the layout's netlist
scan-shift:
	$(SCAN_SHIFT) $(CHECK_DEF) $(CHECK_DIR)/shift
