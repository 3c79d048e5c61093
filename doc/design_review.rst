=====================
Design review record
=====================

The plan was reviewed against the requirements before design work began, and
a second set of cases was raised against the plan later. The supply grid,
which changed the architecture after the first full pass, was reviewed in the
same way. Each row gives the failing case, its severity, the fix taken into
the specification, and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Backward passes could run in any engine with no rule on the store's
       single read port. With two engines and windows ready in the order
       0, 1, 2, 4, 3, 5, 6, 7, one store had to serve 96 reads in 64 cycles.
     - blocks a requirement
     - A backward pass starts only with its lane, a store window and the
       forward slot of the same parity reserved together. Each store read
       parity serves one forward window.
     - Read-request assertions in ``tcd_bank`` and ``tcd_beta_store``.
       Bench run ``aligned``.
   * - R2
     - Eight ports on two lanes delay a symbol by up to three cycles, so a
       window's 56 symbols can span 399 cycles, not 397.
     - minor
     - The first latency row and the deadline allow three cycles of lane
       wait.
     - Bench run ``aligned`` reports the largest first-to-56th gap.
   * - R3
     - Without a written flag, a disabled port replayed its last decisions
       every 1024 cycles, and stale SRAM data after a core reset gave ghost
       outputs and unknown ``dec*_valid``.
     - blocks a requirement
     - Per-port write counts (slot and lap) and decided counts, cleared by
       the core reset. The equalizer reads only slots written in the current
       lap.
     - Bench runs ``enable`` (4096-cycle silence) and ``core_reset``.
       The four-state run ``scripts/check_x_after_reset.sh``.
   * - R4
     - A synchronized ``hresetn`` dropped a write in the first cycles after
       reset while the master saw OKAY.
     - blocks a requirement
     - ``hresetn`` is the fabric's synchronous reset, timed as an ``hclk``
       input. The first accepted symbol after ``rst_n`` rises is specified
       (edge m + 4).
     - Bench runs ``fabric_reset`` and ``core_reset``.
   * - R5
     - A counter read during a core reset waited for an acknowledge that
       never came, and a cut-short acknowledge could return cleared data
       with OKAY.
     - blocks a requirement
     - CORE_RESET is synchronized into ``hclk``. Core accesses and a pending
       request end with ERROR while it is set. The handshake is four-phase
       and the held data register is not reset by the core reset.
     - Bench run ``core_reset`` (reset at each handshake phase).
   * - R6
     - ``scan_en`` was held in both modes, and clock gates opened by
       ``test_mode`` hid their functional enables from capture.
     - blocks sign-off
     - ``shift`` holds only ``test_mode`` = 1. The gates' test enable is
       ``scan_en``.
     - ``signoff run --only timing`` in both modes. The scan shift
       simulation ``scripts/scan_shift.sh``.
   * - R7
     - The throughput limit sat at the offered load and was counted over the
       whole run, so the fill time and late decisions hid faults.
     - blocks a requirement
     - ``decisions_per_us`` is taken per port from first to last decision.
       SLACK_MIN is kept in the design and limited to at least 1. Random
       start phases and an aligned run.
     - Bench runs ``workload`` and ``aligned``. Mutants.
   * - R8
     - A port disabled and enabled again inside a window joined new symbols
       to the old window.
     - minor
     - A falling enable closes the port's open windows at once.
     - Bench run ``enable``.
   * - R9
     - With the banks in two rows, the middle band started at 63 to 66%.
     - costs margin
     - Engine regions reach into the strips between bank pairs. Every region
       starts at 55% or less.
     - ``scripts/check_floorplan`` after global placement.
   * - R10
     - The grid used M5 stitches, and M8 straps could not land on the macro
       stripes of both rows.
     - blocks a requirement
     - Vertical M9 straps with via stacks to every rail and macro stripe,
       joined by M8 straps. No straps on M3 to M7.
     - ``scripts/check_floorplan`` (supply layers). Sign-off ``grid`` and
       ``ir``.
   * - R11
     - The sizing rule counted synthesized cells against a placed target,
       and the macro count follows ENGINES.
     - minor
     - ENGINES is chosen from the placed count. The macro count is
       16 + ENGINES.
     - Run records (``placed_cells``) and the floorplan check's macro count.
   * - R12
     - The merge unit's 32 sums can spread by 155, beyond a modulo-256
       compare.
     - minor
     - Metrics are taken relative to state 0 before the sums, which are
       compared as plain 10-bit numbers.
     - Bench run ``noise`` with decisions against the model.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A deadline of 401 cycles from the first arrival ran out before a
       56th symbol that arrived 397 cycles later was written at 402. Running
       ports then lost their forward chain at every window.
     - costs decoding gain
     - The deadline is the cycle 406 after the first arrival, and a 56th
       symbol written in that cycle wins.
     - Bench run ``deadline`` (56th symbol at 401 and at 402 cycles).
   * - S2
     - After a disable, a short last window's backward pass ended before the
       previous window's forward pass, so its forward pass started without
       the previous window's final metrics.
     - blocks a requirement
     - Every backward pass takes the full 55 steps, with idle steps at the
       start of a short one.
     - Bench run ``deadline`` (disable right after a dispatch).

