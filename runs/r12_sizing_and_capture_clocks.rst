=================================================
Runs 53 to 56: sizing-only repair, later captures
=================================================

Runs 48 to 52 left setup at SS 8 to 12 ps short after their ECO rounds
(``runs/r11_eco_rounds.rst``). Each round's repair reported about +20 ps,
and each routed round read about -10 ps again. These runs find why, and
close setup at SS with two changes to the ECO stage. All use the frozen RTL
(commit 9fc6a83) and the stages of run 48 up to the detailed route, which
runs 51 and 54 reproduced exactly on 12 threads.

Run 53: where the repair's gain went
====================================

Run 53 is ``make flow-eco NUM_CORES=12`` with the ECO of commit f9ab9cb, from
run 48's detailed route. Its first round ended at -11.8 ps once routed and
extracted, and its second at -9.3 ps, though the second round's repair had
reported +21.1 ps. The third round was stopped with the session.

The second round's repair was run again by hand on the same database and
SPEF, and its worst path was compared with the path after the round's route.
The repair had made 14 resizes, 10 pin swaps and one clone. On the worst path,
to ``scheduler/dispatch_count[1]``, the pin swap on ``scheduler/_8690_``
moved the path from pin B to pin C::

    before the round    135.2   23.5 1425.1 v scheduler/_8690_/B (OA211x2_ASAP7_75t_L)
    repair's estimate   118.8    0.0 1361.4 v scheduler/_8690_/C (OA211x2_ASAP7_75t_L)
    after the route     135.1   23.5 1420.6 v scheduler/_8690_/C (OA211x2_ASAP7_75t_L)

The extracted network of the net has a node at pin B but none at pin C, so
the timer took the new pin without wire, and the 23.5 ps of wire and its
slew came back with the route. A clone and a removed buffer join pins to
nets in the same way. A resize or a threshold swap keeps every pin on its
net, and the extracted network stays valid.

The same repair with pin swaps, clones and buffer removal left out reached
-4.0 ps, with 59 resizes, and the same with rebuffering left out as well
reached -4.1 ps. Both estimates are ones that the route can keep.

Run 54: sizing only
===================

Run 54 is ``make flow-eco NUM_CORES=12`` from run 48's detailed route, with
setup repair limited to resizes, threshold swaps and load splitting. Its
estimates now matched the routed results within 5 ps:

==============================  ==============  ==============
setup at SS                     repair's        routed and
                                estimate        extracted
==============================  ==============  ==============
round 1, from -79.0 ps          -11.1 ps        -6.2 ps
round 2                         -5.2 ps         -5.4 ps
==============================  ==============  ==============

The third round stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'scheduler/_7665_/Y' and net 'scheduler/_3673_' at grid (158175, 11685): found route to 1 pins, expected 2

Rebuffering builds its trees from the incremental global route, which had
not connected that net. Rebuffering had gained nothing in the second round,
so it is left out too.

Sizing stopped at -5.2 ps on the registers ``ready_start``, ``ready_count``
and ``ready_early`` of ports 6 and 7 in the scheduler. Their paths start at
``scheduler/engine_held[0]``, whose leaf is the latest of the tree (572.5 ps
at SS), and end on leaves near the earliest (451 ps), 70 ps before the mean
of 522 ps. The routes had spread the register arrivals from 53 ps after the
tree to 94 ps, and these paths carry the whole spread.

Run 55: a later clock for the registers left short
==================================================

Commit ef3411c gives each register that ends a path below the 20 ps
margin, after sizing, a buffer of its own in front of its clock pin. It is
the tree's padding buffer, ``BUFx12_ASAP7_75t_R``, about 25 ps at SS. The
buffer is kept only where it raises the least setup slack of the register's
paths, into its data pin and out of it, and leaves the hold slack of the data
pin at 10 ps or more at SS and FF. Otherwise it is taken out again. Hold
repair, which follows, repairs the scan inputs. The registers so moved lie
on the earliest leaves, so the buffers bring them towards the mean.

