===============================================
Runs 22 to 24: RTL changes and first full pass
===============================================

These runs took the design from a clean checkout through the clock tree,
routing and the layout stream into the whole sign-off. Each started in a
fresh clone with ``make signoff RECORD=--record``. Timing figures are those
that ``report_tree_figures`` in ``flow/tree.tcl`` prints, with both corners
loaded (SS as ``slow``, FF as ``fast``), in ``func``.

Dispatch choice (run 22)
========================

After the tree of run 20 the worst paths ran from the scheduler's copy of the
cycle counter and its reservation counters through the dispatch choice into
the enables of the window queues' clock gates (-274 ps). Commit ef6ece5
makes each port's ready flag and each engine's reservation flag a register,
loaded with the value that the queue and the reservation take at the same
edge, and asserts that both equal the decoded forms. The bench gave the same
figures. Run 22 (RTL ef6ece5) then left no scheduler path among the misses.

Read crossbar (run 23)
======================

The worst path of run 22 after repair decoded an engine's forward port
number into the select of its 256 crossbar bits, and then passed three hold
buffers that hold repair had put on the shared mux output for the short
paths from the bank stage::

    Startpoint: engine_array[0].engine_unit/forward_port[0][1]$_DFFE_PP_
    Endpoint: xbar_read/forward_entry[94]$_DFF_P_
      188.3  987.7 v engine_array[0].engine_unit/hold3066/Y (HB4xp67_ASAP7_75t_R)
      128.0 1680.9 v xbar_read/hold2861/Y (HB4xp67_ASAP7_75t_R)
      120.2 1822.5 ^ hold2862/Y (HB4xp67_ASAP7_75t_R)
     -172.5   slack (VIOLATED)

An engine's two passes read on opposite cycles, so at most one of its ports
holds a fresh forward entry. Commit 9fc6a83 registers that flag beside each
port's entry and selects by it, and an assertion holds each fresh entry to
its engine's token. This is the RTL that is frozen.

Global route (runs 22 and 23)
=============================

With the platform's derating of 0.25 on M2 to M7, the global router of runs
22 and 23 spent over 25 minutes in rounds of extra iterations after the tree
and had not ended. Global routes without pin access and without the trunk's
non-default rule, on the databases of run 23 unless noted, placed the
overflow in the crossbar and the engine regions, mostly on the vertical
layers M3 and M5:

========================================  ==========  ==========  ==============
database and setting                      derating    overflow    wire length
========================================  ==========  ==========  ==============
placement, density 0.62 (as committed)    0.25        134         634,729 um
placement, density 0.55, routability      0.25        197         699,908 um
after placement repair and stitching      0.25        264         761,001 um
after the tree and hold repair            0.25        9,798       929,330 um
after the tree of run 22                  0.10        571         902,508 um
after the tree of run 22                  0           37          863,824 um
========================================  ==========  ==========  ==============

Routability-driven placement at a lower density made it worse, so the
placement stays. The overflow comes with the tree stage, which adds 168 mm
of wire. Of the nets named in its overflowed edges, 31% were the nets of
repair and hold buffers, 6% clock nets, and the rest the crossbar's and the
engines' logic. The nets into scan inputs, restitched by clock leaf, grew by
44 mm of half-perimeter length. Commit d88a4c5 derates by 0.10.

Run 23 then reached global route with 536 overflowed edges and setup at
-277.1 ps (-17.9 ns in all), against -161.4 ps (-0.8 ns) after the tree on
placement parasitics. The incremental route after its repair took the
trunk's non-default rule off one net at a time, 24 nets in 40 minutes, and
was stopped. Commit 986fad6 leaves that repair out of this pass.

Detailed route (run 24)
=======================

On the global route of run 22 at 0.10, iteration 0 of the detailed router
took about 40 minutes on 8 threads and ended with 114,798 violations. Within
the session, the pass therefore bounds the router to that first iteration,
and leaves out the antenna rounds and the timing ECO after it, each of which
routes again (commit c7e5345). The pass also showed that the filler placer
needs LVT fillers next to LVT cells (DPL-0050), and that ``global_connect``
skips the tree's cells while they are marked dont_touch.

The first full pass (run 24)
============================

Run 24 is ``make signoff RECORD=--record`` in a fresh clone. It started at
commit 69ba9f9 on 7 threads, and was stopped twice at global route, each
time for a commit that changed only the global route's settings (d88a4c5
and 986fad6). The stages before it were then reused, since their inputs
were unchanged, and the rest ran on 14 threads. Its figures, as the ECO
stage's extraction and sign-off report them::

    tree: routed, slow, setup -368.8 ps (total -41507.5), hold -69.7 ps (total -3665.0), 196 hold misses
    tree: routed, fast, setup 229.2 ps (total 0.0), hold -31.8 ps (total -2808.6), 255 hold misses
    tree: routed, clk, slow, 9260 registers, latency 569.5 to 772.8 ps, mean 627.6 ps
    fail setup/func/SS: -0.3688 ns (at least 0), engine_array[1].engine_unit/fetch_port[0]$_DFF_P_/QN
      to engine_array[1].engine_unit/alpha_start[18]$_DFFE_PP_/D; 447 of 21092 endpoints miss, by 41.46 ns in all

The detailed router ran iterations 0 and 1 with ``-droute_end_iter 1`` (58
minutes) and left 60,410 violations. The worst setup path is again the
select of the engines' ``alpha_start`` registers, through a seven-buffer
slew chain and three ``HB4xp67`` hold buffers of 197, 216 and 244 ps on the
shared mux output (``runs/r24_paths.txt``). The worst hold misses are scan
hops into the merge unit, which hold repair after routing would have
mended.

The sign-off run of ``make signoff`` ended as follows, 2 h 1 min after the
last resume and 4 h 26 min after the first start::

    SIGNOFF FAIL racer_tcd (not signed off): 21 passed; failed: routing, ir,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every failed item now has its row in ``signoff/pending``, which did not yet
exist in the clone, so the run's verdict is FAIL rather than OPEN. The same
run wrote ``runs/signoff.csv``.

Results
=======

=====  ====================  =====================  ============  ==========  =============
run    stage reached         setup at SS            hold misses   overflow    hold buffers
                                                    SS / FF                   after the tree
=====  ====================  =====================  ============  ==========  =============
20     tree, repaired        -273.7 ps, -8.7 ns     2/1           not run     2,161
22     tree, repaired        -172.5 ps, -3.3 ns     0/0           stopped     1,785
23     global route          -277.1 ps, -17.9 ns    92/98         536         1,581
24     routed, extracted     -368.8 ps, -41.5 ns    196/255       536         1,581
=====  ====================  =====================  ============  ==========  =============

Run 23's tree and repair, after placement parasitics, were -161.4 ps
(-0.8 ns in all) with 0 and 9 hold misses. Its timing then fell by 116 ps
at global route and by 92 ps more after detailed routing, where the repair
that the flow has for both stages was left out.

What was not run or not judged: the repair at global route and the timing
ECO after routing (both in the flow, switched off for this pass), the
antenna rounds after detailed routing (``repair_antennas`` found no diode
cell in the platform at global route), and the router's iterations after
the second. The scan shift simulation passed on the final netlist, and the
floorplan check stopped on the routed database with a script error in the
layer check; once mended (commits 8c21a1c and 31566a2) it passed on the
same database by hand, with 60.2% of the core placed. The mended layer
check has not yet been seen to fail on a bad input.
