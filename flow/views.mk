# ============================================================================
# views.mk : hand-off views of a routed revision
# ============================================================================

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift

.PHONY: views $(addprefix views-,$(REVISIONS))
views: $(addprefix views-,$(REVISIONS))

# One session of the view writer: layout folder, VIEW_* settings, log name,
# the revision whose settings apply
view = mkdir -p $(BUILD)/$(1)/views/handoff; \
    BLOCK_DIR=flow/$(4) BUILD_DIR=$(BUILD)/$(1) $(2) \
    $(LAYOUT) flow/lib/views.tcl > $(BUILD)/$(1)/handoff_$(3).log 2>&1

# Views of one layout: $(1) is its folder, $(2) its revision
define view_rules
$(1)_views := $(BUILD)/$(1)/views/handoff/$(1)

$$($(1)_views).gds: $(BUILD)/$(1)/final.odb
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.gds $$@

# Pin labels and shapes of the GDS, for the views' check
$(BUILD)/$(1)/views/gds_pins.txt: $$($(1)_views).gds scripts/gds_pin_list.py
	$$(call gds_script,scripts/gds_pin_list.py,$$<,$$@) > $(BUILD)/$(1)/handoff_gds_pins.log 2>&1

$$($(1)_views).lef: $(BUILD)/$(1)/final.odb flow/lib/views.tcl
	$$(call view,$(1),VIEW_LEF=$$@,lef,$(2))

$$($(1)_views).v: $(BUILD)/$(1)/final.odb flow/lib/views.tcl
	$$(call view,$(1),VIEW_NETLIST=$$@,netlist,$(2))

$$($(1)_views)_lvs.v: $(BUILD)/$(1)/final.odb flow/lib/views.tcl
	$$(call view,$(1),VIEW_LVS_NETLIST=$$@,lvs_netlist,$(2))

$$($(1)_views)_pins.csv: $(BUILD)/$(1)/final.odb flow/lib/views.tcl
	$$(call view,$(1),VIEW_PINS=$$@,pins,$(2))

$$($(1)_views)_%.spef: $(BUILD)/$(1)/final.odb flow/lib/views.tcl
	$$(call view,$(1),VIEW_CORNER=$$* VIEW_SPEF=$$@,spef_$$*,$(2))

# Port delays of the written constraints refer to the slow corner's clock tree.
$$($(1)_views)_%.sdc: $$($(1)_views)_ss_100C_1v60.spef $(wildcard constraints/*.sdc) flow/lib/views.tcl
	$$(call view,$(1),VIEW_PARASITICS=$$< VIEW_CONSTRAINTS=constraints/kittery_doa_$$*.sdc VIEW_SDC=$$@,sdc_$$*,$(2))

# The timing models are written without the input drivers, which would
# otherwise count into every arc, those of the clock pins included.
$(BUILD)/$(1)/views/model_func.sdc: $$($(1)_views)_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$$($(1)_views)_%.lib: $$($(1)_views)_%.spef $(BUILD)/$(1)/views/model_func.sdc flow/lib/views.tcl
	$$(call view,$(1),VIEW_CORNER=$$* VIEW_PARASITICS=$$< VIEW_CONSTRAINTS=$$(word 2,$$^) VIEW_LIBERTY=$$@,liberty_$$*,$(2))

views-$(1): $$(addprefix $$($(1)_views),.gds .lef .v _lvs.v _pins.csv \
    $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc)) $(BUILD)/$(1)/views/gds_pins.txt
	tclsh scripts/check_views.tcl $(BUILD)/$(1)/views/handoff $(1) $(BUILD)/$(1)/final.def \
	    $(BUILD)/$(1)/views/gds_pins.txt $(VIEW_CORNERS)
endef

$(foreach revision,$(REVISIONS),$(eval $(call view_rules,$(revision),$(revision))))