Run 55 is ``make flow-eco NUM_CORES=12`` from run 48's detailed route, with
the ECO of that commit but for the slew change given below::

    eco: round 1, setup below margin 1, hold miss 1, 756 slew and capacitance misses, 20 shared tie cells
    [INFO RSZ-0051] Resized 119 instances: 64 up, 0 up match, 0 down, 55 VT
    eco: 32 of 32 registers clocked later, setup 14.1 ps
    [INFO RSZ-0032] Inserted 223 hold buffers.
    eco: 998 cells added, 1501 nets to route again, 0 more at cells that stopped the router
    tree: routed, slow, setup 14.7 ps (total 0.0), hold 9.6 ps (total 0.0), 0 hold misses
    tree: routed, fast, setup 302.0 ps (total 0.0), hold 5.0 ps (total 0.0), 0 hold misses

==============================  ==============  ==============  ==============
figure at SS                    before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, worst                    -79.0 ps        +14.7 ps        +21.9 ps
setup, total                    -1.513 ns       0               0
hold, worst at SS and FF        -22.6 ps        +5.0 ps         +10.0 ps
resized cells                   n/a             119             5
registers clocked later         n/a             32              0
hold buffers                    n/a             223             9
nets routed again               n/a             1,501           39
stage time                      n/a             1,679 s         531 s
==============================  ==============  ==============  ==============

The first round again needed three attempts for DRT-1231, on the same two
scan enable pins as in run 53. The third round had no setup or hold to
repair, and left the database unchanged. The ``clk`` register arrivals at SS
stayed at 480.6 to 574.4 ps, because the 32 moved registers had been among
the earliest and remain inside that range.

The stage's own count after the rounds was 6 pins over the slew limit, all
scan enable pins of clock gates that the tree had split from a gate far
away, on up to 87 um of the first gate's scan enable net::

    xbar_read/_7698__split_1/SE           320.0  392.7  -72.7 (VIOLATED)
    bmu1/clock_gate.gate_split_7/SE       320.0  324.9   -4.9 (VIOLATED)

The rounds' ``repair_design`` did not see them, because ``scan_en`` is a
constant in func and the repair leaves constant nets alone. Run again on the
round's database with the case analysis of ``test_mode`` and ``scan_en``
lifted, it buffered the three nets. Commit ef3411c lifts it around
``repair_design`` in every round. That change was tried only in this way,
not through a routed round, before run 56.

Run 56: the whole level from a clean checkout
=============================================

Run 56 is ``make signoff RECORD=--record NUM_CORES=12`` from a clean checkout
of commit ef3411c, run without a stop. Every stage up to the detailed route
gave run 48's figures again, and the detailed route ended with 0 violations
in 21 min 12 s. The ECO rounds gave:

==============================  ==============  ==============  ==============
figure at SS                    before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, worst                    -79.0 ps        +15.0 ps        +22.0 ps
setup, total                    -1.513 ns       0               0
hold, worst at SS and FF        -22.6 ps        +5.3 ps         +10.0 ps
slew and capacitance misses     756             13              0
resized cells                   n/a             119             6
registers clocked later         n/a             32              0
hold buffers                    n/a             223             9
nets routed again               n/a             1,507           45
route attempts                  n/a             2               1
stage time                      n/a             1,246 s         513 s
==============================  ==============  ==============  ==============

The third round found nothing to repair and passed the database on
unchanged. Lifting the test ports' case analysis added 3 buffers in the
first round, and the first round's second attempt routed, where run 55's
needed a third. The ``clk`` register arrivals after the rounds were 480.7 to
574.5 ps at SS (mean 522.4 ps) and 254.8 to 320.2 ps at FF.