Findings during design
======================

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The interface first bounded a port's rate only by 128 symbols in
       720 cycles, which let a port burst at one symbol every 4 cycles for
       127 symbols. The equalizer's read-ahead then fell behind and a third
       closed window of one port could overflow the scheduler's queue.
     - minor
     - The interface states the source's real rate, 125 MBd + 100 ppm with
       three cycles of lane wait, which every PHY port meets.
     - The generator checks every run against the rate rule.
   * - D2
     - Under the reservation rule of R1, a port's home lane and its home
       forward slot are taken and freed together, 64 cycles from each
       dispatch. A lane in another engine can only be chosen while the home
       lane is busy, and the home forward slot is then busy too, so no pass
       ever leaves its port's forward engine and the store crossbar carries
       nothing.
     - costs area
     - The store crossbar and the scheduler's choice of another engine are
       removed. Every pass runs in its port's forward engine, and each merge
       unit reads its own engine's store.
     - An assertion that every dispatch goes to the home engine held in 78
       random comparison runs at 2, 3 and 4 engines before the removal.
       The bench and a cycle-for-cycle comparison with the previous RTL
       after it.

Supply grid review
==================

The grid of runs 30 to 32 was worked case by case on that run's grid database
and on its database after placement repair. Drop figures are estimates from
``flow/drop.tcl`` on the second, at the sign-off's power and with the chip's
Pad straps as ideal feeds, and with every cell joined to its supply nets
(``global_connect``) unless a row says otherwise. They rest on the typical
views of the register files. The platform's deck ran on the whole die of the
grid database, its supply shapes from M2 up without cells.

