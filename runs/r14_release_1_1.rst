=================================================
Runs 74 to 78: a tree within the clock slew limit
=================================================

Run 71, the trial sign-off of the 1.1 flow, failed on the trunk's rule, on
clock slew at TT, on scan enable slew after the ECO and on margins of a few
ps. These runs change the three parts of the flow behind those failures and
then build release 1.1 from a clean checkout (run 78).

Trunk rule
==========

The kit's deck forbids an M4 to M7 wire whose width is an even multiple of
the layer's least width (M4.W.3, M5.W.3, M6.W.3, M7.W.3), and M4 and M5 must
not bend (M4.AUX.3, M5.AUX.3). A rule of double width can therefore not be
routed legally on any layer that the clock uses, and in run 71 it carried
all 33 DRC markers and all 141 routing markers. Three times the width is
legal in width, but the deck also wants each via as wide as the M4 or M5
wire that it lands on (V4.M5.AUX.2 and the like), so every branch would
join the trunk through a step in width. That rule was not tried. The trunk rule is now double spacing at the
layers' own width, on the same layers M4 to M7 (commit 1eccb3a). The issue's
aim of a double width is not met, and the reason is the kit's.

Runs 74 to 77: the clock slew of the tree
=========================================

These runs build trees on one placement, the resize stage of main at
commit 58ac630, and read the slew of every clock pin at SS on the tree
stage's estimated wires (M5 resistance), by a script that is not kept.
Run 71's routed tree read 106.8 ps at TT in the sign-off where its tree
stage, rebuilt here, reads 107.6 ps at SS, so the estimate at SS is taken
as a bound for the routed figure at TT. The limit is 60 ps.

===  ==============================================================  ======  ====================
run  tree                                                            pads    pins over 60 ps, worst
===  ==============================================================  ======  ====================
74   run 71's settings: gates split to 32 loads by k-means,          403     1,671, 107.6 ps
     leaves of 8, free groups of 24
74   gates split to 16 loads                                         649     145, 108.6 ps
74   gates split to 12 loads                                         750     188, 108.0 ps
75   16 loads, groups filled to an even share nearest first,         542     163, 132.6 ps
     leaves of 4
75   as above, free groups of 16                                     456     144, 109.3 ps
76   16 loads, groups cut in halves along the longer side, leaves    411     33, 88.7 ps
     of 4, free groups of 16
76   as above, free groups of 24                                     432     79, 88.7 ps
76   as above, leaves of 8, free groups of 16                        687     70, 102.3 ps
77   16 loads or 30 um of spread, halves, leaves of 4 with           559     0, 59.1 ps
     ``BUFx12`` above the gates, free groups of 16
77   as above, 20 um of spread                                       536     n/a, 67.6 ps
===  ==============================================================  ======  ====================

The slow pins had three causes, which the reading of each slow net showed:

- The k-means groups of the gate split are not bounded. Asked for 32 loads,
  the groups of run 74's first tree held up to 57, and the registers of
  such gates were most of the clock slew misses. Filling the groups to an even share, nearest pairs
  first, bounded them but left the last groups scattered (132.6 ps on a
  free group of 24). Cutting the loads in halves along the longer side of
  their box, in proportion to the groups on each side, gives groups of even
  size that stay compact (commit 1eccb3a).
- A clock gate's clock pin takes 5.5 fF, twelve registers' worth, and the
  builder's ``BUFx8`` leaves drove up to eight gates at 108 ps. Leaves of
  four sinks, and a ``BUFx12`` for every leaf buffer that drives a gate,
  bring these nets to 55 to 58 ps.
- Some gates, mostly of the read crossbar, have loads spread over 90 um even
  in groups of 16. A gate is now split also by the half perimeter of its
  loads' box, at most 30 um. At 20 um the cut fell between the two ends of
  one crossbar gate and left a group of 10 over 87 um at 67.6 ps, so 30 um
  is kept.

The tree of the last setting, which is the flow's default now, has these
figures at the tree stage, beside run 70's on the same RTL:

===================================================  =====================  =====================
figure                                               run 70                 run 77
===================================================  =====================  =====================
clock gates, after the split                         347 (run 74)           547
``clk`` padding buffers                              403                    559
``clk`` latency at SS after the repair               379.5 to 453.2 ps      360.9 to 417.1 ps
                                                     (mean 416.5)           (mean 381.7)
hold buffers of the tree stage, ``func``             548                    575
clock pins over 60 ps at SS, estimated wires         1,671 (run 74)         0 (worst 59.1 ps)
===================================================  =====================  =====================

