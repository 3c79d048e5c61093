=====================================
ECO rounds on the changed nets only
=====================================

Run 46 left setup at SS at -0.112 ns after its ECO round, 33 ps worse than
the extracted routes before the round, because the round routed the whole
design again from the guides. Its worst path ran through a load-splitting
``HB1xp67`` that the setup repair had inserted. Hold in shift missed by
7.1 ps at FF on the synchronizers' first stages, and 339 pins at SS were
over the slew limit. The runs below take these one at a time.

Run 47: hold buffers kept out of every setup repair
=====================================================

The platform bars every cell with ``xp`` in its name, and the tree and
route stages free ``HB1xp67`` to ``HB4xp67`` for their hold repair. Both
stages freed them before their setup repair too. Run 47 freed them only for
the hold repair, from the tree stage's repair on, with the stages before it
equal to run 46's:

==========================================  ==========  ==========
setup at SS                                 run 46      run 47
==========================================  ==========  ==========
tree stage, legal                           -17.0 ps    -12.8 ps
global route, before its repair             -94.8 ps    -83.3 ps
global route, repaired                      -6.2 ps     -29.5 ps
hold buffers of the global route's repair   238         215
==========================================  ==========  ==========

The repair at global route did much worse without the hold buffers to split
loads with, so run 47 was stopped at the detailed route and the change was
taken back in the tree and route stages. The ECO stage keeps it, because no
repair follows the ECO's to undo a poor split.

Run 48: rounds that route only their changed nets
=================================================

In run 46, routing only the changed nets stopped with DRT-1231 on the scan
enable pin of ``bank_array[2].bank_unit/decision_written``, a register that
the round had not touched. Destroying that cell's nets and running
``detailed_route`` again in the same session did not serve. The router kept
the wires of the stopped attempt, and its second attempt ended every
iteration from the sixth to the sixty-fourth at 2,006 violations, 1,158 of
them shorts. That was the count at which the first attempt had stopped.

Commit 1037ff2 therefore ends the session with status 3 after it names the
cell in ``held_cells1.txt``, and ``flow/eco.sh`` runs the round again from its
input database. The repair is repeatable on a pinned thread count, so the
second attempt made the same changes and routed the held cell's five nets
with the changed ones. The same commit also makes these changes:

- setup is repaired to a margin of 20 ps,
- the hold buffers are freed for the hold repair only,
- the crossings' func hold exceptions are taken off before the hold repair,
  which then covers the shift-mode hold checks of the synchronizers,
- up to three rounds run, each on its own extraction of the last.

Run 48 is ``make flow-gds NUM_CORES=12`` with the ECO of 1037ff2 on run 46's
equal stages. Its global route gave run 46's figures again, -6.2 ps after
repair with 238 hold buffers. Its detailed route reached 0 violations in
24 min 17 s. The ECO rounds gave::

    tree: routed, slow, setup -79.0 ps (total -1512.8), hold -22.6 ps (total -22.6), 1 hold misses
    eco: round 1, setup below margin 1, hold miss 1, 756 slew and capacitance misses
    eco: 328 cells added, 768 nets to route again, 0 more at cells that stopped the router
    [ERROR DRT-1231] Pin bank_array\[2\].bank_unit/decision_written$_SDFF_PP0_/SE does not have access point
    eco: 328 cells added, 768 nets to route again, 5 more at cells that stopped the router
    tree: routed, slow, setup -13.7 ps (total -130.3), hold 12.1 ps (total 0.0), 0 hold misses
    eco: 12 cells added, 66 nets to route again, 0 more at cells that stopped the router
    tree: after eco, slow, setup -7.9 ps (total -17.9), hold 12.9 ps (total 0.0), 0 hold misses

==============================  ==============  ==============  ==============
figure at SS                    before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, worst                    -79.0 ps        -13.7 ps        -7.9 ps
setup, total                    -1.513 ns       -0.130 ns       -0.018 ns
hold, worst at SS and FF        -22.6 ps        +5.9 ps         +10.0 ps
cells added                     n/a             328             12
route of the changed nets       n/a             6 min, 0 DRC    6 min, 0 DRC
stage time                      n/a             1,013 s         708 s
==============================  ==============  ==============  ==============

