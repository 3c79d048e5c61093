# Racer-TCD

Racer-TCD is the receive trellis decoder of an eight-port 1000BASE-T PHY. It
decodes the 4D 8-state trellis code of IEEE 802.3 Clause 40 for eight ports
with a windowed max-log forward-backward recursion. It takes equalized PAM5
samples on two symbol lanes and delivers four PAM5 decisions per symbol on two
decision lanes, exactly 704 core cycles after each symbol arrived. It is one
flat block, `racer_tcd`, implemented on ASAP7 without the SLVT mask at
900 MHz, with two window engines and 18 SRAM macros.

![routed layout](runs/layout_routed_1_1_1.png)

The picture is the routed layout of run 86, release 1.1.1.
`runs/layout_routed.png` is run 78's, the database of release 1.1, and
`runs/layout_routed_1_2.png` run 82's, the ECO of revision 1.2 on it.
`runs/r46_congestion.png` is the global route's congestion of run 46, from
the flow of release 1.0.

Release 1.1.1 mends two faults of release 1.1: a closed window was lost when
a port's two ready entries were taken, and a CLEAR that a short core reset
overlapped could clear and still get ERROR. It is a new layout of the whole
block from the mended RTL, in an outline sized for it at 52%, run 86,
signed off with SIGNOFF PASS and every project check passing in `make
signoff RECORD=--record`. The figures below are run 86's.

## Releases

A tag does not travel with the repository, so each release is named by its
commit.

| release | commit | state |
|---|---|---|
| 1.0 | a4fad5e | signed off, runs 57 and 58 |
| 1.1 | 69d3a99 | signed off on run 78's build, rebuilt from a clean checkout in run 79 |
| 1.1.1 | 4fdfce1 | signed off on run 86's build, see "Release 1.1.1"; `signoff run --release` passed (29 checks); no clean rebuild from its commit yet |
| 1.2 | not made | specified; its ECO on release 1.1's layout runs from commit 553d970, lacks the mends of 1.1.1 and is not to be released |

Commits bb2cf0a (run 83) and cbafcdf (run 85) hold earlier layouts of
release 1.1.1, which are superseded (`runs/r17_release_1_1_1.rst`,
`runs/r18_outline_and_margins.rst`, `runs/r19_latency_spread.rst`). Views
built from them must not be used.

## Targets and results

| target | required | release 1.1.1 (run 86) | state |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz, setup slack >= 0 | WNS +25.5 ps, TNS 0 | met |
| scan shift | 100 MHz | setup met at every corner, least 4.95 ns at SS | met |
| hold at SS, TT and FF, both modes | slack >= 0 | +12.0 ps least, `alpha_saved[5][13]` into `alpha_start[13]` of `engine_array[1]` at FF in both modes | met |
| slew and capacitance | Liberty and sign-off limits | no pin over a limit | met |
| clock tree | sign-off's skew and slew limits | port skew 30.2 ps at SS (limit 55.6 ps), clock slew 41.1 ps at TT (limit 60 ps) | met |
| SLVT instances | 0 | 0 of 125,098 cells of the final layout, tree and hold buffers included | met |
| decision latency | constant, at most 720 cycles | 704 cycles, spread 0 | met in the bench |
| throughput, eight ports at 125 MBd + 100 ppm | at least 1000 decisions/us | 1000.6 | met in the bench |
| least decision slack | at least 1 cycle | 95 cycles (workload), 91 (least run) | met in the bench |
| cells | about 50,000 | 51,584 synthesized, 51,429 counted by the sign-off's size check | ENGINES = 2 by the sizing rule |
| SRAM macros | 19 | 18 (16 banks and 2 stores) | differs: see below |
| starting utilization | 52% | 52.0% at the floorplan, 59.5% placed and routed | met |
| outline | near 2:1, long east-west | 209.20 x 104.76 um core, die 24,703 um2 (limit 24,750 um2) | met |
| static IR drop | 3% per rail | 0.90% | met |
| DRC | clean | no rule fails on the 53 sampled windows, and the router left no violation | met |
| LVS | clean | no short and no open, and every database wire in the stream | met |
| equivalence, RTL comparison, gate simulation, crossings | pass | pass | met |
| power on the bench's workload | reported | 89.8 mW, an estimate on the typical-only register file models | no limit set |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | met |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 19 of 20 in control | met |

