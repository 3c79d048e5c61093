include flow/config.mk

FLOW_BUILD := build/$(DESIGN)
FLOW_SCRIPTS := $(abspath flow)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_VIEWS := $(FLOW_BUILD)/platform/platform.tcl
SDC_FILE := flow/racer_tcd.sdc
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).synth.v
SCAN_DB := $(FLOW_BUILD)/scan/$(DESIGN).scan.odb
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/$(DESIGN).floorplan.odb
GRID_DB := $(FLOW_BUILD)/grid/$(DESIGN).grid.odb
PLACE_DB := $(FLOW_BUILD)/place/$(DESIGN).place.odb
STITCH_DB := $(FLOW_BUILD)/stitch/$(DESIGN).stitch.odb
RESIZE_DB := $(FLOW_BUILD)/resize/$(DESIGN).resize.odb
TIMING_REPORTS := $(FLOW_BUILD)/timing/func.rpt $(FLOW_BUILD)/timing/shift.rpt \
	$(FLOW_BUILD)/timing/func_ff.rpt $(FLOW_BUILD)/timing/shift_ff.rpt
OPENROAD_COMMON := flow/open.tcl $(PLATFORM_VIEWS)

export FLOW_HOME NUM_CORES DESIGN ENGINES
export FLOW_DIR := $(FLOW_SCRIPTS)
export PLATFORM_TCL := $(abspath $(PLATFORM_VIEWS))

.PHONY: flow-libs flow-synth flow-scan flow-floorplan flow-grid flow-place flow-stitch flow-resize \
	flow-timing flow-image flow-check flow-sources flow-drop flow-ci flow-clean FORCE
FORCE:

# Each stage runs again only when the content of its inputs changes. A stage's
# inputs.sha256 holds the hashes of its input files and its settings, and is
# rewritten only when they differ, so that its date moves only then.
define stage_inputs
$(FLOW_BUILD)/$(1)/inputs.sha256: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

# Runs a step with its log and its time in the stage's folder.
define run_stage
	@echo "flow: $(2)"
	@start=$$(date +%s); $(3) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(($$(date +%s) - start)) s" > $(FLOW_BUILD)/$(1)/$(2).time; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/$(1)/$(2).log; echo "flow: $(2) failed, see $(FLOW_BUILD)/$(1)/$(2).log"; fi; \
	exit $$status
endef

# library views
$(eval $(call stage_inputs,platform,flow/setup_libs.tcl,$(FLOW_HOME)))
$(PLATFORM_VIEWS): $(FLOW_BUILD)/platform/inputs.sha256
	$(call run_stage,platform,platform,tclsh flow/setup_libs.tcl $(FLOW_BUILD)/platform)

# synthesis
$(eval $(call stage_inputs,synth,flow/synth.tcl $(PLATFORM_VIEWS) $(RTL_FILES),\
	$(YOSYS_VERSION) $(ENGINES) $(CLOCK_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS) $(ABC_RECIPE) $(SYNTH_UNITS) $(RTL_FILES)))
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	$(call run_stage,synth,synth,REPORTS_DIR=$(abspath $(FLOW_BUILD)/synth) SYNTH_NETLIST=$(abspath $@) \
		RTL_FILES="$(RTL_FILES)" SYNTH_UNITS="$(SYNTH_UNITS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
		CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) ABC_RECIPE=$(ABC_RECIPE) yosys -c flow/synth.tcl)

# scan flop swap
$(eval $(call stage_inputs,scan,flow/scan.tcl $(OPENROAD_COMMON) $(SYNTH_NETLIST),$(OPENROAD_VERSION)))
$(SCAN_DB): $(FLOW_BUILD)/scan/inputs.sha256
	$(call run_stage,scan,scan,SYNTH_NETLIST=$(SYNTH_NETLIST) OUTPUT_DB=$@ openroad -exit -no_splash flow/scan.tcl)