Four cases showed no fault in the shapes that the grid adds. From the M9 strap
to a bank's M4 stripe, the V8 array, the M8 stripe and the stack add about 8.2
ohm, 4.3 mV at the 0.53 mA of a stripe at the sign-off's power and 1.2 mV at
the requirements' 2 mW. A VDD stack
then carries 111 uA in each of its five V5 cuts, and neither the technology
LEF nor the kit's rules give a current limit to hold it to. Beside the macros
309 rails have lost the stack under one strap, 205 removed by the grid script
and 104 by pdngen on the VDD strap at x = 125.02 um. Each keeps a stack 6.48
um away on the same rail, and the worst cell on such a rail reads 5.7 mV. The
deck marked none of the width, spacing or enclosure rules of V4 to V7, M5 and
M7 that the sign-off judges. The rail straps, 0.126 um apart, the store
stripes, 0.128 um apart, and the rail-strap ends, 0.128 um short of the macro
stripes, meet the LEF's M8 spacing table and the kit's width-dependent M8
spacings. The deck applies M8.S.8 to edge lengths and marks the rail straps,
as it marks stock blocks, and the sign-off leaves that rule out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The integration notes give the block all of the 3% from the Pad
       crossings to its pins and put the chip's drop from its bumps to the
       crossings on top, while the requirements share the limit between the
       levels. A block that passes its sign-off at 3.0% exceeds the limit at
       its cells by whatever the chip's grid drops.
     - blocks a requirement
     - Open. The notes are to give the block 2% and the chip's grid 1%
       (7 mV) from its bumps to every crossing, and the block's
       configuration is to tighten ``ir_drop_pct`` to 2.0. Over nine
       placements of the chip's straps the block's worst estimate is 1.80%
       on VSS (VSS straps from 11.5 um).
     - Sign-off ``ir`` at the block's share. Estimates with the first VSS
       strap at nine heights from 8 to 24.25 um.
   * - G2
     - The notes ask for Pad straps at most 25 um apart for each net but not
       for a feed on each. With bumps on a 50 um grid for each net, as runs
       30 to 32 assumed, half of each net's straps carry none. With only
       every other strap as a feed (VDD at 6.25, 56.25 and 106.25 um, VSS at
       18.75 and 68.75 um), VSS reads 3.56% and VDD 1.86%.
     - blocks a requirement
     - Open. The notes are to require that every strap hold the chip's share
       along its whole crossing of the block, and to give what each carries
       at the sign-off's power, about 55 mA for a VSS strap and 44 mA for a
       VDD strap. A strap fed only from its ends outside the block holds 1%
       only below about 4.8 mohm per um of its length.
     - Estimate with every other strap as a feed.
   * - G3
     - The estimate reads the database after placement repair, whose 2,333
       port and repair buffers are on no supply net until the clock tree
       stage joins them, so run 32 left their 2.2 mW out and found no cell
       above 4.0 mV. Joined, a crossbar cell on the one-stack VSS rail
       between banks 0 and 1 (y = 101.52 um) reads 6.3 mV, and the output
       buffers at the east edge, 6.7 um past their rails' last VDD stack,
       read 5.7 mV. The register files stay worst at 1.10% and 1.15%.
     - minor
     - Open. ``flow/resize.tcl`` is to run ``global_connect`` after
       ``buffer_ports`` and ``repair_design``, so that every database from
       placement repair on has every cell on its nets.
     - ``make flow-drop``, whose voltage files then list all 57,807
       instances of the database.
   * - G4
     - The M8 and M9 rings are 1.0 um wide and 0.4 um apart on all four
       sides. The LEF's M8 and M9 spacing tables require 1.0 um beside a wire
       wider than 0.99975 um over a parallel run beyond 1.8 um, and the kit's
       M8.S.8 and M9.S.8 agree. The deck marks every side, and the sign-off
       leaves both rules out because stock blocks break them.
     - minor
     - Open. Rings 0.48 um wide, below the table's 0.5 um step, keep their
       0.4 um spacing within the die margin.
     - None yet. The floorplan check is to hold the ring width below 0.5 um.
   * - G5
     - The grid's run record gives the stacks' share of M3 to M7 as area,
       0.7 to 1.1% over the rows. Over the middle band 13.0% of the M3 and
       M5 tracks and 13.9% of the M7 tracks are blocked by a column of rail
       stacks, and the global router counts the stacks as 10.3% of the
       resources of M3, 10.0% of M5 and 9.7% of M7. Without congestion iterations, a
       global route of run 32's database overflows 1,638 edges, and 1,301
       with the stacks removed.
     - minor
     - None to the grid, which gives the router 42 to 48% more resources on
       M3, M5 and M7 than the grid of runs 22 to 24. There the stacks took
       36 to 39% of them, and the same route of a placed database overflowed
       42,912 edges. The router's figures are the grid's routing budget.
     - ``global_route`` at the flow's 0.10 derating on run 32's database,
       with and without the stacks, and on a placed database of the first
       grid.
   * - G6
     - The plan held the drop to 3% with 2 mW in each SRAM macro, 36 mW in
       all. The sign-off adds those 2 mW to each macro's Liberty power at the
       workload (about 5.0 mW) and judges the 3% at 126 mW of macros. This
       grid reads 0.81% at 2 mW a macro and 1.15% at 7 mW, so a grid held to
       the plan's figure alone could pass it and fail the sign-off.
     - minor
     - The plan holds the grid to 3% at the sign-off's power, which covers
       the 2 mW of the requirements.
     - Sign-off ``ir``. Estimates at both powers.

Register file clock gating
==========================

