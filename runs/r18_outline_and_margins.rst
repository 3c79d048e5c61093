========================================================
Run 85: release 1.1.1 at 52%, with release 1.1's margins
========================================================

Run 83 laid out the mended RTL of release 1.1.1 in release 1.1's outline,
which had been fixed at the frozen RTL's core by the die area goal of the
locked limits. The mended RTL synthesizes to about 1,300 more cells, so it
started at 53.05% of that core against the required 52%, and the floorplan
check passed only by a pending row. The locked limits now allow a die of
24,750 um2, and the floorplan script again sizes the core from the
synthesized cells and macros (commit f1d5a04). The core is 209.196 by
104.76 um at 52.0%, and the die 217.836 by 113.4 um (24,703 um2). The wider
grid has 32 M9 straps of VDD and 33 of VSS, so the sign-off's feed points
were written again, 160 and 132 of them (commit d841bb1).

Run 83 also closed with less margin than release 1.1. Its least hold,
+5.1 ps in shift at TT, was ``scan_en`` into the SE pins of four fabric
registers. The ECO held ``scan_en`` at 0, as the function mode does, so
those paths had been repaired only by the tree's shift session, before
routing. Its setup of +16.8 ps came from ``bmu0/subset_relative[4][4]``,
which took one later-clock buffer in each of four rounds, and the last
round's estimate of +20.0 ps read +16.8 ps on its routes. Commit 5b23397
changes the ECO in three ways. It frees ``scan_en`` after its setup repair,
so that the hold repair takes the shift paths into SE and SI. It repairs
hold to 12 ps and setup to 25 ps, above the release's 10 ps and 20 ps,
because the sign-off also times TT and the routes read less than the
estimate. And a register may take up to three later-clock buffers in one
round.

Trials of the ECO round
=======================

The new round was tried on run 83's second-round database and SPEF, with
three threads, each trial stopped after the hold repair:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - chains of up to three buffers, ``scan_en`` freed after the later
       clocks for the hold repair
     - later clocks for 17 registers, then the session crashed (double
       free) at the change of case analysis, before the hold repair
   * - chains of up to three buffers, ``scan_en`` held through the hold
       repair and set again after it
     - 71 hold buffers, then the session crashed (double free) when the
       case analysis was set again
   * - no later clocks, ``scan_en`` freed and held again
     - 69 hold buffers, hold with ``scan_en`` free +15.6 ps at SS and
       +12.0 ps at FF, no crash
   * - one buffer a register, ``scan_en`` freed after the later clocks
     - segmentation fault in ``Search::deleteTags`` when ``scan_en`` was
       freed
   * - ``scan_en`` freed before the later clocks
     - the later-clock step found no endpoint, because the shift paths from
       ``scan_en``, 2.2 ns long, led the list at 1.111 ns
   * - endpoints listed with ``scan_en`` held, then freed for the rest of
       the round (commit 5b23397)
     - ``bmu0/subset_relative[4][4]`` took three buffers (-30.8 to
       +49.3 ps), 17 registers in all, 73 hold buffers, hold with
       ``scan_en`` free +15.6 ps and +12.0 ps

A change of case analysis after the later-clock step's edits crashed
OpenSTA in each trial that made one, so the round frees ``scan_en`` once,
before that step, and never holds it again. One trial also checked the scan data and scan enable hold
of each later-clocked register; it stopped ``[4][4]`` at one buffer, and the
check was taken out again, because those paths have setup to spare and the
hold repair buffers them.

Run 85: layout
==============

The stages from the floorplan to the detailed route ran with the floorplan
of commit f1d5a04, and the rounds with the ECO of commit 5b23397, in run
83's build folder at 12 threads. Synthesis and the scan swap were found up
to date, and every stage from the floorplan on ran again. The placement repaired
setup at SS to +20.9 ps, the tree to +5.7 ps and the global route, with no
overflow, to -33.3 ps. The detailed route took 2,026 s and left no
violation.

The three rounds closed setup and hold by sizing and hold buffers alone.
Each round's setup repair reached the margin in its own estimate, so the
later-clock step found no register to move, and the chains of commit
5b23397 were not used in this run:

=====  ===================  ==================  ===========================================
round  setup at SS, routed  hold, SS and FF     repairs
=====  ===================  ==================  ===========================================
1      -105.6 ps            +24.0 ps, +0.2 ps   634 tie cells, 64 slew buffers, 16 margin
                                                buffers, 143 cells sized, 172 hold buffers
2      -25.9 ps             +25.7 ps, +11.0 ps  4 slew buffers, 2 margin buffers, 17 cells
                                                sized, 1 hold buffer
3      +16.3 ps             +25.5 ps, +12.0 ps  3 margin buffers, 2 cells sized, 1 hold
                                                buffer
after  +26.5 ps             +25.6 ps, +12.0 ps
=====  ===================  ==================  ===========================================