# floorplan
$(eval $(call stage_inputs,floorplan,flow/floorplan.tcl $(OPENROAD_COMMON) $(SCAN_DB),\
	$(OPENROAD_VERSION) $(CORE_UTILIZATION) $(REGION_UTILIZATION) $(MACRO_HALO) $(STRAP_PITCH) $(STRAP_WIDTH) \
	$(BMU_INSTANCES) $(EQUALIZER_INSTANCES)))
$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,floorplan,INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@ CORE_UTILIZATION=$(CORE_UTILIZATION) \
		REGION_UTILIZATION=$(REGION_UTILIZATION) MACRO_HALO=$(MACRO_HALO) STRAP_PITCH=$(STRAP_PITCH) \
		STRAP_WIDTH=$(STRAP_WIDTH) BMU_INSTANCES="$(BMU_INSTANCES)" \
		EQUALIZER_INSTANCES="$(EQUALIZER_INSTANCES)" openroad -exit -no_splash flow/floorplan.tcl)

# taps and power grid
$(eval $(call stage_inputs,grid,flow/grid.tcl $(OPENROAD_COMMON) $(FLOORPLAN_DB),\
	$(OPENROAD_VERSION) $(MACRO_HALO) $(STRAP_PITCH) $(STRAP_WIDTH)))
$(GRID_DB): $(FLOW_BUILD)/grid/inputs.sha256
	$(call run_stage,grid,grid,INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ MACRO_HALO=$(MACRO_HALO) \
		STRAP_PITCH=$(STRAP_PITCH) STRAP_WIDTH=$(STRAP_WIDTH) \
		openroad -exit -no_splash flow/grid.tcl)

# global placement
$(eval $(call stage_inputs,place,flow/place.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(GRID_DB),$(OPENROAD_VERSION) $(PLACE_DENSITY)))
$(PLACE_DB): $(FLOW_BUILD)/place/inputs.sha256
	$(call run_stage,place,place,INPUT_DB=$(GRID_DB) OUTPUT_DB=$@ SDC_FILE=$(SDC_FILE) PLACE_DENSITY=$(PLACE_DENSITY) \
		openroad -exit -no_splash flow/place.tcl)

# scan chains
$(eval $(call stage_inputs,stitch,flow/stitch.tcl flow/chains.tcl $(OPENROAD_COMMON) $(PLACE_DB),$(OPENROAD_VERSION) $(SCAN_CHAINS)))
$(STITCH_DB): $(FLOW_BUILD)/stitch/inputs.sha256
	$(call run_stage,stitch,stitch,INPUT_DB=$(PLACE_DB) OUTPUT_DB=$@ SCAN_CHAINS=$(SCAN_CHAINS) \
		CHAIN_FILE=$(FLOW_BUILD)/stitch/scan_chains.txt openroad -exit -no_splash flow/stitch.tcl)

# electrical repair and legal placement
$(eval $(call stage_inputs,resize,flow/resize.tcl flow/tree.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(STITCH_DB),\
	$(OPENROAD_VERSION) $(SETUP_MARGIN_PS) $(REPAIR_TNS_PERCENT) $(REPAIR_PASSES) $(REPAIR_ROUNDS) $(ELECTRICAL_MARGIN_PERCENT)))
$(RESIZE_DB): $(FLOW_BUILD)/resize/inputs.sha256
	$(call run_stage,resize,resize,INPUT_DB=$(STITCH_DB) OUTPUT_DB=$@ SDC_FILE=$(SDC_FILE) \
		SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) REPAIR_TNS_PERCENT=$(REPAIR_TNS_PERCENT) REPAIR_PASSES=$(REPAIR_PASSES) \
		REPAIR_ROUNDS=$(REPAIR_ROUNDS) ELECTRICAL_MARGIN_PERCENT=$(ELECTRICAL_MARGIN_PERCENT) openroad -exit -no_splash flow/resize.tcl)