The requirements name 19 macros for the planned three engines. The plan sets
the engine count to the one whose placed count comes nearest 50,000 cells.
Three engines placed at 64,126 cells and two at about 52,000, so the design
has two engines and 18 macros (`runs/r02_recipe_repair_engines.rst`). Two
engines carry the eight ports at about 71% of their capacity.

The requirements also name a store crossbar from any backward store to any
merge unit. Under the reservation rule that the design review added, no pass
can ever leave its port's forward engine, so the crossbar would carry nothing
and it was removed (finding D2 of `doc/design_review.rst`).

## Release 1.1.1

The scheduler keeps four ready windows a port where release 1.1 kept two,
and a requested CLEAR gets ERROR exactly when the core took it in reset
(commit eaae3b9). The interface specification now requires 512 cycles
between two disables of one port, where it allowed 256, and 256 cycles after
a fabric reset before a port is enabled, because disables 256 cycles apart
load two engines fully (run 84). The bench's enable, fabric reset and
handshake runs carry the failing cases, which fail on release 1.1's RTL and
pass on the mended RTL. `make scheduler-stress`, part of `make ci`, drives
the scheduler alone through the worst traffic that the rules allow and must
fail on disables 256 cycles apart. The records are
`runs/r17_release_1_1_1.rst` and rows F1 to F4 and V1 to V5 of the design
review record.

The layout is run 86 (`runs/r19_latency_spread.rst`). The floorplan script
sizes the core from the synthesized netlist at 52%, within the locked die
area goal of 24,750 um2 (commit f1d5a04). The ECO repairs hold to 12 ps with
the scan paths freed and setup to 25 ps (commit 5b23397), and pads the
early branches of the core clock on the extracted wires, so that the routed
registers stay within release 1.1's spread (commit 0adb582). The mend stage
comes ahead of a last ECO round, which repairs what it changes (commit
a2ce511). The figures of release 1.1's targets are in "Targets of release
1.1" below.

`make signoff RECORD=--record` at commit 0adb582 on run 86's build ended
SIGNOFF PASS with 28 checks passed, and make reported no failed
target, so the four-state check, the floorplan check, the SLVT count and
the scan shift of all 16 chains passed too. `signoff run --release` on the
same build, at commit 4fdfce1, ended SIGNOFF PASS with 29 checks passed,
the record among them. The worst paths are in `runs/r86_paths.txt`.

The ECO of revision 1.2 runs from commit 553d970 (see "Revision 1.2"), and
the mend of run 83's rule marker from commit bb2cf0a. Neither is part of
this commit's build.

## Hand-off

`make signoff` builds the layout and the hand-off views from a clean
checkout and writes the views into `build/racer_tcd/handoff/`: GDS, LEF
abstract, flat netlist, SPEF at SS and FF, timing models at SS and FF with
late and early views, and the SDC of each mode. No layout, netlist, SPEF or
Liberty is committed, so the views must be built from the release commit.
The register files have no layout in the kit, and their power and timing
are estimates on typical-only models. Releases 1.0 and 1.1 are rebuilt from
their own commits with `make signoff`.

## Revision 1.2

Revision 1.2 adds COLLIDED at 0x04C and CLEAR bit 11 and reads ID
0x54434402 (the interface specification, "Revisions"). It was made as a
functional ECO on release 1.1's routed layout: `eco/collided.patch` holds the
change of the RTL, bench, model and vectors, the scripts of the ECO stage are
in `eco/`, and its sign-off configuration is `signoff/racer_tcd_eco1.toml`.
These run from commit 553d970, where `make signoff` builds release 1.1 and
applies the ECO. Run 82's sign-off of it failed on four causes that were
fixed in the scripts but not run again (`runs/r16_release_1_2.rst`, the
`racer_tcd_eco1` rows of `signoff/pending`). That ECO starts from release
1.1's RTL and lacks the mends of release 1.1.1, and the patch no longer
applies to the mended RTL and bench, so it is outside this commit's build
and CI. Revision 1.2 is to be made again from release 1.1.1.

## RTL freeze

