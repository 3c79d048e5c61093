===============================================================
Runs 39 to 42: route stage, shared clock tree, detailed routing
===============================================================

These runs took the committed flow past global routing for the first time
since the tree and the grid were rebuilt. All use the frozen RTL (commit
9fc6a83) and the placement of run 38 (commit da12f28), both corners loaded,
and 12 to 14 threads. Run 39 routed run 38's tree with the route stage of
commit 66e73f3. Run 40 built the tree again with the gates clustered among
the registers (the commands of commit 63f16e0) and routed it with the same
route stage. Run 41 is run 40's detailed route, ECO and sign-off, and run 42
the same layout written without the extraction that dropped its patches.

Route stage
===========

Run 37 had ended in the incremental global route after the repair, which
ran on one thread for over 50 minutes. The router repeats its iterations
against overflow up to fifty times by default, and the call gave no bound.
Both incremental routes, after the route stage's repair and after the ECO's,
now take five iterations at most (``REPAIR_ROUTE_ITERATIONS``) and allow
the overflow that is left, which the log reports.

The global route is also written to its own database before the repair, for
the congestion picture. An attempt to split the repair into a stage of its
own, reading that database, stopped twice in the first setup pass::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (221, 185) usage=65535 limit=3300

The usage of 65535 reads as an edge usage taken below zero, as if the
routes read back from the database had not been counted on the edges before
a net was ripped up. That was inferred from the message, not traced in the
router. Routing the nets again in the new session did
not help, so the repair stays in the session of the global route.

With the grid of run 32, whose stacks leave more of M3, M5 and M7 to the
signals, the global route of run 39 needed 1 min 17 s and left no
overflowed edge. The whole route stage took 14 minutes. The congestion
picture of run 40 is ``runs/r40_congestion.png``. The fullest vertical edges
lie in the branch metric units' region on the west side, and the fullest horizontal edges over the
macros, where M2 to M4 are blocked.

Shared clock tree
=================

The hold buffers of the tree stage were classified on run 38's tree
database, before its repair, in func at FF. Of the 2,501 endpoints below the
10 ps hold margin, 2,007 had no reconvergence credit. The tree builder had
treated the 269 clock gates as sinks of their own and given the 2,696 free
registers a tree of their own behind eight delay buffers at the port, so a
path from a gated register to a free register or a macro shared no clock
cell below the port. The 5% derates then took about 32 ps at FF and 60 ps at
SS from each such path. Macro write inputs fed from gated registers (922
endpoints) and D pins between gated and free registers (531) were the
largest classes. Only 33 source nets fed more than one hold chain, so a
repair at the branch point would have saved 34 buffers.

With ``-no_insertion_delay`` the builder clusters the gates among the
registers, and both share the tree down to the leaves. Two other trials on
the same database were dropped. A scan order that keeps each column within
the free or the gated tree cut the func hold buffers to 2,017, but
lengthened the chains from 24.9 to 32.3 mm. Moving every gate higher in the
tree spread the latencies over 73.7 ps and needed 1,888 hold buffers.

Results
=======

=============================================  ====================  ====================
figure                                         run 39, tree of 38    run 40, shared tree
=============================================  ====================  ====================
``clk`` latency at SS after the tree           576.9 to 644.5 ps     493.5 to 546.4 ps
padding buffers of ``clk``                     256                   1,103
hold buffers of the tree stage, func / shift   2,602 / 177           1,070 / 89
setup at SS after the tree stage's repair      -5.5 ps               -17.0 ps
``clk`` latency at SS, global route            590.8 to 670.2 ps     500.9 to 585.1 ps
setup at SS, global route                      -100.1 ps             -84.9 ps
hold at SS / FF, global route                  +8.3 / -8.2 ps        +0.2 / -12.2 ps
hold buffers of the repair at global route     204                   0
setup at SS after that repair                  -30.2 ps, TNS -0.53   -10.6 ps, TNS -0.08
hold at SS / FF after that repair              +19.5 / +10.0 ps      +13.0 / +9.1 ps
overflowed edges                               0                     0
global route wire                              743,787 um            740,706 um
=============================================  ====================  ====================

The setup lost after the tree stage's repair of run 40 comes from the worst
path, ``scheduler/engine_held[0]`` to ``scheduler/ready_count[7][9]``, whose
ends sit in the two halves of the tree. The padding put three buffers under
the root on one side and one on the other, so the two ends now share only
the root buffer, and the path's credit fell from 40.5 to 9.2 ps. The repair
at global route made it up.

Detailed routing
================

Run 39's detailed route (14 threads, no bound below 64 iterations) fell from
32,791 violations after the first iteration to 1,200 after the fourth and
95 after the twelfth. From there about fifty M6 spacing violations stayed in
every iteration, and the count moved between 48 and 132 until iteration 33,
when the run was stopped by hand after 2 h 20 min::

    Viol/Layer          M3     M6
    Metal Spacing        1     48

The later iterations ran on one or two threads at about 5 minutes each, so
the bound of 64 would have taken another two hours without reaching zero.

Run 41 routed run 40 with the same router settings but a bound of 20
iterations, given on make's command line, so that the layout and a sign-off
run could follow in the same session. It took 1 h 26 min on 14 threads and
left 71 violations, after 32,945 in the first iteration, 1,513 in the fourth
and 100 in the twelfth. No antenna violation was found, so no antenna round
ran. The report puts them in two places::

    46 Metal Spacing, 41 of them on M6 at x 60.76 to 61.22 um (18) and 152.39 to 153.06 um (23)
    25 Short, 25 of them on M3 between a signal and VDD or VSS, 18 x 34 nm each