# timing after placement, one session a mode
$(eval $(call stage_inputs,timing,flow/timing.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(RESIZE_DB),$(OPENROAD_VERSION)))
# Hold is also read at FF, in a session of its own with only the fast views.
$(FLOW_BUILD)/timing/%_ff.rpt: $(FLOW_BUILD)/timing/inputs.sha256
	$(call run_stage,timing,timing_$*_ff,INPUT_DB=$(RESIZE_DB) SDC_FILE=$(SDC_FILE) MODE=$* CORNER=FF REPORT_FILE=$@ \
		openroad -exit -no_splash flow/timing.tcl)
$(FLOW_BUILD)/timing/%.rpt: $(FLOW_BUILD)/timing/inputs.sha256
	$(call run_stage,timing,timing_$*,INPUT_DB=$(RESIZE_DB) SDC_FILE=$(SDC_FILE) MODE=$* CORNER=SS REPORT_FILE=$@ \
		openroad -exit -no_splash flow/timing.tcl)

flow-libs: $(PLATFORM_VIEWS)
flow-synth: $(SYNTH_NETLIST)
flow-scan: $(SCAN_DB)
flow-floorplan: $(FLOORPLAN_DB)
flow-grid: $(GRID_DB)
flow-place: $(PLACE_DB)
flow-stitch: $(STITCH_DB)
flow-resize: $(RESIZE_DB)
flow-timing: $(TIMING_REPORTS)
	@grep -h "^mode\|^placed\|^worst\|^tns\|^hold" $(TIMING_REPORTS)

# picture of the placed layout
# The renderer needs no display, only Qt's offscreen platform.
flow-image: $(RESIZE_DB)
	INPUT_DB=$(RESIZE_DB) IMAGE_FILE=$(FLOW_BUILD)/$(DESIGN)_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/image.tcl

# floorplan and scan targets on the placed design
flow-check: $(STITCH_DB)
	INPUT_DB=$(STITCH_DB) CHAIN_FILE=$(FLOW_BUILD)/stitch/scan_chains.txt REGION_LIMIT=$(REGION_LIMIT) \
		CORE_UTILIZATION=$(CORE_UTILIZATION) MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) \
		openroad -exit -no_splash scripts/check_floorplan.tcl

# feed points of the sign-off's drop analysis, from the grid as built
FEED_SETTINGS := SIGNOFF_CONFIG=signoff/$(DESIGN).toml FEED_PITCH=$(FEED_PITCH) FEED_VDD=$(FEED_VDD) FEED_VSS=$(FEED_VSS)
flow-sources: $(GRID_DB)
	INPUT_DB=$(GRID_DB) $(FEED_SETTINGS) openroad -exit -no_splash scripts/power_sources.tcl

# static drop before routing, with the instance power of a sign-off run
DROP_POWER_REPORT ?= build/signoff/$(DESIGN)/power/instances.tsv
flow-drop: $(RESIZE_DB)
	@mkdir -p $(FLOW_BUILD)/drop
	INPUT_DB=$(RESIZE_DB) REPORT_DIR=$(FLOW_BUILD)/drop SOURCES_FILE=signoff/$(DESIGN).toml \
		POWER_REPORT=$(DROP_POWER_REPORT) MACRO_MW=$(MACRO_MW) SUPPLY_VOLTS=$(SUPPLY_VOLTS) \
		STRAP_WIDTH=$(STRAP_WIDTH) openroad -exit -no_splash flow/drop.tcl > $(FLOW_BUILD)/drop/drop.log 2>&1
	@grep "^drop:\|Worstcase IR\|Percentage" $(FLOW_BUILD)/drop/drop.log

# CI: the flow through global placement and scan stitching, held to its
# constraints, macros and supplies in both modes, to the floorplan targets,
# and the sign-off's feed points to the grid
flow-ci: $(STITCH_DB) flow-check
	INPUT_DB=$(GRID_DB) $(FEED_SETTINGS) CHECK=1 openroad -exit -no_splash scripts/power_sources.tcl
	INPUT_DB=$(STITCH_DB) SDC_FILE=$(SDC_FILE) MODE=func openroad -exit -no_splash scripts/check_placed.tcl
	INPUT_DB=$(STITCH_DB) SDC_FILE=$(SDC_FILE) MODE=shift openroad -exit -no_splash scripts/check_placed.tcl
	SLVT_INPUT=$(STITCH_DB) openroad -exit -no_splash scripts/count_slvt.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)/platform $(FLOW_BUILD)/synth $(FLOW_BUILD)/scan $(FLOW_BUILD)/floorplan \
		$(FLOW_BUILD)/grid $(FLOW_BUILD)/place $(FLOW_BUILD)/stitch $(FLOW_BUILD)/resize $(FLOW_BUILD)/timing \
		$(FLOW_BUILD)/$(DESIGN)_placed.png