Release 1.1 gates each register file's read and write clocks with their own
enables. The change was reviewed against the requirements, the plan and the
RTL before it was made. The reviewer built it in a scratch copy and measured
the access rates in the bench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An ICGx1 driving a macro clock pin of 25 fF takes 187.7 ps at SS and
       gives 356.8 ps of slew, above the 320 ps limit of the kit, on each of
       the 36 gates. Clock gates are kept from repair, so nothing would size
       it up.
     - blocks a requirement
     - ``tcd_clock_gate`` takes the parameter ``STRONG``, and the register
       file wrappers use it for an ICGx8DC. At 30 fF this cell takes 49 ps at
       SS with 42 ps of slew.
     - Sign-off ``electrical`` and ``clocks``. Tree stage log.
   * - M2
     - The tree script finds the macros by their clock pins on ``clk`` and
       stops below 18. With the gates in between it finds none. Left on the
       tree, the gates would put each macro clock a gate delay after its
       wrapper registers, and hold at FF would fail by about 93 ps on each of
       the 2,560 macro input pins.
     - blocks a requirement
     - The tree script takes the CLK pins of both gates of each macro off
       ``clk`` and feeds them from the macro's early branch. It measures both
       macro pins, and the stage stops when either is less than 50 ps ahead
       of its wrapper registers.
     - Tree stage log. Sign-off ``timing`` hold at FF.
   * - M3
     - The proposal assumed that a bank is read in a quarter of the cycles.
       In the workload a bank reads in 0.327 of the cycles and writes in
       0.139, and a store reads in 0.555 and writes in 0.553. The saving
       also rests on the macros' typical-only view, which charges 1.345 pJ
       for every clock edge whatever the enables.
     - minor
     - The measured rates are given, and the register file power is called
       an estimate on that view.
     - Sign-off ``power``.
   * - M4
     - A window closed early at its deadline still writes all 32 store
       entries. In the ``deadline`` run store 0 wrote 3,008 entries and
       overwrote 2,024 of them unread.
     - minor
     - The store write of a backward step is made only for an entry below
       the window's symbol count. No bench can see the term, because the
       entries that it keeps from being written are never read.
     - Bench run ``deadline``. ``scripts/prove_store_write.sby`` proves that
       the term changes no output, with the store's contents modelled.
   * - M5
     - A gate whose enable or test enable is tied high passes every bench
       run, because the macro's own enables still qualify each access.
     - minor
     - Each register file wrapper asserts that a macro clock edge comes only
       with its enable or the test enable.
     - Every bench run. The assertion fails the ``workload`` run with the
       read gate's enable tied high.
   * - M6
     - The macro model's comment, the wrapper port table of the units
       document and the plan's clock gating list describe ungated macro
       clocks.
     - minor
     - The texts were changed with the RTL.
     - Not covered by a test.

Revision 1.2 lane collision counter
===================================