The RTL is frozen at commit 9fc6a83. The last two changes before the freeze
came from the timing reports after the clock tree: registered dispatch
conditions in the scheduler (commit ef6ece5) and the forward entry selected
by its fresh flag in the read crossbar (commit 9fc6a83). Their reasons and
figures are in `runs/r05_first_full_pass.rst`. The synthesized area of the
frozen RTL and the outline that follows from it are in `runs/synth_area.rst`
(6,870 um2 of standard cells and 4,307 um2 of macros, a core of
205.15 x 104.76 um at 52%).

The RTL was changed twice after the freeze. Commit a8cc266, for power,
gates the register file wrappers' macro clocks by their enables, and a
window closed early writes no store entry beyond its symbols. The reason is
release 1.0's power report, in which the register files' clock pins drew
87.3 of the 156.5 mW. Commit eaae3b9 mends the two faults of release 1.1,
and the outline is sized from the mended RTL at 52%.

## Targets of release 1.1

Release 1.1 changes these since 1.0 (`runs/r13_power_recovery.rst`,
`runs/r14_release_1_1.rst`):

- The register files' read and write clocks are gated by their accesses
  (commit a8cc266, rows M1 to M6 of the design review record). In the
  sign-off's workload a bank's clocks run in about 0.33 of the cycles for
  reads and 0.14 for writes.
- The clock tree is balanced by its structure. Every register clock gate is
  an ``ICGx8DC`` that drives at most 16 loads within 30 um itself, the free
  registers sit behind ``BUFx12`` leaf buffers in groups of 16, and the
  leaves above the gates are ``BUFx12``.
- The trunk nets keep a rule of double spacing through routing. The rule
  keeps the layers' own width, because ASAP7 forbids twice the least width
  on M4 to M7.
- Slew and capacitance are repaired 10% below their limits at placement, at
  global route and in the ECO, where pins within the margin on the extracted
  wires get buffers of their own. The ECO's later-clock step moves no port
  register.
- The flow's thread count is 12 (`NUM_CORES` in `flow/config.mk`), the count
  of the recorded runs, so `make signoff` from a clean checkout needs no
  options.

Run 78 is a plain `make signoff` from a clean clone of commit 1f31c10,
without a stop, in 245 minutes. Its sign-off ended SIGNOFF FAIL with 26
checks passed and three failed. `record` failed because `runs/signoff.csv`
still held release 1.0's figures. `drc` and `lvs` failed on their shared
`gds/wires` item, one 3 nm M2 wire that the stream step had left out of the
GDS. Commit 66cb57d keeps such wires, and the layout was streamed again in
run 78's build folder, where no other stage was run again, because no other
input had changed. See "Release 1.1 sign-off" below for what ran on that
layout.

Release 1.1 is to recover power with every target above held, and release
1.1.1 is to hold them too. The 1.0 column is run 58, the rebuild of the 1.0
commit. The 1.1 column is run 78's sign-off (`make signoff` of commit
1f31c10) and the 1.1.1 column run 86's, each with its flow's own logs where
the sign-off gives no figure. The state is release 1.1.1's.

| figure | 1.0 (run 58) | 1.1 target | 1.1 (run 78) | 1.1.1 (run 86) | state |
|---|---|---|---|---|---|
| total power at the workload (estimate, typical-only register file models) | 156.5 mW | at most 100 mW | 90.2 mW | 89.8 mW | met |
| power of the cells that drive clock nets | 11.15 mW, 2,850 cells | at least 40% lower | 9.09 mW, 1,508 cells (18% lower) | 8.39 mW, 1,343 cells (25% lower) | missed, see pending |
| register file clock duty in the workload | 1.000 on every pin | by access | banks 0.324 to 0.331 read, 0.138 to 0.139 write; stores 0.555 and 0.553 | banks 0.325 to 0.331 read, 0.138 to 0.139 write; stores 0.552 read, 0.555 write | met |
| `clk` padding buffers | 1,103 | at most 200 | 559 | 377 in the tree and 14 ECO pads | missed, see pending |
| `clk` latency at SS, routed: mean, spread | 522.3 ps, 93.8 ps | at most 450 ps, at most 60 ps | 362.9 ps, 57.8 ps | 382.7 ps, 49.8 ps | met |
| hold buffers, tree stage, route stage and ECO, both modes | 1,070 + 89 + 176 | at most 300 in all | 575 + 55 + 80 + 50 | 606 + 49 + 85 + 218 | missed, see pending |
| least slew margin at SS | 0.1 ps | at least 10% of the limit | 32.4 ps of 320 ps (10.1%) | 33.6 ps of 320 ps (10.5%) | met |
| clock slew at TT (sign-off limit 60 ps) | 52.4 ps | held | 58.9 ps | 41.1 ps | met |
| port skew at SS (sign-off) | 51.1 ps | at most 50 ps | 32.2 ps | 30.2 ps | met |
| setup at SS, hold at every corner and mode | +21 ps, +10 ps | at least +20 ps, +10 ps | +21.7 ps, +10.1 ps | +25.5 ps, +12.0 ps | met |
| trunk rule through routing | no rule kept | double width and spacing, kept, clean | double spacing at default width, 27 of 27 nets, no routing marker | double spacing at default width, 26 of 26 nets, no routing marker | width not legal on ASAP7, see pending |
| decision latency and throughput, routed netlist | 704 cycles, spread 0, 1000.6 decisions/us | held | 704 cycles, spread 0, 1000.6 decisions/us, least slack 95 cycles | 704 cycles, spread 0, 1000.6 decisions/us, least slack 95 cycles | met |