# clock trees and repair at both corners
# The function mode's session builds the trees and repairs setup and hold;
# a second session repairs hold in shift, where scan_en is free.
CTS_TREE_DB := $(FLOW_BUILD)/cts/$(DESIGN).tree.odb
CTS_DB := $(FLOW_BUILD)/cts_repair/$(DESIGN).cts.odb
CTS_TIMING_REPORTS := $(FLOW_BUILD)/cts_timing/func.rpt $(FLOW_BUILD)/cts_timing/shift.rpt
CTS_SETTINGS := CLOCK_BUFFERS="$(CLOCK_BUFFERS)" CLOCK_ROOT_BUFFER=$(CLOCK_ROOT_BUFFER) CLOCK_LAYERS="$(CLOCK_LAYERS)" \
	CLOCK_CLUSTER_SIZE=$(CLOCK_CLUSTER_SIZE) CLOCK_CLUSTER_DIAMETER=$(CLOCK_CLUSTER_DIAMETER) CLOCK_GATE_LOADS=$(CLOCK_GATE_LOADS) \
	CLOCK_GATE_SPAN=$(CLOCK_GATE_SPAN) CLOCK_GATE_LEAF_BUFFER=$(CLOCK_GATE_LEAF_BUFFER) \
	MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER) EARLY_MACRO_CLOCK_PS=$(EARLY_MACRO_CLOCK_PS) \
	CTS_SETUP_MARGIN_PS=$(CTS_SETUP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) HOLD_SETUP_MARGIN_PS=$(HOLD_SETUP_MARGIN_PS) \
	HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) REPAIR_PASSES=$(REPAIR_PASSES) \
	CLOCK_PAD_BUFFER=$(CLOCK_PAD_BUFFER) CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_INNER_GATE_CELL=$(CLOCK_INNER_GATE_CELL) \
	CLOCK_FEED_BUFFER=$(CLOCK_FEED_BUFFER) CLOCK_BALANCE_PERCENTILE=$(CLOCK_BALANCE_PERCENTILE) \
	CLOCK_FREE_GROUP=$(CLOCK_FREE_GROUP) CLOCK_PAD_ROUNDING=$(CLOCK_PAD_ROUNDING)
$(eval $(call stage_inputs,cts,flow/cts.tcl flow/tree.tcl flow/balance.tcl flow/chains.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(RESIZE_DB),\
	$(OPENROAD_VERSION) $(CTS_SETTINGS) $(SCAN_CHAINS)))
$(CTS_TREE_DB): $(FLOW_BUILD)/cts/inputs.sha256
	$(call run_stage,cts,cts,INPUT_DB=$(RESIZE_DB) OUTPUT_DB=$@ SDC_FILE=$(SDC_FILE) CORNER=both \
		REPORT_FILE=$(FLOW_BUILD)/cts/tree_paths.rpt CHAIN_FILE=$(FLOW_BUILD)/cts/scan_chains.txt \
		SCAN_CHAINS=$(SCAN_CHAINS) $(CTS_SETTINGS) openroad -exit -no_splash flow/cts.tcl)

# repair after the tree
CTS_REPAIR_DB := $(FLOW_BUILD)/cts_repair/$(DESIGN).repair.odb
$(eval $(call stage_inputs,cts_repair,flow/cts_repair.tcl flow/cts_hold.tcl flow/tree.tcl $(OPENROAD_COMMON) \
	$(SDC_FILE) $(CTS_TREE_DB),$(OPENROAD_VERSION) $(CTS_SETTINGS)))
