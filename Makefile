SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/racer_tcd.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: all model vectors bench xcheck function early ci ci-checks clean scan-sim netlist-bench final-checks signoff proofs \
	power-classes scheduler-stress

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

# the scheduler alone under the enable rules' worst traffic
scheduler-stress:
	scripts/scheduler_stress.sh

# sign-off of the function on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed design
early: $(STITCH_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(STITCH_DB) -j $(SIGNOFF_CORES) --out build/signoff/early

# The function sign-off and the scheduler stress run beside the flow's front
# stages, and the scan shift beside the early sign-off, four jobs at a time.
ci:
	$(MAKE) -j 4 --output-sync=target ci-checks

ci-checks: model xcheck scheduler-stress function flow-ci scan-sim early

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
	INPUT_DB=$(ECO_LAST_DB) CHAIN_FILE=$(FLOW_BUILD)/cts/scan_chains.txt REGION_LIMIT=$(REGION_LIMIT) \
		MACRO_HALO=$(MACRO_HALO) SCAN_CHAINS=$(SCAN_CHAINS) openroad -exit -no_splash scripts/check_floorplan.tcl || status=1; \
	SLVT_INPUT=$(FINAL_DB) openroad -exit -no_splash scripts/count_slvt.tcl || status=1; \
	scripts/scan_shift.sh $(FINAL_DB) $(FLOW_BUILD)/cts/scan_chains.txt || status=1; \
	grep -h "^mode\|^tree:" $(CTS_TIMING_REPORTS) || status=1; \
	exit $$status

# The whole level from a clean checkout: the flow to GDS and the hand-off
# views, the four-state check, the project's own checks, and sign-off.
# RECORD=--record renews runs/signoff.csv.
signoff: flow-gds flow-handoff
	@status=0; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(RECORD) --out build/signoff/racer_tcd || status=1; \
	exit $$status

clean: flow-clean
	rm -rf build/bench build/xcheck build/signoff build/scan-sim build/netlist-bench build/scheduler-stress
