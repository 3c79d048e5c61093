=========================================================
Runs 43 to 46: supply stack pads, ECO round, full passes
=========================================================

These runs follow run 41, whose detailed route left 71 violations at the
supply stacks (``runs/r09_routed_flow.rst``). All use the frozen RTL
(commit 9fc6a83). Run 43 tried one ECO round on run 41's detailed route.
Runs 44 to 46 are whole ``make signoff RECORD=--record`` passes from fresh
clones, each with a changed grid. Runs 43 and 44 were cut off when the
machine was shut down, and their databases were lost with it, so their
figures below come from the logs read while they ran.

Rail stacks on M3 and macro stacks on V5
========================================

Run 41 left 25 shorts and 6 spacings on M3 between signal vias and the M3
pads of the rail stacks. Each stack's M2 to M4 vias were four cuts wide,
which made an M3 pad 370 nm wide at every rail that a strap crosses. Below
M4 each rail stack now keeps only its two middle cuts (commit d469052),
which leaves a 142 nm pad::

    grid: VDD, 9418 vias below M4 narrowed to two cuts
    grid: VSS, 9270 vias below M4 narrowed to two cuts

The same commit gave the V5 cuts of the macro stacks a copy of pdngen's via
whose M6 pad is only as tall as the cut, as in the kit's VIA56, because the
54 nm tall pad made the stack's M6 wide under the 72 nm spacing of the M6
table.

Run 43: one ECO round on run 41
===============================

Run 43 ran the ECO stage of commit 23b8631 with ``ECO_ROUNDS=1``, a detailed
route bounded at 20 iterations and 4 threads on run 41's detailed route,
whose extracted timing was -90.6 ps of setup at SS (TNS -3.02 ns) and hold
-1.0 ps at SS and -11.5 ps at FF on 20 endpoints. The repair on the
extracted routes did this:

======================================  ===================================
step                                    result
======================================  ===================================
``repair_design``                       84 slew violations, 107 buffers in 84 nets, 7 cells resized
``repair_timing -setup``                144 endpoints, 3 load-splitting buffers, 39 cells resized (14 of them to a faster Vt), 12 pin swaps, 2 clones
``repair_timing -hold``                 152 endpoints, 128 hold buffers
``detailed_placement``                  277 cells moved, no DPL-0036
nets to route again                     550, for 240 added cells
======================================  ===================================

Many ``RSZ-0075`` messages (``makeBufferedNet failed``) came from the setup
repair. The ECO's detailed route took about 17 minutes for pin access, and
its violations fell from 4,116 to 415, 281, 79, 70, 70 and 56 over the
first iterations, one of which ran 36 minutes at 25 GB. The run had not
ended 2 h 40 min after it began, when the machine was shut down. Its timing
after the round was never reported.

Runs 44 and 45: the new stacks in a whole pass
==============================================

Run 44 started ``make signoff RECORD=--record NUM_CORES=8`` at commit
d469052 in a fresh clone, and run 45 the same at commit 1108353 (the same
flow) with ``NUM_CORES=12``. Every figure of the tree and the global route
that was read from both logs was the same at 8 and at 12 threads:

======================================  ===================================
stage                                   run 45
======================================  ===================================
tree, ``clk`` at SS                     493.5 to 546.4 ps, mean 519.3 ps
tree, padding buffers                   1,103 on ``clk``, 29 on ``hclk``
after the tree, before hold repair      setup -77.6 ps, 206 hold misses at SS and 390 at FF
hold buffers, func and shift            1,070 and 89
global route                            0 overflowed edges
repair at global route                  setup -12.1 ps (TNS -0.117 ns), hold +23.5 ps at SS and +10.0 ps at FF, 337 hold buffers
``clk`` at SS after the repair          501.0 to 587.6 ps, mean 539.6 ps
stage times, 12 threads                 synthesis to global route 20 min, route stage 6 min
======================================  ===================================

