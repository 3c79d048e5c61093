SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/racer_tcd.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include eco/eco.mk

.PHONY: all model vectors bench xcheck function early ci ci-checks clean scan-sim netlist-bench final-checks signoff signoff-base eco-final-checks proofs \
	power-classes

all: flow-timing

# reference model and bench
model:
	python3 model/tcd_model.py --self-test

vectors:
	python3 model/gen_vectors.py

bench:
	scripts/run_bench.sh

xcheck:
	scripts/check_x_after_reset.sh

# sign-off of the function on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed design
early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

# The checks of revision 1.2's RTL run beside release 1.1's flow front
# stages, and the scan shift beside the early sign-offs, four jobs at a time.
# Release 1.1's RTL is not changed by the ECO, so its function is not run
# again here.
ci:
	$(MAKE) -j 4 --output-sync=target ci-checks

ci-checks: eco-model eco-xcheck eco-function flow-ci scan-sim early eco-early

# scan shift through the stitched netlist
scan-sim: $(STITCH_DB)
	scripts/scan_shift.sh $(STITCH_DB) $(FLOW_BUILD)/stitch/scan_chains.txt

# proofs of the two terms that the mutant survivors record calls redundant
proofs:
	@mkdir -p build/formal
	sby -f --prefix build/formal/merge_gate scripts/prove_merge_gate.sby
	sby -f -j 4 --prefix build/formal/store_write scripts/prove_store_write.sby

# sustained workload on the routed netlist
netlist-bench: $(FINAL_DB)
	scripts/netlist_bench.sh $(FINAL_DB)

# power of the sign-off's workload run by cell class, and the register files'
# clock duty
power-classes: $(FINAL_DB)
	INPUT_DB=$(FINAL_DB) SIGNOFF_DIR=build/signoff/racer_tcd openroad -exit -no_splash scripts/power_classes.tcl

# own checks on the routed design
# The floorplan check reads the routed database from before fill, whose
# filler cells would count as used area in the regions. Every check runs, and
# the target fails at the end if any of them failed.
final-checks: $(FINAL_GDS) $(CTS_TIMING_REPORTS)
	@status=0; \
	INPUT_DB=$(ECO_DB) CHAIN_FILE=$(FLOW_BUILD)/cts/scan_chains.txt REGION_LIMIT=$(REGION_LIMIT) \
		MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	SLVT_INPUT=$(FINAL_DB) openroad -exit -no_splash scripts/count_slvt.tcl || status=1; \
	scripts/scan_shift.sh $(FINAL_DB) $(FLOW_BUILD)/cts/scan_chains.txt || status=1; \
	grep -h "^mode\|^tree:" $(CTS_TIMING_REPORTS) || status=1; \
	exit $$status

# own checks on the ECO's routed layout
# The ECO's layout keeps release 1.1's fill, so the floorplan check is told
# the fill cells, which it does not count as used area.
eco-final-checks: $(ECO_FINAL_GDS)
	@status=0; \
	INPUT_DB=$(ECO_FINAL_DB) CHAIN_FILE=$(ECO_CHAIN_FILE) REGION_LIMIT=$(REGION_LIMIT) FILL_CELLS="$(FILL_CELLS)" \
		MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	SLVT_INPUT=$(ECO_FINAL_DB) openroad -exit -no_splash scripts/count_slvt.tcl || status=1; \
	scripts/scan_shift.sh $(ECO_FINAL_DB) $(ECO_CHAIN_FILE) || status=1; \
	grep -h "^eco:" $(ECO_DIR)/rounds.log || status=1; \
	exit $$status

# Release 1.2 from a clean checkout: release 1.1's flow to GDS, the ECO on
# its final layout, the four-state check of the patched RTL, the project's
# own checks on the ECO's layout, and the ECO's sign-off. RECORD=--record
# renews the ECO's rows of runs/signoff.csv.
signoff: flow-gds eco-gds eco-handoff
	@status=0; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-final-checks || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff/$(ECO_NAME) || status=1; \
	exit $$status

# Release 1.1 alone, as its own commit builds it: the flow to GDS, the
# hand-off views, its checks and its sign-off.
signoff-base: flow-gds flow-handoff
	@status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff/racer_tcd || status=1; \
	exit $$status

clean: flow-clean
	rm -rf build/bench build/xcheck build/signoff build/scan-sim build/netlist-bench
