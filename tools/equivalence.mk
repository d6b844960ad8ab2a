# ============================================================================
# equivalence.mk : equivalence of the netlists with the RTL
# ============================================================================

BUILD             ?= build
EQCHECK_THREADS   ?= 4
EQCHECK_REVISIONS ?= kittery_doa kittery_doa_r2
EQCHECK_DIR       := $(BUILD)/eqcheck
# The layouts implement the patched copy of the RTL (tests/eco.mk), whose
# files exist only once make has written the copy
EQCHECK_SYNTH     := $(BUILD)/eco/synth
EQCHECK_SOURCE    := $(BUILD)/eco/source.done
EQCHECK_RTL        = $(sort $(wildcard $(BUILD)/eco/src/rtl/*.v))
EQCHECK_LIB       := $(PDK_ROOT)/sky130A/libs.ref
EQCHECK_LIBS      := $(EQCHECK_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                     $(EQCHECK_LIB)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                     $(EQCHECK_LIB)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: equivalence equivalence-steps
equivalence: $(EQCHECK_DIR)/synth/pass $(foreach revision,$(EQCHECK_REVISIONS),$(EQCHECK_DIR)/$(revision)/pass) equivalence-steps

# Reference from the RTL: job folder, further options
eqcheck_reference = gatesyn ref --top kittery_doa $(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) -I $(BUILD)/eco/src/rtl \
    --threads $(EQCHECK_THREADS) $(2) -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
    $(EQCHECK_RTL) > $(1)/ref.log 2>&1

# One job: job folder, job template. The checker refuses a path through a
# link and inputs in its working folder, so it runs in the folder's real path
# with its inputs in in/. Exit 2 (no answer) fails like a difference.
eqcheck_run = sed -e 's|@LIB@|$(EQCHECK_LIB)|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' $(2) > $(1)/job.yaml && \
    cd $$(cd $(1) && pwd -P) && start=$$(date +%s) && \
    { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
    echo "$(1): exit $$status after $$(($$(date +%s) - start)) s"; grep -h Verdict run.log; \
    test $$status -eq 0 && touch pass

# Layout netlist for a job: database, job folder. The database is copied
# first, as the flow may rewrite it meanwhile.
eqcheck_netlist = cp $(1) $(2)/layout.odb && \
    EQCHECK_DB=$(2)/layout.odb EQCHECK_NETLIST=$(2)/layout.v EQCHECK_CHECK_NETLIST=$(2)/in/netlist.v \
    laypnr -exit tools/eqcheck/write_netlist.tcl > $(2)/netlist.log 2>&1

# Synthesized netlist
$(EQCHECK_DIR)/synth/pass: $(EQCHECK_SYNTH)/1_synth.v $(EQCHECK_SOURCE) tools/eqcheck/synth.yaml tools/equivalence.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(EQCHECK_SYNTH)/1_synth.v $(@D)/in/netlist.v
	cp -r $(EQCHECK_SYNTH)/stages $(@D)/in/stages
	$(call eqcheck_reference,$(@D))
	$(call eqcheck_run,$(@D),tools/eqcheck/synth.yaml)

# Layout netlists of one revision, with scan_en and test_mode held at 0 and
# the scan outputs taken off. The placed netlist is proved against the RTL,
# guided by the synthesis stages, and the netlist of the last stage of the
# flow that exists against the placed one, register by register.
EQCHECK_STAGES   := 6_detail_place 7_clock 8_global_route 9_detail_route 10_eco 11_shift_eco 12_spares 13_last_eco final
eqcheck_database = $(lastword $(BUILD)/$(1)/6_detail_place.odb \
    $(wildcard $(foreach stage,$(EQCHECK_STAGES),$(BUILD)/$(1)/$(stage).odb)))

define eqcheck_layout
$(EQCHECK_DIR)/$(1)/pass: $(BUILD)/$(1)/6_detail_place.odb $(call eqcheck_database,$(1)) \
        $(EQCHECK_SYNTH)/1_synth.v $(EQCHECK_SOURCE) tools/eqcheck/layout.yaml tools/eqcheck/step.yaml \
        tools/eqcheck/write_netlist.tcl tools/equivalence.mk
	rm -rf $$(@D) && mkdir -p $$(@D)/placed/in $$(@D)/last/in
	$$(call eqcheck_netlist,$(BUILD)/$(1)/6_detail_place.odb,$$(@D)/placed)
	$$(call eqcheck_netlist,$(call eqcheck_database,$(1)),$$(@D)/last)
	cp -r $(EQCHECK_SYNTH)/stages $$(@D)/placed/in/stages
	cp $$(@D)/placed/in/netlist.v $$(@D)/last/in/golden.v
	$$(call eqcheck_reference,$$(@D)/placed,--remove-port scan_out)
	$$(call eqcheck_run,$$(@D)/placed,tools/eqcheck/layout.yaml)
	$$(call eqcheck_run,$$(@D)/last,tools/eqcheck/step.yaml)
	touch $$@
endef

$(foreach revision,$(EQCHECK_REVISIONS),$(eval $(call eqcheck_layout,$(revision))))

# Each routed stage's netlist against the placed one, register by register,
# so that every netlist of the flow is proved and not only the last
EQCHECK_STEPS    := 7_clock 8_global_route 9_detail_route 10_eco 11_shift_eco 12_spares 13_last_eco
define eqcheck_step
$(EQCHECK_DIR)/$(1)/$(2)/pass: $(EQCHECK_DIR)/$(1)/pass $(BUILD)/$(1)/$(2).odb tools/eqcheck/step.yaml \
        tools/eqcheck/write_netlist.tcl tools/equivalence.mk
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$$(call eqcheck_netlist,$(BUILD)/$(1)/$(2).odb,$$(@D))
	cp $(EQCHECK_DIR)/$(1)/placed/in/netlist.v $$(@D)/in/golden.v
	$$(call eqcheck_run,$$(@D),tools/eqcheck/step.yaml)
	touch $$@
endef
$(foreach revision,$(EQCHECK_REVISIONS),$(foreach step,$(EQCHECK_STEPS),$(eval $(call eqcheck_step,$(revision),$(step)))))
equivalence-steps: $(foreach revision,$(EQCHECK_REVISIONS),$(foreach step,$(EQCHECK_STEPS),$(EQCHECK_DIR)/$(revision)/$(step)/pass))