The tree stage's repair stopped on the first of these trees with ODB-0370,
because it had to buffer the enable of a split gate that was dont_touch.
The clock gates are now open to every repair after the tree, as they were
already at global route and in the ECO.

ECO rounds
==========

``repair_design`` in the ECO rounds times the routed nets by its own
estimates (EST-0027), so it did not see the long scan enable nets of far
gate clones, which run 71 left at 337 ps against 320 ps. Each round now
reads every pin within 10% of its slew or capacitance limit from
``report_check_types`` on the extracted parasitics, at both corners and with
the test ports' case analysis lifted (commit 1f31c10). The loads of such a
pin's net move behind a ``BUFx4`` halfway between the driver and them, at
most eight to a buffer. Where the driver itself is within the margin, the
far half of its loads moves. Clock nets are left alone, and the ports and
clock pins that the step leaves are counted in the log. A round also runs
now when only such pins are left. An unparsed line of the report stops the
round, and the first version of the step stopped so on a line that ended in
``(MET)``. On the resize stage's estimated wires the step found 178 pins
within the margin and none after it.

The last round's closing report, whose SPEF read crashed OpenSTA after the
route in runs 71 and 73, now runs after the round in a session of its own,
after an extraction in another. It prints the round's figures and the count
of pins within the margin, and writes nothing.

Run 78: ``make signoff`` of commit 1f31c10
==========================================

Run 78 is a plain ``make signoff`` from a clean clone of commit 1f31c10, at
the flow's 12 threads, without a stop. Its stages up to the tree's repair
equal run 77's to the last figure, although run 77 ran at 6 threads. The
stages took 11,242 s in all, of which the detailed route took 3,134 s and
left no violation, and the three ECO rounds 5,269 s.

The global route had no overflow on any layer, and 27 of 27 trunk nets kept
their rule. Setup at SS after the route stage's repair was -29.1 ps, on
``scheduler/engine_held[0]`` to ``engine_held[1]`` as in every run since
run 46. The ECO rounds took it from there:

=====  =====================  ===========================  =====================================
round  setup at SS, routed    hold, routed, SS and FF      repairs
=====  =====================  ===========================  =====================================
1      -140.2 ps              +26.4 ps, +7.4 ps            655 tie cells, 55 buffers of
                                                           ``repair_design``, 11 buffers at pins
                                                           within the margin, 2 later clocks,
                                                           45 hold buffers
2      -2.0 ps                +8.6 ps, -3.2 ps             1 buffer at pins within the margin,
                                                           5 hold buffers
3      +21.7 ps               +26.8 ps, +10.1 ps           2 cells
after  +21.7 ps               +26.8 ps, +10.1 ps           none, 0 pins within the margin
=====  =====================  ===========================  =====================================

The first round started 140 ps short because the engines' shared tie cells
drove 167 pins each, as in run 48, and 320 pins were over a slew or
capacitance limit. The second round's start still had 27 pins over the slew
limit, 23 of them scan enable pins of the merge and forward units' gate
clones at up to 381 ps, on a 46-load net behind a ``BUFx12f`` that the
first round's ``repair_design`` had inserted. The second round's margin step
buffered one net only, and the third round read no pin over a limit, so the
second round's ``repair_design`` most likely rebuffered that net first; its
new nets carry no extracted wire in that session, which the margin step
cannot see. The log does not name the nets that ``repair_design`` changed.
The third round read one pin within the margin, and the closing report
read none. The step's order is worth changing, so
that the buffers of extracted readings come before ``repair_design``.

Run 78's sign-off
=================

The sign-off of run 78 ended SIGNOFF FAIL with 26 checks passed. Every
timing, clock, electrical, routing, power and IR check passed, with the
figures that release 1.1 aims at:

=============================================  ===================  ===================
figure                                         run 58 (1.0)         run 78
=============================================  ===================  ===================
power at the workload, sign-off                156.52 mW            90.20 mW
register files, with the 36 mW adder           125.88 mW            62.11 mW
cells that drive clock nets                    11.15 mW, 2,850      9.09 mW, 1,508
registers                                      8.60 mW              8.55 mW
hold buffers                                   0.06 mW, 1,105       0.04 mW, 535
other cells                                    10.82 mW             10.41 mW
setup at SS                                    +21.2 ps             +21.7 ps
hold, least of every corner and mode           +10.0 ps             +10.1 ps (FF)
port skew at SS                                51.1 ps              32.2 ps
clock slew at TT (limit 60 ps)                 52.4 ps              58.9 ps
least slew margin at SS (limit 320 ps)         0.1 ps               32.4 ps
worst capacitance (limit 23.04 fF)             n/a                  20.2 fF at FF
static IR drop                                 1.35%                0.89%
router markers, DRC rules failing              0, 0                 0, 0
=============================================  ===================  ===================