No M3 violation was left in either detailed route. Both stalled on M6
instead. Run 45 reached 109 violations after 8 iterations and 25 minutes,
and then stayed between 30 and 97 for another 55 iterations, all of them on
M6::

    [INFO DRT-0199]   Number of violations = 30.
    Viol/Layer          M6
    Metal Spacing       29
    Short                1

Its stubborn-tile iterations grew longer each time, from 3 minutes to 6, 8,
17, 18 and 37 minutes, because the router widens the tiles around the same
markers each time. Run 44 was at 41 violations after 1 h 50 min on 8
threads when the machine was shut down. Run 45 was stopped by hand in its
63rd iteration, 2 h 38 min into the detailed route, since the last
iteration could not reach zero. No marker report was written, because the
router writes it at the end.

The cause is the grid, not the signals. The grid of run 45 still had M6
pads 54 nm tall in every stack, read from its database:

======================================  ========  ===================
M6 shape                                count     size, nm
======================================  ========  ===================
fill pad of a macro stack               768       454 x 54
fill pad of a rail stack                9,223     396 x 54
V5 via of a rail stack                  9,223     46 x 54 pad
======================================  ========  ===================

pdngen fills each stack's M6 with a pad 54 nm tall, so the narrow V5 via of
commit d469052 had left the stack's M6 wide, and the rail stacks kept
pdngen's V5 via with its 54 nm pad. Such a pad blocks the M6 tracks on
either side of it at the 72 nm spacing, at every rail that a strap crosses.
The markers of run 41, on the stores' columns of macro stacks, are of the
same kind.

Run 46: M6 pads at the minimum width
====================================

Commit 3a88e2d cuts every M6 fill pad of the grid and the rail stacks' V5
vias to the height of the V6 cuts, 32 nm, which is the M6 minimum width. The
V6 cuts of pdngen's vias have no M6 enclosure across the strap either, and
the kit's VIA56 is drawn the same way::

    grid: VDD, 4709 V5 vias and 5085 M6 pads cut to the M6 minimum width
    grid: VSS, 4635 V5 vias and 5027 M6 pads cut to the M6 minimum width

Run 46 is ``make signoff RECORD=--record NUM_CORES=12`` at commit 3a88e2d,
from the floorplan of run 45 (equal inputs). Its stages up to the route
stage gave the same figures as run 45.
The global route left no overflowed edge, and its repair ended at -6.2 ps
of setup at SS (TNS -0.036 ns) with 238 hold buffers, against -12.1 ps and
337 in run 45. The congestion picture of the global route before the repair
is ``runs/r46_congestion.png``, written by ``flow/congestion_map.py`` from
run 46's ``racer_tcd.groute.odb``. Its fullest horizontal GCells lie over
the register files, whose M4 stripes take those tracks, and its fullest
vertical GCells in the branch metric units' region on the west edge, as in
run 40.

.. image:: r46_congestion.png

The detailed route reached zero violations in its eleventh iteration, after
18 min 41 s on 12 threads, with no bound below the flow's 64 iterations:

=========  ==========  ==========  ==========
iteration  run 45      run 46      kind
=========  ==========  ==========  ==========
0          31,680      28,564      optimization
3          1,145       682         optimization
5          321         57          optimization
8          91          27          guides
9          71          1           stubborn tiles
10         56          0           guides
63         30          n/a         stubborn tiles
=========  ==========  ==========  ==========

The antenna check after it found no net and no pin violation, so no antenna
round ran.

ECO round of run 46
===================

On the extracted routes, before the round, setup at SS was -79.0 ps (TNS
-1.51 ns) and hold -22.6 ps at SS and -12.6 ps at FF (23 endpoints in all),
with the ``clk`` registers at 480.4 to 574.2 ps at SS. The round's repair
found 87 slew violations (109 buffers in 87 nets), 101 setup endpoints (4
load-splitting buffers, 29 cells resized, 15 of them to a faster Vt, 3 pin
swaps and 2 clones) and 215 hold endpoints at the flow's margin (201 hold
buffers), and left 671 nets to route again for 316 added cells.