$(CTS_DB): $(FLOW_BUILD)/cts_repair/inputs.sha256
	$(call run_stage,cts_repair,cts_repair,INPUT_DB=$(CTS_TREE_DB) OUTPUT_DB=$(CTS_REPAIR_DB) SDC_FILE=$(SDC_FILE) \
		CORNER=both $(CTS_SETTINGS) openroad -exit -no_splash flow/cts_repair.tcl)
	$(call run_stage,cts_repair,cts_shift,INPUT_DB=$(CTS_REPAIR_DB) OUTPUT_DB=$@ SDC_FILE=$(SDC_FILE) MODE=shift \
		CORNER=both $(CTS_SETTINGS) openroad -exit -no_splash flow/cts_hold.tcl)

# timing after the tree, one session a mode with both corners
$(eval $(call stage_inputs,cts_timing,flow/cts_timing.tcl flow/tree.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(CTS_DB),\
	$(OPENROAD_VERSION)))
$(FLOW_BUILD)/cts_timing/%.rpt: $(FLOW_BUILD)/cts_timing/inputs.sha256
	$(call run_stage,cts_timing,timing_$*,INPUT_DB=$(CTS_DB) SDC_FILE=$(SDC_FILE) MODE=$* CORNER=both \
		REPORT_FILE=$@ openroad -exit -no_splash flow/cts_timing.tcl)

# global routing
ROUTE_DB := $(FLOW_BUILD)/route/$(DESIGN).route.odb
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/route/$(DESIGN).groute.odb
$(eval $(call stage_inputs,route,flow/route.tcl flow/tree.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(CTS_DB),\
	$(OPENROAD_VERSION) $(SIGNAL_LAYERS) $(CLOCK_ROUTING_LAYERS) $(ROUTING_ADJUSTMENT) $(CONGESTION_ITERATIONS) \
	$(REPAIR_ROUTE_ITERATIONS) $(ROUTE_REPAIR) $(ELECTRICAL_MARGIN_PERCENT) $(CTS_SETTINGS)))
$(ROUTE_DB): $(FLOW_BUILD)/route/inputs.sha256
	$(call run_stage,route,route,INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ SDC_FILE=$(SDC_FILE) CORNER=both $(CTS_SETTINGS) \
		SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) \
		ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) CONGESTION_ITERATIONS=$(CONGESTION_ITERATIONS) ROUTE_REPAIR=$(ROUTE_REPAIR) \
		REPAIR_ROUTE_ITERATIONS=$(REPAIR_ROUTE_ITERATIONS) ELECTRICAL_MARGIN_PERCENT=$(ELECTRICAL_MARGIN_PERCENT) GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_DB) CONGESTION_REPORT=$(FLOW_BUILD)/route/congestion.rpt \
		GUIDE_FILE=$(FLOW_BUILD)/route/$(DESIGN).guide openroad -exit -no_splash flow/route.tcl)

# picture of the global route's congestion
# The router keeps its usage and capacity per GCell and its overflowed edges
# in the database, where a batch session can read them. The heat map of
# save_image is filled only in a session with the GUI.
CONGESTION_MAP := $(FLOW_BUILD)/route/congestion.png
$(CONGESTION_MAP): $(ROUTE_DB) flow/congestion_map.py
	$(call run_stage,route,congestion,openroad -python -exit -no_splash flow/congestion_map.py $(GLOBAL_ROUTE_DB) $@)

.PHONY: flow-tree flow-cts flow-cts-timing flow-route
flow-tree: $(CTS_TREE_DB)
flow-cts: $(CTS_DB)
flow-cts-timing: $(CTS_TIMING_REPORTS)
	@grep -h "^mode\|^tree:" $(CTS_TIMING_REPORTS)
flow-route: $(ROUTE_DB) $(CONGESTION_MAP)
	@grep -h "^tree:\|overflow" $(FLOW_BUILD)/route/route.log
	@grep -h "^congestion:" $(FLOW_BUILD)/route/congestion.log