The power by class is from ``make power-classes`` on the sign-off's
workload report. Its hold buffer row counts the cells named by the hold
repair (``hold`` and a number) that are left in the final layout, which is
fewer than the 760 that the repairs' logs report inserted. The difference
was not traced. Each bank's clocks ran in 0.324 to 0.331 of the
cycles for reads and 0.138 or 0.139 for writes, and each store's in 0.555
and 0.553. ``make netlist-bench`` on run 78's final database gave 704
cycles of latency, spread 0, 1000.6 decisions/us and 95 cycles of least
slack, the RTL bench's figures.

Three checks failed:

- ``drc`` and ``lvs`` share the item ``gds/wires``, which failed on one
  shape::

      fail gds/wires: 1 wires, vias or pins of the database are missing from
          the GDS: on M2 at 204.631 64.179 um

  The DEF there holds a wire of two points and nothing else,
  ``NEW M2 ( 204630 64179 ) ( 204633 * 0 )``, whose end has no extension.
  The stream step's filter takes such an end point off, because after a
  longer segment it lies inside that segment's extension
  (``runs/gds_shapes.rst``). Here no segment comes before it, so the wire
  was left as a single point, which KLayout does not draw. Run 78's DEF has
  three such wires and no stub of the older kind. Commit 66cb57d keeps a
  wire that consists of its start point and the stub, and on run 78's DEF
  the filter then drops nothing and KLayout joins no path.
- ``record`` compared the figures with release 1.0's ``runs/signoff.csv``:
  power 90.197 against 156.52 mW, cell area 8,526.8 against 8,878.1 um2,
  and 854 excepted endpoints against 832. The exceptions are the same 13,
  and the 22 more endpoints that they cover were not traced.

Run 78's layout was then streamed again with the filter of 66cb57d in its
own build folder; make ran no other stage, because no other input had
changed. The sign-off runs on that layout:

======================================================  ========================================
run                                                     result
======================================================  ========================================
``signoff run --record``, at 66cb57d                    SIGNOFF PASS, 28 passed, ``gds/wires``
                                                        passed in ``drc`` and ``lvs``
``signoff run --release``, at 69d3a99                   SIGNOFF PASS, 29 passed
``make signoff``, at 69d3a99, no options                SIGNOFF PASS, 29 passed, with the
                                                        four-state check and the project's
                                                        checks on the routed design
======================================================  ========================================

Commit 69d3a99 records the figures of the first, and it is release 1.1.
The plain ``make signoff`` found every flow stage up to date. The second and
third ran side by side at 6 and 8 sign-off cores.

On run 78's hand-off views, ``make handoff-interface`` found 0 of 806
figures at SS and 0 of 806 at FF that differ between the timing model and
the netlist with SPEF by more than 3 ps, and ``make handoff-edge-case``
failed the moved pin as it must. The worst paths of each mode and corner
are in ``runs/r78_paths.txt``.

What failed or was not run
==========================

- Run 78 is a clean run of commit 1f31c10, not of the release commit. The
  release commit differs in the stream step's stub filter and in records,
  and only the layout stream and the sign-off were run again on run 78's
  build after the filter changed. A ``make signoff`` of the release commit
  from a clean checkout was not run.
- The clock cells' power is 18% below release 1.0's, not the 40% aimed at
  (``clock-power`` in ``signoff/pending``). The tree that meets the clock
  slew limit has 547 clock gates against run 71's 347, and 559 padding
  buffers.
- Clock slew at TT passes with 1.1 ps to spare. The tree stage reads clock
  slew only by the script that is not kept, and the estimate at SS that
  bounds the routed figure rests on one pair of runs (71 and 74).
- The padding and hold buffer targets are missed (``tree-padding`` and
  ``hold-buffers``), now in four and five attempts.
- The trunk keeps double spacing, not double width (``trunk-width``). A
  width of three times the least was not tried.
- The ECO's margin step does not see nets that ``repair_design`` changed in
  the same round. In run 78, 27 pins were over the slew limit after the
  first round, and the third round found none.
- The study trees of runs 74 to 77 ran at 4 to 6 threads on one placement,
  and only their tree stages were read, except run 77, which went through
  global route.
- Clock nets are still not routed ahead of signal nets.