Routing only those nets in place stopped in the first iteration, 1 min
29 s in, on a pin of a register that the round had not touched::

    [ERROR DRT-1231] Pin bank_array\[2\].bank_unit/decision_written$_SDFF_PP0_/SE does not have access point

The ECO stage now destroys every signal wire after the incremental global
route and routes the whole design again from the guides (commit 1d9ef22),
which costs one more detailed route of about 20 minutes. Run 46 resumed from
the ECO stage in the same clone with that commit. The stages before it were
reused, since their inputs had not changed.

After the round the ECO stage's own timing was -112.5 ps of setup at SS
(TNS -8.77 ns) and hold +7.1 ps at SS and +2.5 ps at FF, with the ``clk``
registers at 482.4 to 578.0 ps. The ECO's detailed route reached zero
violations in its ninth iteration, and the stage took 1,421 s. Routing the
whole design again from the guides cost 33 ps of setup against the
extracted routes before the round, far more than the 7 ps that such a
reroute is known to cost elsewhere. The worst path of ``runs/r46_paths.txt``
launches at 543.3 ps and captures at 453.5 ps, through a load-splitting
``HB1xp67`` at 299 ps of slew.

Sign-off of run 46
==================

``signoff run`` on run 46's layout ended SIGNOFF FAIL with 22 checks
passed. The ``make signoff`` ran 43 minutes until the ECO stage failed, and
another hour once resumed, on 12 threads. The
own checks of the same run passed: the four-state check, the floorplan and
scan check (61.2% placed, 9,333 scan flops on 16 chains), the SLVT count (0
of 122,091 cells) and the scan shift through all 16 chains of the final
netlist.

=================================  ==========================  ==========================
item                               run 41                      run 46
=================================  ==========================  ==========================
setup at SS, func                  -0.091 ns, 147 endpoints    -0.112 ns, 215 endpoints
worst hold                         -0.008 ns at FF, shift      -0.007 ns at FF, shift, 4 endpoints
slew pins over 0.32 ns at SS       736                         339
port skew at SS                    0.041 ns                    0.041 ns
clock slew at TT                   40.0 ps                     52.4 ps
static IR drop, VDD and VSS        1.10% and 1.22%             1.10% and 1.34%
router violations                  71 after 20 iterations      0 after 11, 0 after the ECO
routing rule items, shorts         20, 23                      0, 0
LVS shorts, opens                  3, 0                        0, 0
DRC rules failing, 53 windows      5                           0
wires missing from the GDS         0                           1, on M2 at 108.871 105.885 um
=================================  ==========================  ==========================

The rows of ``signoff/pending`` for routing, LVS shorts and the record were
removed, because nothing fails under them, and rows for the missing M2 wire
were added under ``drc`` and ``lvs``. ``runs/signoff.csv`` is renewed from
this run. The routed picture ``runs/layout_routed.png`` is run 46's final
database, drawn by ``make flow-image-routed``.

What was not run or not met
===========================

- Setup at SS (-0.112 ns), hold in shift at FF (-7.1 ps, 4 endpoints) and
  339 slew pins are open after one ECO round. A second round, a setup
  margin in the round, and an incremental route instead of the full reroute
  were not tried.
- The run was resumed once after the ECO stage failed with DRT-1231, so it
  is not one uninterrupted ``make signoff``.
- The missing M2 wire in the stream was not traced.
- The hand-off views were written from run 46's database, but
  ``make handoff-interface`` was not run on them.
- Two makes started side by side in run 46's clone, for the picture and
  the path reports, raced on the platform stage's hash file and rebuilt the
  early stages. They were stopped, and the picture and the reports were
  then made with ``make -o`` from the final database and the SPEF.