The hand-off views passed their check, the four-state check and the scan
shift of all 16 chains on the final netlist passed, the floorplan check gave
61.4% placed, and the SLVT count was 0 of 122,498 cells. The sign-off ended
SIGNOFF FAIL with 23 checks passed::

    fail setup/func/SS: -0.00074 ns (at least 0), sym1_valid to bmu1/clock_gate.gate_split_2/ENA; 1 of 21217 endpoints miss, by 0.00074 ns in all
    fail pending/slew/*: nothing fails under the pending row racer_tcd:electrical:slew/*: remove the row
    fail pending/gds/wires: nothing fails under the pending row racer_tcd:lvs:gds/wires: remove the row
    fail pending/gds/wires: nothing fails under the pending row racer_tcd:drc:gds/wires: remove the row

Slew, capacitance, hold, the clocks, DRC, LVS, routing and IR drop passed.
The three stale rows are removed. The least slew margin was on
``equalizer/_4536_/A2``, 0.3199 ns against 0.32 ns at SS, and the port skew
at SS was 51.1 ps against 55.6 ps, set by ``scheduler/ready_count[6][2]``,
one of the 32 registers that the rounds clocked later.

The setup miss is an input path to a clock gate's enable, timed against the
port budget. The SDC takes that budget from the register nearest the mean
clock arrival, and the ECO session read the SDC before the SPEF. It then
chose its reference without the routed wires, and the rounds timed the path
at +26.9 ps. Read after the SPEF on the same database, the path was -5.6 ps:

=====================================  ====================  ===================
ECO session                            SDC, then SPEF        SPEF, SDC, SPEF
=====================================  ====================  ===================
input external delay ends at           1028.6 ps             1061.0 ps
slack to gate_split_2/ENA at SS        +26.9 ps              -5.6 ps
worst setup at SS                      +22.0 ps              -5.6 ps
=====================================  ====================  ===================

Commit dfad745 reads the SPEF, then the SDC, then the SPEF again, because
output loads that an SDC sets after the SPEF are timed wrongly until it is
read again.

Run 57: the rounds on the extracted reference
=============================================

Run 57 is ``make signoff RECORD=--record NUM_CORES=12`` of commit dfad745 in
run 56's clone. The stages up to the detailed route had unchanged inputs and
were reused, and the ECO stage and everything after it ran again. With the
port budgets counted from the extracted clock, the first round started from
-79.0 ps again and routed in two attempts:

==============================  ==============  ==============  ==============
figure at SS                    before the ECO  after round 1   after round 2
==============================  ==============  ==============  ==============
setup, worst                    -79.0 ps        +14.9 ps        +22.0 ps
hold, worst at SS and FF        +0.2 ps         +6.0 ps         +10.0 ps
resized cells                   n/a             121             n/a
registers clocked later         n/a             32              0
hold buffers                    n/a             169             n/a
nets routed again               n/a             1,402           40
stage time                      n/a             1,552 s         n/a
==============================  ==============  ==============  ==============

The sign-off of run 57 failed only on the four pending rows under which
nothing failed any more, setup, slew and ``gds/wires`` under drc and lvs.
Every other check passed:

=====================================  =====================  ===================
figure                                 limit                  run 57
=====================================  =====================  ===================
setup at SS, func                      >= 0                   +0.021 ns
hold, both modes, every corner         >= 0                   +0.010 ns at FF
setup in shift at SS                   >= 0                   +4.80 ns
slew at SS, worst pin                  0.32 ns                0.3199 ns
port skew at SS                        0.0556 ns              0.051 ns
clock slew at TT                       60 ps                  52.4 ps
static IR drop, VSS and VDD            3%                     1.35% and 1.10%
router and DRC violations              0                      0
LVS shorts and opens                   0                      0
SLVT cells                             0                      0 of 122,467
=====================================  =====================  ===================

The four rows were removed, and ``signoff run --release`` was then run on run
57's build with the renewed ``signoff/pending``::

    SIGNOFF PASS racer_tcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff-interface`` on run 57's views found the models within 1.8 ps
of the netlist and SPEF on all 806 figures at each corner, so the row
``handoff-interface`` was removed too. ``make netlist-bench`` on run 57's
final database gave the bench's figures::

    PASS test=workload         62.0 s  slack_min_cycles 95 decisions_per_us 1000.6 latency_cycles 704 latency_spread_cycles 0

What failed or was not run
==========================

- Run 57 is not an uninterrupted run from a clean checkout. Run 56 was one,
  of commit ef3411c, and ended with the setup miss above. Run 57 reused run
  56's stages up to the detailed route by their unchanged inputs.
- The later-clock step does not keep a port register inside the port skew
  bound. ``scheduler/ready_count[6][2]`` is such a register, and it set the
  port skew at 51.1 ps against 55.6 ps. The sign-off's clock check judges
  it, but the step does not.
- Slew at SS passed with 0.1 ps to spare, because ``repair_design`` repairs
  to the limit itself.
- The sizing-only repair and the later clocks were judged on runs 54 and 55
  from one detailed route. Their effect on another placement was not tried.
- ``make handoff-edge-case`` was not run on run 57's views.