The last round passed the database on unchanged. The mend stage after it
then copied two gates of the read crossbar, as in run 83::

    mend: xbar_read/_7698__split_3 spans 78.9 um with 72.6 ps of clock slew at SS, 4 of 16 loads moved to xbar_read/_7698__split_3_far
    mend: xbar_read/_7700__split_3 spans 88.1 um with 101.2 ps of clock slew at SS, 4 of 16 loads moved to xbar_read/_7700__split_3_far

and its report on the extracted routes read hold at FF of +7.8 ps, because
nothing repaired hold after the mend. Commit a2ce511 moves the mend ahead
of the last round, which then extracts the mended database and repairs it
like any round. The mend ran again on the rounds' database and copied the
same two gates (829 s). The last round started at hold +20.3 ps at SS and
+7.8 ps at FF, added two hold buffers and one slew buffer and routed 6 nets
(818 s), and ended at setup +26.5 ps, hold +25.6 ps at SS and +12.0 ps at
FF.

The stage times were 145 s of placement, 348 s of tree and repair, 469 s of
global route, 2,026 s of detailed route, 3,179 s of the three rounds, 829 s
of the mend and 818 s of the last round.

Sign-off
========

The first sign-off, ``make signoff RECORD=--record`` at commit a2ce511,
ended::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (82.08, 34.19) in racer_tcd; stock blocks have none
    SIGNOFF FAIL racer_tcd (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, with setup +26.5 ps at SS and hold +11.8 ps at
FF. The marker lies between the V1 vias of the CLK and GCLK pins of
``engine_array[0].engine_unit/merge/clock_gate.standard_cell.gate_split_17``,
an ``ICGx8DC``, as run 83's lay between those of another merge unit gate.
Commit a551d8e lists it in ``MEND_MARKERS``, so the mend routes those two
nets again with V1 kept out around the marker, and the last round repairs
what that changes.

The third mend, at commit a551d8e, found the marker's two pins and routed
12 nets with no violation (653 s). The last round started at hold +7.8 ps at
FF again, added two hold buffers and one slew buffer, and ended at the same
figures as before. ``make signoff RECORD=--record`` on that build then
ended::

    PASS  drc          3 of 3 items passed, 459 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS racer_tcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and make reported no failed target, so the four-state check, the floorplan
check (52.0% at the floorplan, 59.4% placed and routed), the SLVT count (0
of 125,070 cells) and the scan shift of all 16 chains passed in the same
run. The least hold, +11.8 ps at FF in both modes, is ``sym0_sample[3]``
into ``bmu0/sample_word[3]``, and the least setup, +26.5 ps at SS, is
``scheduler/lane_port[0][0]`` into ``scheduler/ready_count[1][3]``
(``runs/r85_paths.txt``).

``signoff run --release`` on the same build, at commit cbafcdf, which holds
these records, ended::

    SIGNOFF PASS racer_tcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 83
==============

=======================================  ==================  ==================
figure                                   run 83              run 85
=======================================  ==================  ==================
core                                     205.15 x 104.76 um  209.20 x 104.76 um
die area                                 24,243 um2          24,703 um2
starting utilization                     53.05%              52.0%
setup at SS                              +16.8 ps            +26.5 ps
hold, worst corner and mode              +5.1 ps, shift TT   +11.8 ps, FF
clock slew at TT (limit 60 ps)           57.2 ps             49.1 ps
port skew at SS (limit 55.6 ps)          21.4 ps             34.5 ps
total power at the workload              91.2 mW             89.7 mW
static IR drop, worst rail               0.83%               0.90%
cell area, placed                        8,763 um2           8,714 um2
=======================================  ==================  ==================

What failed or was not checked
==============================

- The later-clock chains were tried only on run 83's database; run 85 did
  not need them.
- The tree's split still leaves read crossbar gate groups over its own
  span of 30 um; the mend stage copies the slow ones after routing.
- The first mend of run 85's layout came after the last round and left hold
  at FF at +7.8 ps; that layout was not signed off. The log of the second
  mend, whose layout the first sign-off read, was overwritten at its start
  by a mend that another make process started on the same folder and that
  was stopped within seconds. Its two copies were read from its database
  afterwards (two ``ICGx8DC`` with four loads each). The third mend's log is
  whole.
- The estimate of the ECO's setup repair differed from the routes in the
  first two rounds: round 2's repair began at -87.4 ps where the routes read
  -25.9 ps. The cause was not found.
- Release 1.1.1 has not been rebuilt by ``make signoff`` from a fresh
  checkout of its commit. Its build ran in run 83's folder, and its stages
  from the mend on ran three times as the flow changed.
- The DRC check samples 53 of the die's 264 windows. The V1.S.2 spacing
  between the CLK and GCLK vias of an ``ICGx8DC`` was found at one gate in
  each of runs 83 and 85, and the other gates were not checked.
