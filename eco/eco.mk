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
# The copy's RTL follows from the patch and release 1.1's RTL, which stand in
# for it here, because the copy does not exist yet when make reads this.
$(eval $(call eco_inputs,synth,flow/synth.tcl $(PLATFORM_VIEWS) $(ECO_DESIGN) $(ECO_PATCH) $(wildcard rtl/*.sv),\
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

# physical change on release 1.1's final layout
# The insertion places the new cells in free sites near their pins, with
# every 1.1 cell locked and fill taken out only under them, stitches the new
# flops into their chains and hangs the new clock gate on a nearby branch.
# The rounds then route, extract and repair until a round changes nothing.
ECO_DIR := $(ECO_BUILD)/eco
ECO_INSERT_DB := $(ECO_DIR)/$(DESIGN).insert.odb
ECO_STAGE_DB := $(ECO_DIR)/$(DESIGN).eco.odb
ECO_CHAIN_FILE := $(ECO_DIR)/scan_chains.txt
ECO_MAX_ROUNDS := 4
ECO_SETTINGS := $(CTS_SETTINGS) SCAN_CHAINS=$(SCAN_CHAINS) FILL_CELLS="$(FILL_CELLS)" \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) \
	REPAIR_ROUTE_ITERATIONS=$(REPAIR_ROUTE_ITERATIONS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	ELECTRICAL_MARGIN_PERCENT=$(ELECTRICAL_MARGIN_PERCENT) ECO_ELECTRICAL_BUFFER=$(ECO_ELECTRICAL_BUFFER)
$(eval $(call eco_inputs,eco,eco/insert.tcl eco/sites.tcl eco/route.tcl eco/repair.tcl eco/rounds.sh flow/extract.tcl \
	flow/tree.tcl flow/balance.tcl flow/chains.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(FINAL_DB) $(ECO_CHANGE) \
	$(FLOW_BUILD)/cts/scan_chains.txt,$(OPENROAD_VERSION) $(ECO_SETTINGS) $(ECO_MAX_ROUNDS)))
$(ECO_STAGE_DB): $(ECO_DIR)/inputs.sha256
	$(call run_eco_step,eco,insert,INPUT_DB=$(FINAL_DB) OUTPUT_DB=$(ECO_INSERT_DB) CHANGE_FILE=$(ECO_CHANGE) \
		START_CHAIN_FILE=$(FLOW_BUILD)/cts/scan_chains.txt CHAIN_FILE=$(ECO_CHAIN_FILE) \
		NETS_FILE=$(ECO_DIR)/nets0.txt SDC_FILE=$(SDC_FILE) CORNER=both $(ECO_SETTINGS) \
		openroad -exit -no_splash eco/insert.tcl)
	@grep -h "^eco:" $(ECO_DIR)/insert.log
	$(call run_eco_step,eco,rounds,ECO_DIR=$(ECO_DIR) ECO_INSERT_DB=$(ECO_INSERT_DB) ECO_OUTPUT_DB=$@ \
		ECO_MAX_ROUNDS=$(ECO_MAX_ROUNDS) SDC_FILE=$(SDC_FILE) CORNER=both $(ECO_SETTINGS) eco/rounds.sh)
	@grep -h "^eco:" $(ECO_DIR)/rounds.log

# fill, final database, DEF, netlist and stream, as release 1.1's final stage
ECO_FINAL_DB := $(ECO_BUILD)/final/$(DESIGN).final.odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(DESIGN).final.def
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(DESIGN).final.v
ECO_FINAL_GDS := $(ECO_BUILD)/final/$(DESIGN).gds
ECO_STREAM_DEF := $(ECO_BUILD)/final/$(DESIGN).stream.def
$(eval $(call eco_inputs,final,flow/final.tcl $(OPENROAD_COMMON) $(ECO_STAGE_DB),$(OPENROAD_VERSION) $(FILL_CELLS)))
$(ECO_FINAL_DB): $(ECO_BUILD)/final/inputs.sha256
	$(call run_eco_step,final,final,INPUT_DB=$(ECO_STAGE_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_FINAL_DEF) \
		OUTPUT_NETLIST=$(ECO_FINAL_NETLIST) FILL_CELLS="$(FILL_CELLS)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
		openroad -exit -no_splash flow/final.tcl)

$(ECO_FINAL_GDS): $(ECO_FINAL_DB) flow/stream_def.py
	@lefs=$$(echo 'source $(PLATFORM_VIEWS); puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh); \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/final/klayout.lyt --lef-files $$lefs --reference-dir $(ECO_BUILD)/final --use-relative-paths
	python3 flow/stream_def.py $(ECO_FINAL_DEF) $(ECO_STREAM_DEF)
	$(call run_eco_step,final,stream,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(ECO_STREAM_DEF) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(ECO_BUILD)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
	@if grep "Joining path" $(ECO_BUILD)/final/stream.log; then \
		rm -f $@; echo "eco: stream joined wire segments, see $(ECO_BUILD)/final/stream.log"; exit 1; fi

# the change's cells by kind, the fill, and a picture with the change marked
eco-record: $(ECO_FINAL_DB)
	ECO_DIR=$(ECO_DIR) FINAL_DB=$(ECO_FINAL_DB) FINAL_LOG=$(ECO_BUILD)/final/final.log FILL_CELLS="$(FILL_CELLS)" \
		IMAGE_FILE=$(ECO_BUILD)/$(DESIGN)_eco1.png eco/record.sh

.PHONY: eco-stage eco-final eco-gds eco-record
eco-stage: $(ECO_STAGE_DB)
eco-final: $(ECO_FINAL_DB)
eco-gds: $(ECO_FINAL_GDS)

# hand-off views of the ECO's layout, written as release 1.1's are, each in
# a session of its own with one corner
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff
ECO_HANDOFF_VIEWS := $(ECO_HANDOFF_DIR)/$(DESIGN).gds $(ECO_HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_DIR)/$(DESIGN).v \
	$(ECO_HANDOFF_DIR)/$(DESIGN)_ss.spef $(ECO_HANDOFF_DIR)/$(DESIGN)_ff.spef \
	$(foreach corner,ss ff,$(ECO_HANDOFF_DIR)/$(DESIGN)_func_$(corner).lib $(ECO_HANDOFF_DIR)/$(DESIGN)_func_$(corner)_early.lib) \
	$(ECO_HANDOFF_DIR)/$(DESIGN)_func.sdc $(ECO_HANDOFF_DIR)/$(DESIGN)_shift.sdc
ECO_HANDOFF_SESSION = INPUT_DB=$(ECO_FINAL_DB) SDC_FILE=$(SDC_FILE) OUTPUT_FILE=$@ \
	SS_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN)_ss.spef FF_SPEF=$(ECO_HANDOFF_DIR)/$(DESIGN)_ff.spef

$(eval $(call eco_inputs,handoff,flow/handoff.tcl flow/port_timing.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(ECO_FINAL_DB),\
	$(OPENROAD_VERSION)))

$(ECO_HANDOFF_DIR)/$(DESIGN).gds: $(ECO_FINAL_GDS)
	@mkdir -p $(@D)
	cp $(ECO_FINAL_GDS) $@

$(ECO_HANDOFF_DIR)/$(DESIGN).lef: $(ECO_HANDOFF_DIR)/inputs.sha256
	$(call run_eco_step,handoff,lef,VIEW=lef $(ECO_HANDOFF_SESSION) openroad -exit -no_splash flow/handoff.tcl)

$(ECO_HANDOFF_DIR)/$(DESIGN).v: $(ECO_HANDOFF_DIR)/inputs.sha256
	$(call run_eco_step,handoff,netlist,VIEW=netlist $(ECO_HANDOFF_SESSION) openroad -exit -no_splash flow/handoff.tcl)

$(ECO_HANDOFF_DIR)/$(DESIGN)_%.spef: $(ECO_HANDOFF_DIR)/inputs.sha256
	$(call run_eco_step,handoff,spef_$*,VIEW=spef CORNER=$(call handoff_corner,$*) $(ECO_HANDOFF_SESSION) \
		openroad -exit -no_splash flow/handoff.tcl)

define eco_handoff_model
$(ECO_HANDOFF_DIR)/$(DESIGN)_func_$(1).lib $(ECO_HANDOFF_DIR)/$(DESIGN)_func_$(1)_early.lib &: \
		$(ECO_HANDOFF_DIR)/inputs.sha256 $(ECO_HANDOFF_DIR)/$(DESIGN)_$(1).spef
	$$(call run_eco_step,handoff,model_$(1),VIEW=model MODE=func CORNER=$(call handoff_corner,$(1)) \
		$$(ECO_HANDOFF_SESSION) OUTPUT_FILE=$(ECO_HANDOFF_DIR)/$(DESIGN)_func_$(1).lib \
		openroad -exit -no_splash flow/handoff.tcl)
endef
$(foreach corner,ss ff,$(eval $(call eco_handoff_model,$(corner))))

$(ECO_HANDOFF_DIR)/$(DESIGN)_%.sdc: $(ECO_HANDOFF_DIR)/inputs.sha256 $(ECO_HANDOFF_DIR)/$(DESIGN)_ss.spef \
		$(ECO_HANDOFF_DIR)/$(DESIGN)_ff.spef
	$(call run_eco_step,handoff,sdc_$*,VIEW=sdc MODE=$* CORNER=both $(ECO_HANDOFF_SESSION) \
		openroad -exit -no_splash flow/handoff.tcl)

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS)
	tclsh scripts/check_handoff.tcl $(ECO_HANDOFF_VIEWS)