The round's repair estimated +20.3 ps for round 2, against -7.9 ps once the
66 nets were routed and extracted. The repair has no parasitics for the nets
that it makes (EST-0027), so it takes them without wire, and the legalizer
moved the resized cells by up to 9.8 um. A third round was added for that
reason. Run 48 was not signed off whole. ``signoff run --only
slack,electrical`` on its layout gave::

    fail setup/func/SS: -0.007947 ns (at least 0), scheduler/engine_held[0]$_DFF_P_/QN to scheduler/dispatch_count[1]$_DFF_P_/D; 7 of 21217 endpoints miss, by 0.0234 ns in all
    fail pending/hold/*: nothing fails under the pending row racer_tcd:slack:hold/*: remove the row
    fail slew/func/SS: 264 pins over; worst engine_array[1].engine_unit/backward_unit[1].acs/_2006_/A2 1.079 ns (at most 0.32)

Hold is met in both modes at every corner, the least at +10.0 ps, so the
repair of the crossings' shift-mode hold holds at sign-off. ``signoff run
--only lvs`` on the same layout passed ``gds/wires``, so the M2 wire that
run 46's stream missed depends on the layout. It has not been traced.

The incremental global route after the repair reports an M2 overflow of
65,525 on one edge in runs 46 to 48, while the global route before it had
none. That figure is the 16-bit edge usage wrapping below zero, as with
GRT-0228 in earlier runs, and the detailed route met every rule.

Slew on the tie nets
====================

The ECO stage counted 271 slew misses after run 48's rounds, though its own
``repair_design`` found only 5 nets to repair. Nearly all are the 167 loads
of one ``TIELOx1`` in each engine, at 1.08 ns of slew::

    engine_array[1].engine_unit/backward_unit[1].acs/_2015_/B  320.00 1078.83 -758.83 (VIOLATED)
    Net engine_array[1].engine_unit/_2583_
     Total capacitance: 135.879-171.367
     Number of loads: 167
    driver engine_array\[1\].engine_unit/_4843_ TIELOx1_ASAP7_75t_R

Synthesis maps the constants of each module to one tie cell
(``hilomap -singleton``), and the repairs leave a constant net alone. The
stitched netlist has 21 tie cells with 655 loads, the largest two at 167
each.

Run 49 was ``make signoff RECORD=--record NUM_CORES=12`` from a clean
checkout of commit 4f6443c, which gave every load its own tie cell with
``repair_tie_fanout`` at the start of the resize stage (335 ``TIELOx1`` and
320 ``TIEHIx1``). The resize stage then met setup with 19.2 ps to spare, but
the route stage stopped in its setup repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (159, 132) usage=65534 limit=3400

This is the edge usage below zero of ``runs/r09_routed_flow.rst`` again, now
in the session of the global route. Commit 0517318 moves the same step into
the first ECO round, ahead of the repair. The round takes the cells as routed
before the step, so the 634 new tie cells are legalized with the repair's
cells and their nets are routed with the changed ones.

Run 50: tie cells in the ECO round
==================================

Run 50 is ``make flow-gds NUM_CORES=12`` with the ECO of commit 0517318,
from run 48's detailed route. The first round split 20 shared tie cells
into 634 more, and its slew and capacitance misses fell from 491 before the
round to 18 after it. Setup at SS after each routed round:

==============================  ==============  ==============  ==============
figure at SS                    before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, worst                    -79.0 ps        -16.8 ps        -10.2 ps
setup, total                    -1.513 ns       -0.132 ns       -0.050 ns
hold, worst at SS and FF        -22.6 ps        +5.6 ps         +10.0 ps
nets routed again               n/a             1,423           724
==============================  ==============  ==============  ==============

Round 3 resized two cells, both to LVT, and swapped pins on nine, yet it
set out to route 659 nets again. ``repair_tie_fanout`` replaces every tie
cell, even one with a single load, so each later round gave the 655 ties new
names. The legalizer then took them for new cells and moved them by up to
10.8 um, and their nets were routed again. Run 50 was stopped in round 3.

Commit 6091a5f splits tie cells only while one of them is shared. It also
keeps a cell whose master changed only between RVT and LVT locked with its
routes, because the two flavors have the same metal in the kit's LEF and
differ only in their threshold layers. A net is routed again when its pins
changed, by a pin swap or a buffer, or when one of its cells moved or
changed size.

Run 51: the whole level from a clean checkout
=============================================

Run 51 is ``make signoff RECORD=--record NUM_CORES=12`` from a clean checkout
of commit 0517318. Every stage up to the ECO gave run 48's figures again, and
the ECO rounds gave run 50's, -16.8 ps after round 1 and -10.2 ps after
round 2. Round 3 routed 659 nets again for two cells swapped to LVT and
ended at -12.1 ps of setup at SS (TNS -0.089 ns) and +10.0 ps of hold at
FF. The hand-off's SPEF step then stopped on 124 nets without wires, the
same tie nets as in run 52 below, so the sign-off did not run. The stages
took 29 min 5 s in the detailed route and 56 min 35 s in the three ECO
rounds on 12 threads, partly while run 52 ran beside it.

Run 52: threshold swaps kept in place
=====================================

Run 52 is ``make flow-gds NUM_CORES=12`` with the ECO of commit 6091a5f, again
from run 48's detailed route. Keeping the swapped cells' routes took the
first round to -9.9 ps, where run 50 had -16.8 ps, and the later rounds
routed 55 and 10 nets again:

==============================  ==============  ==============  ==============
figure at SS                    after round 1   after round 2   after round 3
==============================  ==============  ==============  ==============
setup, worst                    -9.9 ps         -10.3 ps        -10.7 ps
setup, total                    -0.093 ns       -0.049 ns       -0.105 ns
hold, worst at SS and FF        +6.1 ps         +10.0 ps        +10.0 ps
nets routed again               1,407           55              10
==============================  ==============  ==============  ==============

The SPEF step of the hand-off then stopped, because 124 signal nets had no
wires::

    Error: handoff.tcl, 278 124 signal nets have no routing (first net4094 net4261 net3935), so no SPEF is written

Each is the net of a new tie cell and its one load. The first round split the
ties before ``global_route -start_incremental``, so the incremental global
route did not take their nets as changed and gave them no guides, and the
detailed route left 124 of the 634 without wires. The later rounds, which in
runs 50 and 51 replaced and moved every tie again, did not route them
either. Commit f9ab9cb splits the ties after the incremental route starts.

The worst path after round 2 of run 52 is the one that every round named
first, from ``scheduler/engine_held[0]`` to ``scheduler/dispatch_count[1]``.
Each round's repair reached about +20 ps on it with nets that it takes
without wire (EST-0027), and each route gave back about 30 ps. Its capture
clock arrives 92 ps before its launch clock, 572.3 ps against 480.0 ps at
SS, within the 94 ps spread of the ``clk`` registers that the tree leaves.

Run 53 is ``make flow-eco NUM_CORES=12`` with the ECO of commit f9ab9cb,
from run 48's detailed route. Its first round needed three attempts, the
second stopping with DRT-1231 on the scan enable pin of
``engine_array[1].engine_unit/store_read_active[1]``. The round's database
has no signal net without wires, and its setup at SS was -11.8 ps once
extracted. Run 53 had not finished its rounds when this record was written,
so it has no row in the index.

What failed or was not run
==========================

- No run of this record reached a whole sign-off. Runs 51 and 52 stopped at
  the hand-off's SPEF step on the 124 unrouted tie nets. The fix of commit
  f9ab9cb has been seen only in run 53's first round.
- Setup at SS stays about 10 ps short after three rounds. The repair's
  estimate of its own new nets, and the 92 ps of clock skew against the
  worst path, were read from the reports but not fixed.
- The slew of the split tie nets is known only from the ECO stage's own
  count, 6 pins after run 52's rounds, and not from a sign-off.
- The DRC deck and the hand-off interface comparison were not run on any
  layout of this record.
- The in-session retry of the router, run 48's first form of the ECO, and
  the tie split in the resize stage, run 49, were dropped for the causes
  given above.
