=============================================
Runs 83 and 84: release 1.1.1, the two mends
=============================================

Release 1.1 had two faults that its ports show. A falling enable closes up
to two windows of a port, and a window that its 56th symbol or its deadline
closed can still wait for dispatch, but the scheduler kept only two ready
entries a port and dropped a third closed window without a trace. Its
symbols then left at a + 704 with the bank's stale bits. And a CLEAR whose
request rose during a core reset of a few edges was answered by the core
just after the reset, and cleared, while the fabric side, which sees
CORE_RESET two or three ``hclk`` edges late, gave it ERROR.

The mends are in commit eaae3b9. The scheduler keeps four ready entries a
port and asserts in simulation that a close never finds them full. The core
records in ``refused`` whether it answered a request in reset, and a
requested CLEAR gets ERROR exactly then. Run 84 then showed that the
specification's own rule, disables of one port 256 cycles apart, loads two
engines fully, so the rule became 512 cycles, with a new rule of 256 cycles
after a fabric reset before a port is enabled (commit 51da887).

Run 83 is a new layout of the whole block from the mended RTL with release
1.1's flow, and its sign-off.

Bench
=====

The new cases went into the existing runs, since the sign-off allows twelve.
Each was run on release 1.1's RTL first:

======================  ==========================================  ===============================================
run                     case                                        release 1.1's RTL
======================  ==========================================  ===============================================
``enable``              eight rounds of all ports at full rate,     wrong decisions for symbol 64 of ports 4 and 7,
                        window 0 ready together, disable seen 1 to  LATE 19
                        5 edges after symbol 64
``reset_fabric``        port 0 disabled, re-enabled and cut by      wrong decisions in window 3 of every round, and
                        ``hresetn`` 27 to 39 cycles later; 9,000    from edge 11,582 on in the random part
                        cycles of random disables and resets
``reset_handshake``     32 trials of CLEAR 0x7FF against core       15 counter mismatches after CLEARs that got
                        resets of 1 to 12 edges                     ERROR
======================  ==========================================  ===============================================

On the mended RTL all twelve runs pass. The generator and the bench now
also refuse vectors and bus traffic that break either enable rule, and
every run enables its ports 256 cycles after the power-on fabric reset. The
function sign-off of commit 51da887 passed with 100% of lines and branches
covered and 29 of 30 mutants and 19 of 20 control mutants caught, with the
two survivors of release 1.1 (SYMBOLS bit 29 and the merge gate term).

Run 84: the scheduler stress
============================

``make scheduler-stress`` drives ``tcd_scheduler`` alone through the worst
traffic that the rules allow, with the branch-metric path modelled cycle for
cycle and checked against ``tcd_bmu``. A window must be dispatched within
567 cycles of its first arrival, which the latency budget leaves. At commit
c12e260 it ran 27 cases in 118 s:

==============================================  =========  ========================  ==============
case                                            engines    worst wait to dispatch    waiting, most
==============================================  =========  ========================  ==============
disables every 256 cycles (must fail)           2          674 cycles, 825 windows   4, full
                                                           lost
disables every 512 cycles, aligned or random    2          479 cycles                3
disables and fabric resets at the limits        2          480 cycles                3
random mix                                      2          486 cycles                3
four waiting windows, directed (scenario 7)     2          482 cycles                4 in 1,166 of
                                                                                     13,056 variants
every case                                      3 and 4    475 and 421 cycles        3
==============================================  =========  ========================  ==============

A trial version of the harness, not kept, also ran disables 257 to 320
cycles apart: windows were lost up to 260 cycles and none from 262. The
directed case reaches four waiting windows only when another port of the
same engine was disabled shortly before. In a scratch copy of the scheduler
with three entries it reported 1,215 full queues.

Run 83: layout
==============

``make flow-gds flow-handoff NUM_CORES=11`` ran from commit 1624788 on an
empty build folder. Synthesis gave 51,602 cells. The placement repaired
setup at SS to +10.5 ps, the tree to -2.4 ps, and the global route, with no
overflow, to -25.8 ps, with 31 of 31 trunk nets keeping their rule. The
detailed route took 2,054 s and left no violation.

The ECO's three rounds did not reach the margin. The third round began at
-30.8 ps on ``bmu0/subset_relative[4][4]``, whose input path from
``bmu0/y_excess[2][2]`` runs through an ``OA211x2`` with five loads at
166 ps of slew. Sizing alone changed nothing there, and the register had
already taken one later-clock buffer in each round while its output paths
kept 471 ps of slack::

    eco: clock of bmu0/subset_relative\[4\]\[4\]$_DFF_P_ later, least setup of its paths -30.8 to -4.4 ps
    eco: 11 of 11 registers clocked later, setup -4.4 ps
    tree: routed, slow, setup -3.1 ps (total -3.1), hold 24.2 ps (total 0.0), 0 hold misses

A fourth round of the same repair, a stage of its own (``eco_last``, commit
d41aa5c) on the rounds' database, gave three registers one more buffer each
and routed 18 nets in 864 s. The rounds were not run again. The stage times
of run 83 were 61 s of synthesis, 124 s of placement, 255 s of tree, 605 s
of global route, 2,054 s of detailed route, 3,832 s of the three rounds and
288 s of their extractions and report, 1,081 s of the last round and
745 s of the mend.