The latency row is the sign-off's mean register arrival of `clk` at SS and
its spread from the earliest to the latest register. The hold buffers are
those that each repair reports inserted, and the ECO's pads are `BUFx12`
in front of the gates or leaf buffers of early leaves.

## Release 1.1 sign-off

Release 1.1 is commit 69d3a99. Its sign-off runs, all on run 78's build
folder with the layout streamed again by the filter of commit 66cb57d:

| run | result |
|---|---|
| `signoff run --record` | SIGNOFF PASS, 28 checks passed, figures written to `runs/signoff.csv` |
| `signoff run --release`, at 69d3a99 | SIGNOFF PASS, 29 checks passed, none open |
| `make signoff`, at 69d3a99, without options | SIGNOFF PASS, 29 checks passed, and every project check passed |

The plain `make signoff` ran the four-state check, the project's own checks
on the routed design and the whole sign-off; every flow stage was found up
to date.

Run 79 is `make signoff` of 69d3a99 from a fresh clone with an empty build
folder, without options and without a stop, in 301 minutes. It ended
SIGNOFF PASS with 29 checks passed, and make ended with status 0, so the
four-state check, the floorplan check, the SLVT count and the scan shift of
all 16 chains passed in the same run. Its final DEF and netlist are byte
for byte run 78's, and its GDS differs only in the dates of its header
records (`runs/r15_clock_power.rst`).

`signoff run --release` on run 79's build, in its checkout of 69d3a99,
ended SIGNOFF PASS with 29 checks passed and none open.

## Status

Closed: the specification, interface and microarchitecture documents, the
reference model, the RTL of every unit (frozen, and mended twice since), the
self-checking bench with twelve runs, the scheduler stress, the four-state
check after reset, the function part of the sign-off with coverage and
mutants in CI, the SLVT-free library set-up, the constraints of both modes,
the flow from synthesis to GDS and the hand-off views, the scan shift
simulation through all 16 chains, and a whole sign-off of the routed layout
(run 57 for 1.0, run 78 for 1.1, run 86 for 1.1.1, see above).

## Closure from the first full pass to release 1.0

| item | before (run 24) | now | run |
|---|---|---|---|
| spread of `clk` register latency at SS after the tree | 553.1 to 701.5 ps (148 ps) | 493.5 to 546.4 ps (53 ps) | 40, `runs/r09_routed_flow.rst` |
| spread of `clk` register latency at SS, routed | 203 ps | 480.7 to 574.5 ps (94 ps) | 57 |
| hold buffers of the tree stage, func and shift | 1,581 and 306 | 1,070 and 89 | 40 |
| hold buffers of the repair at global route | none | 0 | 40 |
| overflowed edges of the global route | 536 at a derating of 0.10 | 0 at 0.15, in 1 min 42 s | 40 |
| setup at SS after the repair at global route | -0.277 ns, no repair | -0.011 ns, TNS -0.08 ns | 40 |
| detailed route violations | 60,410 after 2 iterations | 0 after 11 | 46, `runs/r10_stack_pads.rst` |
| DRC rules failing on the sampled windows | 28 | 0 | 42 |
| static IR drop, VDD and VSS, sign-off | 9.4% and 10.4% | 1.10% and 1.35% | 57, `runs/r08_supply_grid.rst` |
| port skew at SS, clock slew at TT | 0.118 ns, 73 ps | 0.051 ns, 52.4 ps | 57 |
| LVS shorts and opens | 403 shorts | none | 46 |
| setup at SS after the ECO stage | -0.369 ns, no ECO | +0.021 ns, no endpoint misses | 57, `runs/r12_sizing_and_capture_clocks.rst` |
| hold, both modes, every corner | -0.070 ns | +0.010 ns, shift-mode crossings included | 57 |
| slew misses at SS | 2,701 pins | 0 | 57 |
| timing model against netlist and SPEF | up to 68 ps optimistic | within 1.8 ps on all 806 figures of each corner | 57 |