Revision 1.2 adds COLLIDED and is made as an ECO on release 1.1's layout. The
change request was reviewed against the requirements, the plan, the interface
specification and the register unit's RTL before any work (rows E1 to E5).
The changed specification and the first version of the RTL patch were then
worked case by case by a reviewer who wrote neither (rows C1 to C6). That
reviewer drove the ports of scratch copies in Icarus and Verilator, and ran
the flow's synthesis commands on the register unit.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Release 1.1's final layout has every gap filled with filler and decap
       cells, so the first new cell displaces a start cell and the frozen
       placement check fails.
     - blocks sign-off
     - The ECO removes fill only where a new cell goes and fills the gaps
       again afterwards, and fill is counted apart from the cells added. The
       frozen check's placement keep does not count fill, so the ECO
       configuration lists no exception for it.
     - The ECO configuration's ``frozen`` check, with its cells_added,
       cells_removed and cells_moved figures in the run record.
   * - E2
     - The request edited the RTL, the bench and the model in place and put
       ``[frozen]`` into the level's own configuration, so that make could no
       longer rebuild release 1.1's database.
     - blocks a requirement
     - rtl/, tb/, tests/, model/ and the flow stay at release 1.1. The change
       is ``eco/collided.patch``, which make applies to a copy under build/,
       and the ECO has its own configuration ``racer_tcd_eco1`` with the
       locked limits of that name.
     - ``signoff run signoff/racer_tcd_eco1.toml`` in the release run. make
       finds release 1.1's stages up to date in the same checkout.
   * - E3
     - The record check holds the main figures within 2% of
       ``runs/signoff.csv``, and the counter's new excepted endpoints move
       them, so a first clean run would fail it.
     - blocks the release
     - A recorded sign-off of the ECO on the kept release 1.1 build lands
       first, and the clean run follows.
     - The recorded run and the clean run, each a row of the run index.
   * - E4
     - Nets that the repair creates have no routed or extracted wires when
       the margin step reads them, as in run 78's first ECO round, which left
       27 pins over the slew limit.
     - costs margin
     - After its repair the ECO stage routes and extracts again, runs the
       margin step, and then routes, extracts and checks again until a round
       changes nothing.
     - The ECO stage's last round report.
   * - E5
     - A mutant that holds an upper COLLIDED bit at 0 cannot be caught in
       the bench's time and has no equivalence proof.
     - minor
     - Such bits are recorded survivors within the sign-off's bars, as bit 29
       of SYMBOLS is. Dense collisions at a disabled port move the low bits.
     - The ECO configuration's ``mutants`` check and the survivors record.
   * - C1
     - The first patch changed only the RTL. On the copy, the 1.1 bench failed
       the ``ahb`` run on the ID, and with that fixed it failed on the wait
       states of 0x04C, which it still took for an unmapped address. No run
       read COLLIDED or wrote CLEAR bit 11.
     - blocks a requirement
     - The patch carries the bench, the model and the vectors. Every run
       reads COLLIDED at its end, and the new cases go into the ``ahb``,
       ``enable``, ``reset_core`` and ``reset_handshake`` runs.
     - The ECO configuration's ``bench``. The twelve runs fail on release
       1.1's RTL.
   * - C2
     - The specification said that a counter read once STATUS shows the core
       reset clear returns the reset values. With collisions from edge m + 4
       on, the first such read returned 20. "Collisions at edges up to m + 3"
       also read as covering edges before the reset.
     - minor
     - The specification gives the edges n + 2 to m + 3 as never counted and
       the read after the reset as holding counts of events from m + 4 on.
     - Bench run ``reset_core``, with collisions in the reset and at m - 1 to
       m + 4.
   * - C3
     - A write to 0x04C in core reset is a zero-wait OKAY, while one row of
       the AHB table reads as ERROR for every core register access.
     - minor
     - The specification says that writes to a read-only register are a
       zero-wait OKAY whether or not the core is in reset.
     - Bench run ``ahb`` writes COLLIDED and checks the OKAY and its value.
   * - C4
     - Lane 0's unit has the new output too. Held at 0 and left open, it
       gives a tie cell in the synthesized netlist that drives nothing.
     - minor
     - The ECO copies only cones of changed endpoints, so the tie cell is not
       added to the layout.
     - The ECO's change summary. The ECO configuration's ``equiv``.
   * - C5
     - Written like the other counters, with the reset over the enable,
       COLLIDED got no clock gate, because synthesis maps that form to a
       flip-flop type that its clock gating does not take. Its 32 flops
       would have clocked on free ``clk`` leaves.
     - minor
     - The reset and the clear sit under the count enable. Synthesis then
       gives the register unit 12 gates instead of 11, one of them
       COLLIDED's.
     - The synthesis statistics of the patched copy. The ECO configuration's
       ``equiv``.
   * - C6
     - The units document listed the ports of ``tcd_bmu`` and
       ``tcd_ahb_regs`` without the collision pulse.
     - minor
     - The units document gives the new port and its timing.
     - Not covered by a test.

Several cases cannot be placed to an exact edge from the ports, because
CLEAR and every read cross the four-phase handshake and the port enables
cross a synchronizer. For each of them the bench checks a bound instead.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - case
     - why it cannot be placed
     - check that stands in
   * - the edge at which CLEAR acts
     - the clear is made when the core answers the request
     - Bench run ``enable`` clears COLLIDED among dense collisions and checks
       the next read against the counts before and after the access.
   * - the edge at which a read samples COLLIDED
     - the held data is taken at the core's answer
     - Bench run ``enable`` reads while it counts and checks the bound.
   * - COLLIDED counting in the same cycle as DROPPED
     - both are seen only through reads
     - The reviewer's simulation at every edge found no collision pulse
       without lane 1's drop. Bench run ``enable`` checks both counts after
       a dense run.
   * - a collision within 3 ``clk`` edges of a PORT_ENABLE change
     - lane 0's symbol may be accepted or dropped
     - The reviewer's simulation of 40 collisions across an enable change
       counted all of them. No bench run covers it.
   * - a wrap of COLLIDED at 2^32
     - it takes 2^32 collisions
     - None. The upper bits are mutant survivors.
   * - collisions with ``test_mode`` high
     - scan test only
     - None.

Scan shift and capture of the new flip-flops are not a case of the
specification. The ECO stitches them into chains of their own clock, and the
scan shift simulation of every chain on the 1.2 netlist covers the shift.

Faults of release 1.1
=====================

