ECO_NAME := $(DESIGN)_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_PATCH := eco/collided.patch
ECO_CHANGE_ROUNDS := 16

# Stage inputs of the ECO, hashed as the flow's stages are.
define eco_inputs
$(ECO_BUILD)/$(1)/inputs.sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi
endef

define run_eco_step
	@echo "eco: $(2)"
	@start=$$(date +%s); $(3) > $(ECO_BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(($$(date +%s) - start)) s" > $(ECO_BUILD)/$(1)/$(2).time; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_BUILD)/$(1)/$(2).log; echo "eco: $(2) failed, see $(ECO_BUILD)/$(1)/$(2).log"; fi; \
	exit $$status
endef

# patched copy
# Release 1.1's RTL, bench, vectors, model and scripts are copied and the
# patch is applied to the copy. ECO_DESIGN names the copy's files from the
# project's root, for sign-off.
ECO_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv model/* tests/cases/* scripts/*)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
$(eval $(call eco_inputs,source,$(ECO_PATCH) eco/source_design.py $(ECO_COPIED),))
$(ECO_DESIGN): $(ECO_BUILD)/source/inputs.sha256
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(ECO_SOURCE)/scripts
	@mkdir -p $(ECO_SOURCE)/tests
	cp -a rtl tb model scripts design.json $(ECO_SOURCE)/
	cp -a tests/cases $(ECO_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 eco/source_design.py $(ECO_SOURCE) $@

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# synthesis of the patched RTL, with release 1.1's script and settings
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).synth.v
# The copy's files follow from the patch and the files copied, which stand in
# for them here, because the copy does not exist yet when make reads this.
$(eval $(call eco_inputs,synth,flow/synth.tcl $(PLATFORM_VIEWS) $(ECO_DESIGN) $(ECO_PATCH) $(ECO_COPIED),\
	$(YOSYS_VERSION) $(ENGINES) $(CLOCK_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS) $(ABC_RECIPE) $(SYNTH_UNITS)))
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha256
	$(call run_eco_step,synth,synth,REPORTS_DIR=$(abspath $(ECO_BUILD)/synth) SYNTH_NETLIST=$(abspath $@) \
		RTL_FILES="$(ECO_RTL_FILES)" SYNTH_UNITS="$(SYNTH_UNITS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
		CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) ABC_RECIPE=$(ABC_RECIPE) yosys -c flow/synth.tcl)

.PHONY: eco-source eco-synth eco-model eco-xcheck eco-function eco-early
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

# model, four-state run and function sign-off of the patched RTL
eco-model: $(ECO_DESIGN)
	cd $(ECO_SOURCE) && python3 model/tcd_model.py --self-test

eco-xcheck: $(ECO_DESIGN)
	$(ECO_SOURCE)/scripts/check_x_after_reset.sh

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/eco1_function

# constraints of the patched design, on its synthesized netlist
eco-early: $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) --early $(ECO_SYNTH_NETLIST) -j $(SIGNOFF_CORES) --out build/signoff/eco1_early

# netlist change
# The change is derived from the patched RTL's synthesis against release
# 1.1's final netlist, and is proved on the changed endpoints before it is
# written. New registers keep their synthesized names, which the sign-off's
# equivalence check pairs.
ECO_CHANGE := $(ECO_BUILD)/change/$(DESIGN).change.tcl
$(eval $(call eco_inputs,change,eco/derive_change.py $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) $(PLATFORM_VIEWS),\
	$(YOSYS_VERSION) $(ECO_CHANGE_ROUNDS)))
$(ECO_CHANGE): $(ECO_BUILD)/change/inputs.sha256
	$(call run_eco_step,change,derive,python3 eco/derive_change.py --base $(FINAL_NETLIST) \
		--new $(ECO_SYNTH_NETLIST) --platform $(PLATFORM_VIEWS) --work $(ECO_BUILD)/change --prefix "" \
		--rounds $(ECO_CHANGE_ROUNDS) --output $@ --summary $(ECO_BUILD)/change/summary.txt)

.PHONY: eco-change
eco-change: $(ECO_CHANGE)
	@cat $(ECO_BUILD)/change/summary.txt
