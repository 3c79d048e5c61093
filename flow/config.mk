DESIGN ?= racer_tcd
ENGINES ?= 2
# The release runs are recorded at this thread count, and the routers' results
# depend on it, so make rebuilds a release exactly only with it.
NUM_CORES ?= 12

# synthesis
CLOCK_PERIOD_PS ?= 1111
CLOCK_GATE_MIN_FLOPS ?= 4
# ABC mapping, one of area, delay or speed
ABC_RECIPE ?= area
SYNTH_UNITS ?= tcd_bmu tcd_bank tcd_xbar_read tcd_engine tcd_acs tcd_merge \
	tcd_beta_store tcd_scheduler tcd_equalizer tcd_ahb_regs

# floorplan
# The outline is sized from the synthesized netlist at the planned starting
# utilization, and the floorplan check holds it to that utilization.
CORE_UTILIZATION ?= 0.52
REGION_UTILIZATION ?= 0.55
MACRO_HALO ?= 1.08
STRAP_PITCH ?= 6.48
STRAP_WIDTH ?= 1.6

# feed from the chip's grid
# Pad straps of each net every FEED_PITCH um, VDD first at FEED_VDD and VSS at
# FEED_VSS from the die's lower edge, as the integration notes require.
FEED_PITCH ?= 25
FEED_VDD ?= 6.25
FEED_VSS ?= 18.75
# the specification's power of each SRAM macro, and the typical corner's supply
MACRO_MW ?= 2.0
SUPPLY_VOLTS ?= 0.7
BMU_INSTANCES ?= bmu*/*
EQUALIZER_INSTANCES ?= equalizer/*

# placement and scan
PLACE_DENSITY ?= 0.55
REGION_LIMIT ?= 0.60
SCAN_CHAINS ?= 16

# repair after placement
SETUP_MARGIN_PS ?= 20
# Slew and capacitance are repaired to this share below each limit, at
# placement, at global route and in the ECO. Without it the ECO left the
# worst slew at SS 0.1 ps under the sign-off's 320 ps (run 57).
ELECTRICAL_MARGIN_PERCENT ?= 10
REPAIR_TNS_PERCENT ?= 100
REPAIR_PASSES ?= 100
REPAIR_ROUNDS ?= 4

# clock tree
# The product has no SLVT mask, so the tree is built from RVT buffers.
CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CLOCK_ROOT_BUFFER ?= BUFx12_ASAP7_75t_R
CLOCK_LAYERS ?= M4 M5 M6 M7
# Leaf clusters of four sinks, because the clock gates are the sinks that
# the builder sees, each with the clock pin load of twelve registers.
CLOCK_CLUSTER_SIZE ?= 4
CLOCK_CLUSTER_DIAMETER ?= 20
# A clock gate with more loads, or with loads spread over a larger half
# perimeter in um, is cloned by location before the tree. At 32 loads and no
# bound on the spread, 321 clock pins of run 71 missed the sign-off's clock
# slew limit of 60 ps at TT.
CLOCK_GATE_LOADS ?= 16
CLOCK_GATE_SPAN ?= 30
CLOCK_GATE_LEAF_BUFFER ?= BUFx12_ASAP7_75t_R
CLOCK_PAD_BUFFER ?= BUFx12_ASAP7_75t_R
# every clock gate, so that it drives its loads without a tree below it
CLOCK_GATE_CELL ?= ICGx8DC_ASAP7_75t_R
CLOCK_INNER_GATE_CELL ?= ICGx5_ASAP7_75t_R
CLOCK_FEED_BUFFER ?= BUFx4_ASAP7_75t_R
# free registers behind each leaf buffer of their own
CLOCK_FREE_GROUP ?= 16
# Early branches are padded up to this percentile of the register arrivals,
# a branch once it is early by this share of a pad buffer's delay.
CLOCK_BALANCE_PERCENTILE ?= 97
CLOCK_PAD_ROUNDING ?= 0.5
MACRO_CLOCK_BUFFER ?= BUFx6f_ASAP7_75t_R
EARLY_MACRO_CLOCK_PS ?= 60
CTS_SETUP_MARGIN_PS ?= 5
HOLD_MARGIN_PS ?= 10
# Hold repair leaves alone any path whose setup slack would fall below this,
# so that no hold buffer lands on a path that a long path shares.
HOLD_SETUP_MARGIN_PS ?= 50
HOLD_BUFFER_PERCENT ?= 10

# global routing
# The platform's derating of 0.25 still overflowed after three extra
# iterations on the rebuilt tree (run 33), and 0.10 hid demand that the
# detailed router then could not meet (60,410 violations after two
# iterations in the first full pass). At 0.15 with the trunk at default
# rules, three extra iterations left 13,510 overflowed edges, mostly on M3
# (run 35), and thirty left none (run 36), in 12 minutes.
SIGNAL_LAYERS ?= M2-M7
CLOCK_ROUTING_LAYERS ?= M4-M7
ROUTING_ADJUSTMENT ?= 0.15
CONGESTION_ITERATIONS ?= 30
ROUTE_REPAIR ?= 1
# The incremental routes after the repairs of the route and ECO stages run
# on one thread, and with the router's default of fifty iterations against
# overflow one had not ended after 50 minutes (run 37). Their iterations are
# bounded, and what overflow is left is reported.
REPAIR_ROUTE_ITERATIONS ?= 5

# detailed routing
# The router runs to its own end, with one antenna round after it.
ROUTE_ITERATIONS ?= 64
ANTENNA_ROUNDS ?= 1

# ECO
# The stage has three rounds of repair on the extracted routes, and the first
# ECO_ROUNDS of them repair. One more round follows in a stage of its own. In
# run 55 the first round took setup at SS from -79.0 to +14.7 ps and the
# second to +21.9 ps. A round is tried again while its route stops on pin
# access, and its last attempt of ECO_ROUTE_ATTEMPTS routes the whole design.
ECO_ROUNDS ?= 3
ECO_ROUTE_ATTEMPTS ?= 4
# Setup is repaired to a margin above the release's 20 ps, since the nets
# that a round routes again come out longer than the repair estimates.
ECO_SETUP_MARGIN_PS ?= 25
# Hold is repaired to a margin above the release's 10 ps, because the
# sign-off also times TT, which the flow does not, and TT's least hold can
# lie below FF's.
ECO_HOLD_MARGIN_PS ?= 12
# later-clock buffers a register may take in one round
ECO_CLOCK_SKEW_BUFFERS ?= 3
# A leaf net of the core clock with a register this far ahead of the latest
# register gets a pad buffer. The release bounds the spread at 60 ps, and the
# pad's own route and the later rounds move the branches again.
ECO_LATENCY_SPREAD_PS ?= 50
# the buffer in front of loads that the extracted wires put near a limit
ECO_ELECTRICAL_BUFFER ?= BUFx4_ASAP7_75t_R

# mends
# Nets with a pin at a sign-off rule marker (x and y in um) are routed again
# with V1 kept out within the radius. The marker is a V1.S.2 corner spacing
# that the sign-off found between the V1 vias of the CLK and GCLK pins of one
# merge unit clock gate.
MEND_MARKERS ?= 82.08 34.19
MEND_MARKER_RADIUS ?= 0.1
MEND_CLOCK_SLEW_PS ?= 66

# final stage and layout stream
# The filler placer fills each gap with fillers of its neighbours' flavor.
FILL_CELLS ?= $(foreach flavor,R L,FILLERxp5_ASAP7_75t_$(flavor) FILLER_ASAP7_75t_$(flavor) \
	DECAPx1_ASAP7_75t_$(flavor) DECAPx2_ASAP7_75t_$(flavor) DECAPx4_ASAP7_75t_$(flavor) \
	DECAPx6_ASAP7_75t_$(flavor) DECAPx10_ASAP7_75t_$(flavor))
PHYSICAL_CELLS ?= TAPCELL_ASAP7_75t_R $(FILL_CELLS)
# The product's two flavors only. The register files have no layout in the
# platform, so their cells stay empty in the stream.
CELL_GDS ?= $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
GDS_ALLOW_EMPTY ?= fakeregfile.*
