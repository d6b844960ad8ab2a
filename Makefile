# ============================================================================
# Makefile : Kittery-DOA build
# ============================================================================

BUILD   := build
# Layout runs repeat exactly at a fixed thread count; the signed-off layout
# of revision 1 (r12) was made at 7.
THREADS := 7
export THREADS

include tools/tools.mk

.PHONY: all flow synth layout pictures clock eco reports early check check-placed outline routed-checks signoff FORCE
all: flow

# ============================================================================
# Flow: synthesis, floorplan, scan, placement, clock trees, routing, ECO, GDS
# ============================================================================
# Each stage depends on a stamp of its inputs' content, so a stage is redone
# when its inputs change and not for a new file date alone.

SDC        := $(sort $(wildcard constraints/*.sdc))
FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl))
ROUTE_LIB  := $(addprefix flow/lib/,stage_clock.tcl stage_global_route.tcl stage_detail_route.tcl stage_final.tcl stage_eco.tcl stage_shift_eco.tcl clock_pass.tcl fill.tcl stage_spares.tcl spares.tcl nets.tcl stage_last_eco.tcl trunks.tcl)
# The metal-only change stage of release 1.2 is kept outside the build
CHANGE_LIB := $(addprefix flow/lib/,stage_change.tcl change.tcl)
PLACE_LIB  := $(filter-out $(ROUTE_LIB) $(CHANGE_LIB) flow/lib/views.tcl flow/lib/picture.tcl,$(FLOW_LIB))
STAMP      := scripts/content_stamp.sh
SRAMS      := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_LEF   := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
REVISIONS  := kittery_doa kittery_doa_r2

# The routed stage that the final database, DEF and GDS are written from:
# the last repair on the layout with spares, after the timing ECO and its
# limit repair in shift mode
FINAL_FROM := 13_last_eco.odb
# The layout implements the patched copy of the released RTL (tests/eco.mk),
# synthesized once for both revisions
SYNTH_DIR  := $(BUILD)/eco/synth

flow: layout reports pictures

synth: $(SYNTH_DIR)/1_synth.v

# Layout stages of one revision: $(1) is the revision
define layout_stages
$(BUILD)/$(1)/views.stamp: FORCE
	@mkdir -p $(BUILD)/$(1)/views
	@$(STAMP) $$@ $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_TT_1p8V_25C.lib $(SRAM_LEF)/$(sram).lef)

# Run-time SRAM views: timing without the 0.04 ns pin slew limit, one named
# per corner, and the abstract with a gate area on every input pin for
# antenna repair
$(BUILD)/$(1)/views/done: $(BUILD)/$(1)/views.stamp
	for sram in $(SRAMS); do for corner in slow fast; do \
	    sed -e '/max_transition *: *0.04 *;/d' -e "s/^library *(.*)/library ($$$${sram}_$$$${corner})/" \
	        $(SRAM_LIB)/$$$${sram}_TT_1p8V_25C.lib > $(BUILD)/$(1)/views/$$$${sram}_$$$${corner}.lib; \
	done; \
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' \
	    $(SRAM_LEF)/$$$${sram}.lef > $(BUILD)/$(1)/views/$$$${sram}.lef; \
	done
	touch $$@

$(BUILD)/$(1)/floorplan.stamp: $(SYNTH_DIR)/1_synth.v $(BUILD)/$(1)/views/done FORCE
	@$(STAMP) $$@ $(SYNTH_DIR)/1_synth.v $(SDC) $(PLACE_LIB) $(filter %/setup.tcl %/floorplan.tcl,$(wildcard flow/kittery_doa/*.tcl flow/$(1)/*.tcl))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call stage,$(1),floorplan)

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_floorplan.odb
	$$(call stage,$(1),scan)

$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/3_scan.odb
	$$(call stage,$(1),global_place)

$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/4_global_place.odb
	$$(call stage,$(1),stitch)

$(BUILD)/$(1)/6_detail_place.odb: $(BUILD)/$(1)/5_stitch.odb
	$$(call stage,$(1),detail_place)

# The routed stages' own scripts, by content
$(BUILD)/$(1)/clock.stamp: FORCE
	@$(STAMP) $$@ flow/kittery_doa/clock.tcl flow/lib/stage_clock.tcl tools/layout.tcl

$(BUILD)/$(1)/global_route.stamp: FORCE
	@$(STAMP) $$@ flow/lib/stage_global_route.tcl flow/lib/nets.tcl

$(BUILD)/$(1)/detail_route.stamp: FORCE
	@$(STAMP) $$@ flow/lib/stage_detail_route.tcl flow/lib/fill.tcl

$(BUILD)/$(1)/eco.stamp: FORCE
	@$(STAMP) $$@ $(wildcard flow/kittery_doa/eco.tcl flow/$(1)/eco.tcl) flow/lib/stage_eco.tcl flow/lib/nets.tcl flow/lib/trunks.tcl flow/lib/fill.tcl tools/layout.tcl

$(BUILD)/$(1)/shift_eco.stamp: FORCE
	@$(STAMP) $$@ $(wildcard flow/kittery_doa/eco.tcl flow/$(1)/eco.tcl) flow/lib/stage_shift_eco.tcl flow/lib/clock_pass.tcl $(SDC)

$(BUILD)/$(1)/spares.stamp: FORCE
	@$(STAMP) $$@ $(wildcard flow/kittery_doa/eco.tcl flow/$(1)/eco.tcl flow/kittery_doa/spares.tcl flow/$(1)/spares.tcl) \
	    flow/lib/stage_spares.tcl flow/lib/spares.tcl flow/lib/fill.tcl tools/layout.tcl

$(BUILD)/$(1)/last_eco.stamp: FORCE
	@$(STAMP) $$@ $(wildcard flow/kittery_doa/eco.tcl flow/$(1)/eco.tcl flow/kittery_doa/last_eco.tcl flow/$(1)/last_eco.tcl) \
	    flow/lib/stage_last_eco.tcl flow/lib/clock_pass.tcl flow/lib/nets.tcl flow/lib/trunks.tcl flow/lib/fill.tcl tools/layout.tcl

$(BUILD)/$(1)/final.stamp: FORCE
	@$(STAMP) $$@ flow/lib/stage_final.tcl tools/layout.tcl scripts/gds_pins.py

$(BUILD)/$(1)/7_clock.odb: $(BUILD)/$(1)/6_detail_place.odb $(BUILD)/$(1)/clock.stamp
	$$(call stage,$(1),clock)

$(BUILD)/$(1)/8_global_route.odb: $(BUILD)/$(1)/7_clock.odb $(BUILD)/$(1)/global_route.stamp
	$$(call stage,$(1),global_route)

$(BUILD)/$(1)/9_detail_route.odb: $(BUILD)/$(1)/8_global_route.odb $(BUILD)/$(1)/detail_route.stamp
	$$(call stage,$(1),detail_route)

# Final database, DEF and GDS; the GDS pins are copied to the drawn metal
# datatype, where the decks look for them
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/$(FINAL_FROM) $(BUILD)/$(1)/final.stamp
	FINAL_FROM=$(basename $(notdir $(FINAL_FROM))) $$(call stage,$(1),final)
	$$(call gds_script,scripts/gds_pins.py,$(BUILD)/$(1)/final_streamed.gds,$(BUILD)/$(1)/final.gds) \
	    > $(BUILD)/$(1)/gds_pins.log 2>&1

# Timing ECO on the routed database, then limit repair in shift mode
$(BUILD)/$(1)/10_eco.odb: $(BUILD)/$(1)/9_detail_route.odb $(BUILD)/$(1)/eco.stamp
	$$(call stage,$(1),eco)

$(BUILD)/$(1)/11_shift_eco.odb: $(BUILD)/$(1)/10_eco.odb $(BUILD)/$(1)/shift_eco.stamp
	$$(call stage,$(1),shift_eco)

# Spare cell clusters in the free sites of the routed layout
$(BUILD)/$(1)/12_spares.odb: $(BUILD)/$(1)/11_shift_eco.odb $(BUILD)/$(1)/spares.stamp
	$$(call stage,$(1),spares)

# Last repair of the limits and setup that sign-off reads tighter
$(BUILD)/$(1)/13_last_eco.odb: $(BUILD)/$(1)/12_spares.odb $(BUILD)/$(1)/last_eco.stamp
	$$(call stage,$(1),last_eco)

$(BUILD)/$(1)/spares.tsv: $(BUILD)/$(1)/12_spares.odb

$(BUILD)/$(1)/utilization.txt: $(BUILD)/$(1)/6_detail_place.odb scripts/utilization.tcl scripts/regions.tcl
	$$(call layout_script,$(1),6_detail_place,utilization,$$@)

$(BUILD)/$(1)/track_budget.txt: $(BUILD)/$(1)/6_detail_place.odb scripts/track_budget.tcl scripts/regions.tcl
	$$(call layout_script,$(1),6_detail_place,track_budget,$$@)

$(BUILD)/$(1)/timing_%.txt: $(BUILD)/$(1)/6_detail_place.odb constraints/kittery_doa_%.sdc
	BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) REPORT_STAGE=6_detail_place REPORT_SDC=constraints/kittery_doa_$$*.sdc \
	    $(LAYOUT) flow/lib/report_mode.tcl > $$@ 2>&1

$(BUILD)/$(1)/placement.png: $(BUILD)/$(1)/6_detail_place.odb
	$$(call picture,$(1),6_detail_place,placement,$$@)

$(BUILD)/$(1)/congestion.png: $(BUILD)/$(1)/8_global_route.odb
	$$(call picture,$(1),8_global_route,routing,$$@)

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/final.odb
	$$(call picture,$(1),final,layout,$$@)

$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/final.odb scripts/spares_picture.py
	python3 scripts/spares_picture.py $(BUILD)/$(1)/final.def $(BUILD)/$(1)/views $(BUILD)/$(1)/spares.tsv $$@

$(BUILD)/$(1)/clock.txt: $(BUILD)/$(1)/7_clock.odb scripts/clock_report.tcl
	BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) REPORT_STAGE=7_clock $$(LAYOUT) scripts/clock_report.tcl > $$@ 2>&1

$(BUILD)/$(1)/outline_placed.txt: $(BUILD)/$(1)/6_detail_place.odb $(SYNTH_DIR)/1_synth.v scripts/check_outline.tcl
	$$(call outline_check,$(1),6_detail_place,$$@)

$(BUILD)/$(1)/outline_final.txt: $(BUILD)/$(1)/final.odb $(SYNTH_DIR)/1_synth.v scripts/check_outline.tcl
	$$(call outline_check,$(1),final,$$@)

runs/$(1)_%.png: $(BUILD)/$(1)/%.png
	cp $$< $$@

runs/$(1)_spares.tsv: $(BUILD)/$(1)/spares.tsv
	cp $$< $$@
endef

# One layout stage: revision, stage name
stage = BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(SYNTH_DIR)/1_synth.v KITTERY_SCAN_FREE=1 \
    $(LAYOUT) flow/lib/stage_$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1

# One of the project's layout scripts on a stage's DEF: revision, stage, script
layout_script = rm -f $(4); BLOCK_DIR=flow/$(1) LAYOUT_DEF=$(BUILD)/$(1)/$(2).def REPORT=$(4) \
    $(LAYOUT) scripts/$(3).tcl > $(BUILD)/$(1)/$(3).log 2>&1

# The outline check on a stage's database: revision, stage, report. A failing
# check leaves its report as .part, beside its log.
outline_check = rm -f $(3) $(3).part; BLOCK_DIR=flow/$(1) BUILD_DIR=$(BUILD)/$(1) REPORT_STAGE=$(2) REPORT=$(3).part \
    NETLIST=$(SYNTH_DIR)/1_synth.v $(LAYOUT) scripts/check_outline.tcl > $(basename $(3)).log 2>&1 && mv $(3).part $(3)

# One picture: revision, stage, heat map, picture file
picture = BLOCK_DIR=flow/$(1) PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_MAP=$(3) PICTURE_FILE=$(abspath $(4)) \
    $(PICTURE) flow/lib/picture.tcl > $(BUILD)/$(1)/picture_$(3).log 2>&1

$(foreach revision,$(REVISIONS),$(eval $(call layout_stages,$(revision))))

# Both revisions go to GDS, through their ECOs. In r18 revision 1 took
# 26 minutes from the floorplan at 3 threads, and revision 2 50 minutes at
# 7 (section 8; over two hours in earlier layouts, most of it in the
# detailed routes of the routed ECO stages).
layout: $(BUILD)/kittery_doa/final.odb $(BUILD)/kittery_doa_r2/final.odb

pictures: $(foreach revision,$(REVISIONS),runs/$(revision)_placement.png runs/$(revision)_congestion.png \
    runs/$(revision)_routed.png runs/$(revision)_spares.png runs/$(revision)_spares.tsv)

clock: $(foreach revision,$(REVISIONS),$(BUILD)/$(revision)/clock.txt)

eco: $(BUILD)/kittery_doa/10_eco.odb

reports: $(foreach revision,$(REVISIONS),$(foreach report,utilization track_budget timing_func timing_shift clock,$(BUILD)/$(revision)/$(report).txt))

# ============================================================================
# Checks
# ============================================================================

# Placed design against the floorplan and scan targets, and the pin moves
# of the final layouts from revision 1 to revision 2
check-placed: $(foreach revision,$(REVISIONS),$(BUILD)/$(revision)/6_detail_place.odb)
	BLOCK_DIR=flow/kittery_doa LAYOUT_DEF=$(BUILD)/kittery_doa/6_detail_place.def $(LAYOUT) scripts/check_layout.tcl
	BLOCK_DIR=flow/kittery_doa_r2 LAYOUT_DEF=$(BUILD)/kittery_doa_r2/6_detail_place.def $(LAYOUT) scripts/check_layout.tcl

check: check-placed $(foreach revision,$(REVISIONS),$(BUILD)/$(revision)/final.odb)
	tclsh scripts/compare_pins.tcl $(BUILD)/kittery_doa/final.def $(BUILD)/kittery_doa_r2/final.def flow/kittery_doa_r2/setup.tcl

# Fixed outline against its derivation from the present netlist, placed and
# final, in both revisions
outline: $(foreach revision,$(REVISIONS),$(BUILD)/$(revision)/outline_placed.txt $(BUILD)/$(revision)/outline_final.txt)

# Constraints and taps before routing, in every mode of both configurations
early: $(foreach revision,$(REVISIONS),$(BUILD)/$(revision)/6_detail_place.odb)
	$(SIGNOFF) signoff/kittery_doa.toml --early $(BUILD)/kittery_doa/6_detail_place.def
	$(SIGNOFF) signoff/kittery_doa_r2.toml --early $(BUILD)/kittery_doa_r2/6_detail_place.def

# Router DRC, unrouted nets and negative slack of both final layouts, as
# sign-off's routing and slack checks judge them. A miss that
# signoff/pending lists leaves the verdict open, which passes. Both
# revisions are judged side by side, at 7 jobs each, though one fails.
ROUTED_CHECKS     := $(addprefix routed-checks-,$(REVISIONS))
ROUTED_CHECKS_DIR := $(BUILD)/signoff-ci
.PHONY: $(ROUTED_CHECKS)

routed-checks: $(BUILD)/kittery_doa/final.odb $(BUILD)/kittery_doa_r2/final.odb
	$(MAKE) -k -j2 SIGNOFF_JOBS=7 $(ROUTED_CHECKS)

$(ROUTED_CHECKS): routed-checks-%:
	$(SIGNOFF) signoff/$*.toml --only routing,slack --out $(ROUTED_CHECKS_DIR)/$* -j $(SIGNOFF_JOBS)

# Whole sign-off with the release bars (about an hour and 30 GB a layout:
# one at a time, outside CI), and the project's own checks of the same
# layouts and of the patched copy. Every step runs though an earlier one
# fails, and make then fails. Under the release bars a row of
# signoff/pending fails as well. Sign-off runs with HOME set to an empty
# folder of its own: with HOME unset the LVS extraction crashed after
# reading its start-up file.
SIGNOFF_HOME := $(abspath $(BUILD))/signoff-home
SIGNOFF_RUNS := $(addprefix signoff-,$(REVISIONS))
.PHONY: $(SIGNOFF_RUNS) netlist-checks-r2

signoff: layout eco-design
	$(MAKE) -k $(SIGNOFF_RUNS) check scan-shift xcheck outline netlist-checks-r2 clock views \
	    equivalence eco-function

$(SIGNOFF_RUNS): signoff-%:
	rm -rf $(SIGNOFF_HOME) && mkdir -p $(SIGNOFF_HOME)
	HOME=$(SIGNOFF_HOME) $(SIGNOFF) signoff/$*.toml --release --out $(BUILD)/signoff/$*

# The figures that the whole runs compare with runs/signoff.csv, written
# afresh from the checks that make them, for a layout that moves them
RECORD_CHECKS := bench,size,placement,routing,power,slack,exceptions,constrained,goals
RECORD_RUNS   := $(addprefix record-,$(REVISIONS))
.PHONY: $(RECORD_RUNS)

$(RECORD_RUNS): record-%:
	mkdir -p $(SIGNOFF_HOME)
	HOME=$(SIGNOFF_HOME) $(SIGNOFF) signoff/$*.toml --only $(RECORD_CHECKS) --record --out $(BUILD)/signoff-record/$*

# Scan shift and four-state checks on revision 2's final netlist
netlist-checks-r2:
	$(MAKE) CHECK_DEF=$(BUILD)/kittery_doa_r2/final.def CHECK_DIR=$(BUILD)/scancheck_r2 scan-shift xcheck-netlist

FORCE:

# ============================================================================
# Verification and CI
# ============================================================================

include tests/tests.mk
include tools/sim.mk
include tools/equivalence.mk
include flow/views.mk
include tests/eco.mk

# Synthesis runs once, ahead of both revisions' layouts, which then run side
# by side at THREADS each. Revision 2's routed stages took 50 minutes to
# over two hours at 7 threads in run record r18, so CI routes revision 1
# alone and takes revision 2 to detailed placement and its early checks.
# The equivalence check picks the newest database when make reads its
# files, so it runs in a make call of its own after the flow.
.PHONY: ci
ci: model units function xcheck-rtl eco-function
	$(MAKE) synth eco-design
	$(MAKE) -j2 $(BUILD)/kittery_doa/final.odb $(BUILD)/kittery_doa_r2/6_detail_place.odb
	$(MAKE) -j2 reports
	$(MAKE) check-placed early scan-shift routed-checks-kittery_doa
	$(MAKE) EQCHECK_REVISIONS=kittery_doa equivalence