=====  ===================  ==================  ===========================================
round  setup at SS, routed  hold, SS and FF     repairs
=====  ===================  ==================  ===========================================
1      -168.4 ps            +8.9 ps, +5.7 ps    634 tie cells, 16 margin buffers, 23 later
                                                clocks, 57 hold buffers (829 cells)
2      -57.3 ps             +24.2 ps, +7.6 ps   15 later clocks, 8 hold buffers (28 cells)
3      -30.8 ps             +24.2 ps, +10.2 ps  11 later clocks, 3 hold buffers (16 cells)
4      -3.1 ps              +24.2 ps, +10.1 ps  3 later clocks
after  +16.8 ps             +24.2 ps, +10.1 ps
=====  ===================  ==================  ===========================================

Mend stage
==========

The first sign-off of this layout, ``make signoff RECORD=--record`` at commit
d41aa5c, ended SIGNOFF FAIL with 26 checks passed, on two causes::

    fail slew/func/TT: 69.763 ps (at most 60), xbar_read/port_forward[1][32]$_DFFE_PP_/CLK; 4 of 9574 pins over
    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (146.99, 34.19) in racer_tcd; stock blocks have none

The four slow pins hung on ``xbar_read/_7697__split_3``, a group of the read
crossbar's gate split that held 12 loads at x = 175 um and 4 at x = 113 um,
a span of 79.9 um against the tree's rule of 30 um. On the extracted wires
they read 85.6 ps at SS, and the next slowest gate read 64.0 ps at SS and
57.3 ps at TT. The marker lay between the V1 vias of the CLK and GCLK pins of
``engine_array[1].engine_unit/merge/clock_gate.standard_cell.gate_split_6``.

A stage after the last round, ``mend`` (``flow/mend.tcl``), gives a group
over the span whose pins read more than 66 ps at SS a copy of its gate for
its loads beyond the widest gap, and routes again the nets at each marker
that the configuration lists. A first version of it took every group over
the span, 20 of them from 30.1 to 89.3 um, and was stopped before routing,
because it would have moved loads of gates that met the limit. With the slew
bound it copied one gate and moved 4 of 16 loads. Routing the marker's two
nets again, and then mirroring the gate, put the vias at the same place (the
second time at 146.98, 34.19), and the sign-off's DRC check alone failed on
both. A V1 keep-out of 0.1 um around the marker, held while the nets are
routed, moved them, and the check passed. The mend routed 7 nets with no
violation and left setup and hold at their values.

Sign-off
========

``make signoff RECORD=--record`` at commit 5d7fcc1, on run 83's build with
only the mend, final, stream and hand-off stages run again, ended::

    SIGNOFF PASS racer_tcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and make ended with status 0, so the four-state check, the floorplan check
(56.6% of synthesized cells and macros, including the repair buffers, and
60.8% placed), the SLVT count (0 of 121,982 cells) and the scan shift of all
16 chains (633 or 634 flops, and 73 on ``hclk``) passed in the same run.

Against release 1.1
===================

=======================================  ==============  ==============
figure                                   1.1 (run 78)    1.1.1 (run 83)
=======================================  ==============  ==============
setup at SS                              +21.7 ps        +16.8 ps
hold, worst corner and mode              +10.1 ps        +5.1 ps, shift at TT
clock slew at TT (limit 60 ps)           58.9 ps         57.2 ps
port skew at SS (limit 55.6 ps)          32.2 ps         21.4 ps
total power at the workload              90.2 mW         91.2 mW
cells that drive clock nets              9.09 mW         8.96 mW
static IR drop, worst rail               1.35%           0.83%
cell area, placed                        8,527 um2       8,763 um2
synthesized cells, sign-off count        50,248          51,584
=======================================  ==============  ==============

Hold in the shift mode at TT, +5.1 ps, is the least figure. In func it is
+10.1 ps at FF, as in release 1.1.

What failed or was not checked
==============================

- Setup at SS closed at +16.8 ps and hold at +5.1 ps (shift, TT), below
  the 20 ps and 10 ps margins that release 1.1 met, because the
  branch-metric path above is longer in this placement and the later-clock
  step has only one buffer a round.
- The first version of the mend stage, which took every group over the
  span, was stopped before its route; it was not judged.
- ``signoff run --release`` ran on the same build after the recorded run and
  ended SIGNOFF PASS with 29 checks passed, the record among them. A clean
  ``make signoff`` from a fresh checkout of the release commit was not run.
- The mended RTL starts at 53.05% of release 1.1's core, against the plan's
  52%, because the locked die area keeps the outline (``utilization`` in
  ``signoff/pending``).
- The stress checks the scheduler alone, with the dispatch-to-decision time
  taken from the latency budget, not from the engines.
- No directed bench case reaches four waiting windows in the whole block;
  the stress's scenario 7 does so in the scheduler alone.
- The ECO of revision 1.2 no longer applies to this RTL and is not part of
  the build.