The M6 markers lie on the two stores' columns of macro stacks, whose M6
pads are 454 by 54 nm. M6 wider than 32 nm needs 72 nm of spacing in the
technology LEF, against 32 nm for a minimum wire. The router keeps every
wire that crosses the column at the wide spacing from the pad except a few,
and in each of its iterations the same ones come back, about one per stripe
of the two stores (1.5 um apart). The banks' stacks, under fewer M6 wires,
show none. The M3 shorts are single vias onto a rail stack's M3 pad, spread
over the core. Neither was fixed in this session. An M6 blockage around each
pad of the stores' stacks, wider than the pad by the wide spacing, is the
next step, to be judged at the detailed route.

The ECO stage ran with ``ECO_ROUNDS=0``, because its own detailed route
would have spent another hour on the same markers. On the extracted routes
the worst setup slack at SS is -90.6 ps (TNS -3.02 ns), against -10.6 ps at
global route. The worst path runs inside ``bmu0``, where the global route's
vertical edges were the fullest of the core::

    7   19.6  259.1  147.6 1102.4 ^ bmu0/_1758_/Y (NAND2x1_ASAP7_75t_L)
    6   21.3  235.6  155.8 1518.0 ^ bmu0/_2041_/Y (NAND2x1p5_ASAP7_75t_R)
                            -90.6   slack (VIOLATED)

Its small cells drive routed loads of 20 to 21 fF at slews of 236 to 259 ps,
which the repair at global route did not see, and it launches from a gated
branch with two padding buffers and captures on one with one, 89 ps
earlier. These are the misses that the ECO round is there to repair. Hold is
-1.0 ps at SS and -11.5 ps at FF on 20 endpoints, and the ``clk`` registers
span 483.1 to 576.6 ps at SS.

Sign-off of run 41
==================

``signoff run`` on run 41's layout ended SIGNOFF FAIL with 21 checks
passed. The rows of ``signoff/pending`` were written again from its report.

=================================  ==========================  ==========================
item                               run 24                      run 41
=================================  ==========================  ==========================
setup at SS, func                  -0.369 ns, 447 endpoints    -0.091 ns, 147 endpoints
worst hold                         -0.070 ns at SS             -0.008 ns at FF, shift only
slew pins over 0.32 ns at SS       2,701                       736
capacitance pins over the limit    3                           0
port skew at SS                    0.118 ns                    0.041 ns
clock slew at TT                   73.1 ps                     40.0 ps
static IR drop, VDD and VSS        9.4% and 10.4%              1.10% and 1.22%
LVS shorts                         403                         3
shapes missing from the GDS        3                           0
DRC rules failing, 53 windows      28                          5
routing rule items failing         47                          20
=================================  ==========================  ==========================

The IR drop of run 41 is the sign-off's own, at the 155 and 128 feed points
that ``make flow-sources`` writes from the grid. It is within 0.1 points of
the flow's estimate before routing (1.10% and 1.15%, run 32).

The routing check counts markers that the router's own last iteration did
not report, most of them minimum area on M2 to M6 (19,428 on M2), and notes
that no wire of the database has a patch. The ECO stage had extracted the
routes and then written the database, and extraction drops the router's
patch wires. The stage now extracts in a session of its own and writes the
database before extracting again for its report (run 42, below).

Run 42: patch wires kept
========================

Run 42 passed run 41's detailed route through the ECO stage of commit
23b8631, which extracts in a session of its own, again with
``ECO_ROUNDS=0``, and then through the final stage and the stream. The
stream dropped 3 wire stubs instead of 13, since the others were patches.
``signoff run --only routing,drc,lvs`` on that layout gave:

=================================  ==========================  ==========================
item                               run 41                      run 42
=================================  ==========================  ==========================
DRC rules failing, 53 windows      5 (V1.M2.EN.2 11,840)       0
routing rule items failing         20 (minimum area 27,315)    4
routing shorts                     23                          23
LVS shorts                         3                           3
=================================  ==========================  ==========================

The four routing items left are the M6 spacings at the stores' stacks (40),
the shorts and spacings onto the M3 pads of rail stacks (24 and 6) and one
M6 short at engine 1's store, all of them among the router's 71 markers. The
deck's markers, the minimum area and the corner spacing markers all came
from the dropped patches. The ``drc:rule/*`` row was removed from
``signoff/pending``. The other checks were not run on run 42's layout.

What was not run or not met
===========================

- Run 41 is not the committed flow as it stands. Its detailed route was
  bounded at 20 iterations and its ECO stage ran no round, so that it would
  reach a sign-off within the session. Its tree stage ran the commands of
  commit 63f16e0 with the comment of the earlier commit.
- The ECO round on the extracted routes has not run on this flow. Its
  incremental route was tried once on run 24's detailed route, where it
  ended without GRT-0228 after 15 minutes on one thread.
- The scan shift simulation and the hand-off views were not run on run 41's
  layout.
- The M6 markers at the stores and the M3 shorts onto rail stacks remain.
- The ``clk`` registers spread over 94 ps at SS once routed, against the
  60 ps aimed at. Port skew passes, because the port registers lie within
  41 ps of the mean. The latency table by unit and by clock-gate branch of
  run 41, ``runs/r41_routed_latency.txt``, has the latest leaves behind the
  top level's gates ``_4577_`` and ``_4581_`` and their clones, 564 to
  577 ps, about 45 ps after the mean, and the earliest in ``bmu0``,
  ``bmu1`` and the banks at 483 to 487 ps.