# detailed routing and antenna repair
DROUTE_DB := $(FLOW_BUILD)/droute/$(DESIGN).droute.odb
$(eval $(call stage_inputs,droute,flow/droute.tcl $(OPENROAD_COMMON) $(ROUTE_DB),\
	$(OPENROAD_VERSION) $(SIGNAL_LAYERS) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(ANTENNA_ROUNDS)))
$(DROUTE_DB): $(FLOW_BUILD)/droute/inputs.sha256
	$(call run_stage,droute,droute,INPUT_DB=$(ROUTE_DB) OUTPUT_DB=$@ SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
		CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
		ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) DRC_REPORT=$(FLOW_BUILD)/droute/route_drc.rpt \
		ANTENNA_REPORT=$(FLOW_BUILD)/droute/antenna.rpt openroad -exit -no_splash flow/droute.tcl)

# timing repair on the extracted routes
# Each round extracts the routes in a session of its own and repairs them in
# the next. A round with nothing to repair passes its database on unchanged
# after its timing is reported. The last round's result is extracted and
# reported in two more sessions, because reading the SPEF in the session
# that had routed crashed OpenSTA in runs 71 and 73.
ECO_DB := $(FLOW_BUILD)/eco/$(DESIGN).eco.odb
ECO_SETTINGS := ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	ECO_CLOCK_SKEW_BUFFERS=$(ECO_CLOCK_SKEW_BUFFERS) ECO_LATENCY_SPREAD_PS=$(ECO_LATENCY_SPREAD_PS)
define eco_round
	$(call run_stage,$(1),extract$(2),INPUT_DB=$(3) SPEF_FILE=$(FLOW_BUILD)/$(1)/$(DESIGN).round$(2).spef \
		openroad -exit -no_splash flow/extract.tcl)
	$(call run_stage,$(1),eco$(2),INPUT_DB=$(3) OUTPUT_DB=$(4) SDC_FILE=$(SDC_FILE) CORNER=both $(CTS_SETTINGS) \
		ECO_ROUND=$(2) ECO_ROUNDS=$(5) $(ECO_SETTINGS) \
		ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) REPAIR_ROUTE_ITERATIONS=$(REPAIR_ROUTE_ITERATIONS) \
		ELECTRICAL_MARGIN_PERCENT=$(ELECTRICAL_MARGIN_PERCENT) ECO_ELECTRICAL_BUFFER=$(ECO_ELECTRICAL_BUFFER) \
		SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
		SPEF_FILE=$(FLOW_BUILD)/$(1)/$(DESIGN).round$(2).spef DRC_REPORT=$(FLOW_BUILD)/$(1)/route_drc$(2).rpt \
		ANTENNA_REPORT=$(FLOW_BUILD)/$(1)/antenna$(2).rpt HELD_CELLS_FILE=$(FLOW_BUILD)/$(1)/held_cells$(2).txt \
		BROKEN_NETS_FILE=$(FLOW_BUILD)/$(1)/broken_nets$(2).txt ATTEMPT_LOG=$(FLOW_BUILD)/$(1)/attempt$(2).log flow/eco.sh)
endef
$(eval $(call stage_inputs,eco,flow/eco.tcl flow/eco.sh flow/extract.tcl flow/tree.tcl flow/balance.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(DROUTE_DB),\
	$(OPENROAD_VERSION) $(SIGNAL_LAYERS) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(ECO_ROUNDS) $(REPAIR_ROUTE_ITERATIONS) \
	$(ECO_SETTINGS) $(ECO_ROUTE_ATTEMPTS) $(ELECTRICAL_MARGIN_PERCENT) $(ECO_ELECTRICAL_BUFFER) $(CTS_SETTINGS)))