Two faults of release 1.1 were reported from its ports after release (rows F1,
F2 and F4). The scheduler stress, written for their mend, showed a third
(row F3). The mends and the changed specification were then worked case by
case by a reviewer who wrote neither (rows V1 to V5). That reviewer drove
``tcd_ahb_regs`` alone in a scratch bench with core resets of 1 to 12 edges
at every ``clk`` phase and ``hclk`` from 300 MHz down to 5 MHz (12,288 cases,
no response that disagreed with its effect), ran the scheduler stress with
its own settings, and modelled the dispatch rules apart from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - All eight ports at full rate with window 0 of each ready together, then
       a disable seen 1 to 5 edges after symbol 64. The disable closes two
       more windows of a port whose window 0 still waits, both ready entries
       are taken, and symbol 64 leaves with the bank's stale bits.
     - blocks a requirement
     - The scheduler keeps four ready windows a port and asserts in
       simulation that no close finds them full.
     - Bench run ``enable`` (eight rounds, window 0 closed by its 56th symbol
       or by its deadline). Scheduler stress, scenario 1.
   * - F2
     - Port 0 disabled, re-enabled in the next transfer and cut by ``hresetn``
       27 to 42 cycles later, while window 0's backward pass holds the port.
       The reset closes a third window, which is lost. Repeated fabric resets
       with re-enables in between add a window each.
     - blocks a requirement
     - Four ready windows, and after a fabric reset no port is enabled for
       256 cycles, which software can keep whenever the reset comes.
     - Bench run ``reset_fabric`` (eight rounds and 9,000 cycles of random
       disables and fabric resets). Scheduler stress, scenarios 2 and 4.
   * - F3
     - Every port disabled every 256 cycles, as release 1.1's specification
       allowed, with an immediate re-enable. Each port closes two windows in
       256 cycles, which loads two engines fully. Windows waited up to 674
       cycles for dispatch against 567, and queues overflowed.
     - blocks a requirement
     - At least 512 cycles between two disables of one port.
     - Scheduler stress, scenarios 3 and 6, and its case at 256 cycles, which
       must fail.
   * - F4
     - A CLEAR whose request rises while the core is in a reset of 1 to 3
       edges is answered just after the reset and clears, but CORE_RESET
       reaches ``hclk`` while it is pending and it gets ERROR.
     - blocks a requirement
     - The core returns with its acknowledge whether it answered in reset,
       and a requested CLEAR gets ERROR exactly then. Counter reads keep
       their responses.
     - Bench run ``reset_handshake`` (32 trials of CLEAR against core resets
       of 1 to 12 edges).
   * - V1
     - The interface described revision 1.2 with the mends and the new
       enable rules, but the only 1.2 layout, the ECO of commit 553d970,
       starts from release 1.1's RTL and lacks them.
     - blocks a requirement
     - The interface says that 1.2 is not yet made, and the plan that a
       layout of that ECO is not to be released.
     - The documents.
   * - V2
     - After the change, the meet table still gave ERROR for every core
       access in reset, although a CLEAR taken out of reset gets OKAY, and
       no row gave a CLEAR with CORE_RESET set at the end of its data phase.
     - document only
     - The meet row is limited to counter reads and refers a CLEAR to the
       AHB-Lite table, which has a row for that case.
     - Bench run ``reset_handshake``. The reviewer's scratch bench.
   * - V3
     - The latency section said that at most eight windows are ready
       together, but one disable can close two windows of every port.
     - document only
     - The section gives the measured wait under the enable rules against
       the reserve.
     - Scheduler stress (run 84).
   * - V4
     - The plan said that disables 512 cycles apart close at most three
       windows of a port in that time, which holds only on average, and a
       disable, a re-enable and two fabric resets close five windows in
       about 340 cycles.
     - document only
     - The plan states the average, and the case of four waiting windows:
       a full window that waits, two closed by a disable and one by a fabric
       reset after a re-enable.
     - Scheduler stress, scenario 7, which reaches four waiting windows at
       two engines when another port of the engine was disabled shortly
       before, and fails with three entries in a scratch copy of the
       scheduler.
   * - V5
     - The interface said that counters after a CLEAR with ERROR hold the
       counts from edge m + 4 on, which is false for an ERROR of a
       non-word access.
     - document only
     - It says so of an ERROR that a core reset caused.
     - The documents.