The tree clones large clock gates by location, clusters the gates with the
registers so that gated and free branches share the tree below the port,
pads early branches up to the latest leaf, and stitches the scan chains a
clock leaf at a time. The placement regions stop being fences after global
placement. The grid has M8 straps over every rail and over the register
files' stripes, and the integration notes require the chip to feed it from
Pad straps every 25 um. The repair at global route runs in the session of
the global route, with the incremental route after it bounded. The ECO stage
runs three rounds on the extracted routes, and one more after the mends.
Each splits shared tie cells, repairs slew with the test ports' case
analysis lifted, repairs setup to a 25 ps margin by sizing alone, gives a
register that sizing leaves short up to three later-clock buffers where its
own paths and hold have room, pads the core clock's leaves that arrive more
than 50 ps ahead of the latest register, repairs hold to 12 ps with the scan
enable free, and routes again only the nets whose pins changed, running the round
again while the router stops on pin access (`runs/r11_eco_rounds.rst`,
`runs/r12_sizing_and_capture_clocks.rst`).

Closed since run 24: the outline is sized from the synthesized netlist at
52%, within the locked die area goal; the merge unit's clock-gate term that survived the
mutants is proved redundant (`scripts/prove_merge_gate.sby`,
`runs/mutant_survivors.rst`); the layer check is seen to fail on a routed
database with a signal wire on M9 (`tests/cases/signal_on_m9.sh`,
`runs/layer_check_case.rst`); the three M2 wire ends that the stream cut
short are streamed (`runs/gds_shapes.rst`); the hand-off check is seen to
fail on a pin on a wrong edge; the timing models are written late and early
per corner with the derates in them; and the global route's congestion
picture is drawn from the router's own GCell data (`runs/congestion_map.rst`).

Open:

- the power of the cells that drive clock nets (`clock-power` in
  `signoff/pending`), missed in three attempts. Run 71's tree drew 6.36 mW
  but broke the clock slew limit, and release 1.1's draws 9.09 mW. Run 81's
  tree, with `BUFx4` padding and `ICGx5` gates wherever their loads allow,
  draws 5.91 mW, 47% below 1.0, but its ECO closed setup at only +0.9 ps
  against the 20 ps margin and spread the routed registers over 106 ps.
  Its sign-off also failed the clock slew limit at TT on 18 register clock
  pins, at up to 62.4 ps, although the tree stage had kept those gates'
  pins within 54 ps at SS on estimated wires. The flow of main is again
  release 1.1's, and the tree of commit 4740f9c is kept only in history;
- the padding and hold buffer targets of 1.1 (`tree-padding` and
  `hold-buffers` in `signoff/pending`), missed by three or more attempts;
- clock slew at TT passes in release 1.1.1 only after the mend stage copied
  three read crossbar gates, because the tree's split left groups of 10 and
  16 loads over 78.9 to 88.1 um, against its own 30 um rule, which the tree
  stage does not check after the split;
- the ECO's pads hold the routed `clk` spread from its early side only. The
  latest registers, in the north middle of the die, arrive about 17 ps
  later on the routes than the tree stage estimated, and nothing moves
  them earlier;
- the deck's V1.S.2 corner spacing between the V1 vias of the CLK and GCLK
  pins of an `ICGx8DC`, found at one gate in each of runs 83 and 85. The
  sign-off samples 53 of the die's 264 windows, and the mend stage routes
  again only the markers that the configuration lists, so the other gates
  were not checked;
- the ECO's later-clock chains were tried on run 83's database only; the
  rounds of runs 85 and 86 met setup by sizing and did not use them;
- no bench case of the whole block reaches four waiting windows of a port;
  the scheduler stress reaches them in the scheduler alone;