$(ECO_DB): $(FLOW_BUILD)/eco/inputs.sha256
	$(call eco_round,eco,1,$(DROUTE_DB),$(FLOW_BUILD)/eco/$(DESIGN).round1.odb,$(ECO_ROUNDS))
	$(call eco_round,eco,2,$(FLOW_BUILD)/eco/$(DESIGN).round1.odb,$(FLOW_BUILD)/eco/$(DESIGN).round2.odb,$(ECO_ROUNDS))
	$(call eco_round,eco,3,$(FLOW_BUILD)/eco/$(DESIGN).round2.odb,$@,$(ECO_ROUNDS))
	$(call run_stage,eco,extract4,INPUT_DB=$@ SPEF_FILE=$(FLOW_BUILD)/eco/$(DESIGN).round4.spef \
		openroad -exit -no_splash flow/extract.tcl)
	$(call run_stage,eco,report,INPUT_DB=$@ SDC_FILE=$(SDC_FILE) CORNER=both ECO_ROUND=4 ECO_ROUNDS=$(ECO_ROUNDS) \
		$(ECO_SETTINGS) ELECTRICAL_MARGIN_PERCENT=$(ELECTRICAL_MARGIN_PERCENT) \
		SPEF_FILE=$(FLOW_BUILD)/eco/$(DESIGN).round4.spef openroad -exit -no_splash flow/eco.tcl)

