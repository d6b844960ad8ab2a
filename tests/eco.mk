# ============================================================================
# eco.mk : the patched copy of the released project
# ============================================================================

# The released sources stay as they are. The patches in eco/ are applied in
# name order to a copy of every tracked file, whose vectors and unit
# expectations are then written afresh from the patched model.
ECO_DIR   := $(BUILD)/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH := $(sort $(wildcard eco/*.patch))
ECO_FILES  = $(filter-out build/%,$(shell git ls-files))

.PHONY: eco-source eco-design eco-function

# Patched copy
# The copy is redone when the patch, a tracked file or this file changes
# content, not for a new date alone. It is made aside and then synced by
# content, so that a file whose content stays never goes missing under a
# run that reads the copy (a sign-off run reads its RTL and vectors).
eco-source: $(ECO_DIR)/source.done

$(ECO_DIR)/source.stamp: FORCE
	@$(STAMP) $@ tests/eco.mk $(ECO_PATCH) $(ECO_FILES)

$(ECO_DIR)/source.done: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_DIR)/next $@
	mkdir -p $(ECO_DIR)/next $(ECO_SRC)
	@echo "copying $(words $(ECO_FILES)) tracked files to $(ECO_SRC)"
	@tar -cf - $(ECO_FILES) | tar -xf - -C $(ECO_DIR)/next
	for patch in $(ECO_PATCH); do patch -p1 -s -d $(ECO_DIR)/next < $$patch || exit 1; done
	python3 $(ECO_DIR)/next/tests/gen_cases.py > $(ECO_DIR)/vectors.log
	$(MAKE) -C $(ECO_DIR)/next/tests/unit/peak cases > $(ECO_DIR)/unit_cases.log
	$(MAKE) -C $(ECO_DIR)/next/tests/unit/solver cases >> $(ECO_DIR)/unit_cases.log
	rsync -rlc --delete $(ECO_DIR)/next/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/next
	touch $@

# Design file for sign-off from the root, naming the copy's sources
eco-design: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_DIR)/source.done scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC) $@

# Model tests, the peak and solver unit benches and every top-level bench
# run on the copy. The unit benches run once, by make, and not again from
# pytest.
eco-function: $(ECO_DIR)/source.done
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider -k "not bench" \
	    tests/model tests/unit/front/test_front_models.py tests/unit/peak/test_peak.py
	$(MAKE) -C $(ECO_SRC)/tests/unit/peak
	$(MAKE) -C $(ECO_SRC)/tests/unit/solver model run
	cd $(ECO_SRC) && tclsh tb/run_bench.tcl
	$(MAKE) -C $(ECO_SRC) xcheck-rtl

# Synthesis of the patched RTL, with the base's script and constraints. It is
# redone when the copy's RTL changes content.
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/synth.stamp: $(ECO_DIR)/source.done FORCE
	@$(STAMP) $@ $(sort $(wildcard $(ECO_SRC)/rtl/*.v $(ECO_SRC)/rtl/*.vh)) $(SDC) tools/synth.tcl

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/synth.stamp
	ls $(ECO_SRC)/rtl/*.v > $(ECO_SYNTH)/files.f
	KITTERY_SCAN_FREE=1 $(SYNTHESIZE) kittery_doa $@ $(ECO_SYNTH) $(ECO_SYNTH)/files.f $(ECO_SRC)/rtl \
	    constraints/kittery_doa_func.sdc $(THREADS) > $(ECO_SYNTH)/synth.log 2>&1
	tclsh scripts/unit_cells.tcl $@ > $(ECO_SYNTH)/unit_cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/1_synth.v