- the LEF abstract and timing models of release 1.1 were not kept, so
  release 1.1.1's were not compared with them;
- the ECO's margin step reads the extracted wires only of nets that
  `repair_design` did not change in the same round, so it should run first;
- clock nets are not routed ahead of signal nets, which neither router here
  can order;
- the block's 2% share of the IR drop, which no check holds (`ir-share` in
  `signoff/pending`), though run 57 measured 1.35%;
- release 1.1.1 has not been rebuilt by `make signoff` from a fresh
  checkout of its commit, as releases 1.0 and 1.1 were (runs 58 and 79);
- revision 1.2, to be made again from release 1.1.1, with its patch
  rebased on the mended RTL and bench;
- the symbols counter's bit 29, a mutant that no bench run within the
  sign-off's 40 s can reach. The engine's store write term, which no bench
  can see, is now proved to change no output with the store's contents
  modelled (`scripts/prove_store_write.sby`, `runs/mutant_survivors.rst`);
- the read crossbar decodes each backward unit's 3-bit port number into its
  bank selects in its first stage, although a backward pass only reads its
  own port's two banks. The decode meets timing and is kept, because a
  narrower select would change the frozen RTL for area alone. The rtl
  check's note that 13 of 30,758 compare points rest on random cycles names
  bits of the engines' `backward_port` registers, which feed that decode,
  but it is a separate matter: the check's proof of those registers did
  not close, and the random cycles found no difference.

The worst setup and hold paths of each mode and corner of run 86 are in
`runs/r86_paths.txt`, those of run 85 in `runs/r85_paths.txt` and those of
run 78 in `runs/r78_paths.txt`, written
by `scripts/path_excerpts.py` from the sign-off's timing reports.

## Using the repository

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command; only its SIGNOFF PASS signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
`.ci/run` installs the few system packages that it needs and runs the test
command.

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test, the four-state check, the scheduler stress, the function sign-off with bench, coverage and mutants, the flow through placement and scan stitching with its floorplan check, the scan shift simulation, and `signoff run --early` on the placed database |
| `make signoff` | the whole level from a clean checkout: the flow to GDS with the mend stage, the hand-off views, the four-state check, the project's own checks and `signoff run signoff/racer_tcd.toml`; `RECORD=--record` renews `runs/signoff.csv` |
| `make scheduler-stress` | the scheduler alone under the worst traffic that the enable rules allow, with one case that must fail |
| `make proofs` | the proofs of the merge gate term and the store write term |
| `make bench` | every bench run in Verilator |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make flow-timing` | the flow to repaired placement and its timing reports in both modes |
| `make flow-cts-timing` | the clock trees, their repair and the timing after them |
| `make flow-gds` | the flow to routing, fill and the layout stream |
| `make flow-handoff` | LEF, netlist, SPEF and Liberty at SS and FF, and the SDC of each mode |
| `make flow-paths` | the worst setup and hold paths of each mode at SS and FF on the hand-off SPEF |
| `make final-checks` | floorplan and layer check, SLVT count and scan shift on the routed design |
| `make flow-image`, `make flow-image-routed` | pictures of the placed and the routed layout |
| `make scan-sim` | the scan shift simulation through every chain of the placed netlist |
| `make early` | `signoff run --early` on the placed database |
| `make flow-sources`, `make flow-drop` | the sign-off's feed points from the grid, and the static drop estimate after placement |
| `make power-classes` | the sign-off's workload power by cell class, and each register file pin's clock duty |
| `make handoff-interface`, `make handoff-edge-case` | the timing model against the netlist at the ports, and the hand-off check on a pin moved to a wrong edge |

`make netlist-bench` runs the bench's sustained workload on the gate-level
netlist of the routed database with `scripts/netlist_bench.sh`, which takes
any database or netlist and judges each run as `make bench` does.

Coverage is part of `make ci`: the `coverage` check of `signoff` holds the
bench to 90% of lines and 90% of branches of the RTL, with no exclusions.

Build results go to `build/`, which each clone creates for itself. The
settings of each flow stage are in `flow/config.mk`, and a stage runs again
only when the content of its inputs or settings changes.

The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the
unit boundaries and their timing `doc/units.rst`, the integration notes and
the hand-off views `doc/integration.rst` and the review record
`doc/design_review.rst`. Run records are in `runs/`.