# mends on the routed database
# Clock gate groups that end over the tree's span get a copy of their gate,
# and the nets at the sign-off's rule markers are routed again (flow/mend.tcl).
# The mends come ahead of the last round, which then repairs what they change
# on extracted wires, such as the hold of a copied gate's registers.
MEND_DB := $(FLOW_BUILD)/mend/$(DESIGN).mend.odb
$(eval $(call stage_inputs,mend,flow/mend.tcl flow/tree.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(ECO_DB),\
	$(OPENROAD_VERSION) $(CLOCK_GATE_SPAN) $(MEND_CLOCK_SLEW_PS) $(MEND_MARKERS) $(MEND_MARKER_RADIUS) $(SIGNAL_LAYERS) \
	$(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(REPAIR_ROUTE_ITERATIONS)))
$(MEND_DB): $(FLOW_BUILD)/mend/inputs.sha256
	$(call run_stage,mend,mend,INPUT_DB=$(ECO_DB) OUTPUT_DB=$@ SDC_FILE=$(SDC_FILE) \
		SPEF_FILE=$(FLOW_BUILD)/eco/$(DESIGN).round4.spef CLOCK_GATE_SPAN=$(CLOCK_GATE_SPAN) \
		MEND_CLOCK_SLEW_PS=$(MEND_CLOCK_SLEW_PS) \
		MEND_MARKERS="$(MEND_MARKERS)" MEND_MARKER_RADIUS=$(MEND_MARKER_RADIUS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
		CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
		REPAIR_ROUTE_ITERATIONS=$(REPAIR_ROUTE_ITERATIONS) DRC_REPORT=$(FLOW_BUILD)/mend/route_drc.rpt \
		ANTENNA_REPORT=$(FLOW_BUILD)/mend/antenna.rpt openroad -exit -no_splash flow/mend.tcl)

# last round
# One more round of the same repair on the mended database, in a stage of its
# own, so that the mends and a layout whose rounds left setup below the
# margin are repaired without the rounds being run again. It passes the
# database on unchanged where nothing is left to repair.
ECO_LAST_ROUND := $(shell echo $$(($(ECO_ROUNDS) + 1)))
ECO_LAST_DB := $(FLOW_BUILD)/eco_last/$(DESIGN).eco.odb
$(eval $(call stage_inputs,eco_last,flow/eco.tcl flow/eco.sh flow/extract.tcl flow/tree.tcl flow/balance.tcl $(OPENROAD_COMMON) $(SDC_FILE) $(MEND_DB),\
	$(OPENROAD_VERSION) $(SIGNAL_LAYERS) $(CLOCK_ROUTING_LAYERS) $(ROUTE_ITERATIONS) $(ECO_ROUNDS) $(REPAIR_ROUTE_ITERATIONS) \
	$(ECO_SETTINGS) $(ECO_ROUTE_ATTEMPTS) $(ELECTRICAL_MARGIN_PERCENT) $(ECO_ELECTRICAL_BUFFER) $(CTS_SETTINGS)))
$(ECO_LAST_DB): $(FLOW_BUILD)/eco_last/inputs.sha256
	$(call eco_round,eco_last,$(ECO_LAST_ROUND),$(MEND_DB),$@,$(ECO_LAST_ROUND))
	$(call run_stage,eco_last,extract_after,INPUT_DB=$@ \
		SPEF_FILE=$(FLOW_BUILD)/eco_last/$(DESIGN).after.spef openroad -exit -no_splash flow/extract.tcl)
	$(call run_stage,eco_last,report,INPUT_DB=$@ SDC_FILE=$(SDC_FILE) CORNER=both ECO_ROUND=$(ECO_LAST_ROUND) \
		ECO_ROUNDS=$(ECO_ROUNDS) $(ECO_SETTINGS) \
		ELECTRICAL_MARGIN_PERCENT=$(ELECTRICAL_MARGIN_PERCENT) SPEF_FILE=$(FLOW_BUILD)/eco_last/$(DESIGN).after.spef \
		openroad -exit -no_splash flow/eco.tcl)

# fill, final database, DEF and netlist
FINAL_DB := $(FLOW_BUILD)/final/$(DESIGN).final.odb
FINAL_DEF := $(FLOW_BUILD)/final/$(DESIGN).final.def
FINAL_NETLIST := $(FLOW_BUILD)/final/$(DESIGN).final.v
FINAL_GDS := $(FLOW_BUILD)/final/$(DESIGN).gds
$(eval $(call stage_inputs,final,flow/final.tcl $(OPENROAD_COMMON) $(ECO_LAST_DB),$(OPENROAD_VERSION) $(FILL_CELLS)))
$(FINAL_DB): $(FLOW_BUILD)/final/inputs.sha256
	$(call run_stage,final,final,INPUT_DB=$(ECO_LAST_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(FINAL_DEF) \
		OUTPUT_NETLIST=$(FINAL_NETLIST) FILL_CELLS="$(FILL_CELLS)" PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
		openroad -exit -no_splash flow/final.tcl)

# layout stream
# KLayout reads the LEFs named in its technology file relative to the DEF's
# folder, so the file is generated there. The stream fails on any cell
# without layout but the register files.
#
# The router can end a wire with a stub that is shorter than half the wire
# width and has no end extension. OpenROAD draws every segment with its own
# extensions, so the stub lies inside the end of the segment before it.
# KLayout instead joins the two and cuts that end short by the missing
# extension. These stubs are therefore left out of the streamed DEF (9 DEF
# units is half the M1 to M3 width), and the stream fails if KLayout still
# joins a wire.
STREAM_DEF := $(FLOW_BUILD)/final/$(DESIGN).stream.def
$(FINAL_GDS): $(FINAL_DB) flow/stream_def.py
	@lefs=$$(echo 'source $(PLATFORM_VIEWS); puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh); \
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/final/klayout.lyt --lef-files $$lefs --reference-dir $(FLOW_BUILD)/final --use-relative-paths
	python3 flow/stream_def.py $(FINAL_DEF) $(STREAM_DEF)
	$(call run_stage,final,stream,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
		-rd in_def=$(STREAM_DEF) -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
		-rd tech_file=$(FLOW_BUILD)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py)
	@if grep "Joining path" $(FLOW_BUILD)/final/stream.log; then \
		rm -f $@; echo "flow: stream joined wire segments, see $(FLOW_BUILD)/final/stream.log"; exit 1; fi

# picture of the routed layout
flow-image-routed: $(FINAL_DB)
	INPUT_DB=$(FINAL_DB) IMAGE_FILE=$(FLOW_BUILD)/$(DESIGN)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/image.tcl

.PHONY: flow-droute flow-eco flow-mend flow-final flow-gds flow-image-routed
flow-droute: $(DROUTE_DB)
flow-eco: $(ECO_LAST_DB)
flow-mend: $(MEND_DB)
flow-final: $(FINAL_DB)
flow-gds: $(FINAL_GDS)

include flow/handoff.mk
