===========================================================
Runs 79 to 81: the clean rebuild of 1.1 and the clock power
===========================================================

Run 79 rebuilds release 1.1 from a clean checkout. Runs 80 and 81 are the
third attempt at the clock power target of release 1.1, which runs 71 and
78 had missed.

Run 79: ``make signoff`` of 69d3a99 from a clean checkout
=========================================================

Run 79 is a plain ``make signoff`` from a fresh clone of commit 69d3a99,
release 1.1, with an empty build folder and no options, at the flow's 12
threads and without a stop. Run 81 ran beside it from its tree stage on, so
its stages took 15,662 s in all against run 78's 12,697, and its detailed
route 4,707 s against 3,134.

Every stage gave run 78's figures. The detailed route left no violation
after the same counts in each iteration (29,502, then 7,478), and the ECO's
closing report reads as run 78's::

    tree: routed, slow, setup 21.7 ps (total 0.0), hold 26.8 ps (total 0.0), 0 hold misses
    tree: routed, fast, setup 311.8 ps (total 0.0), hold 10.1 ps (total 0.0), 0 hold misses
    tree: routed, clk, slow, 9260 registers, latency 337.2 to 395.0 ps, mean 362.9 ps

The final DEF and the final netlist are byte for byte run 78's. The GDS
differs from run 78's, as streamed again with the filter of commit 66cb57d,
only in the dates of its 155 library and structure header records.

Its sign-off ended SIGNOFF PASS with 29 checks passed, ``record`` among
them, and make ended with status 0, so the four-state check, the floorplan
check, the SLVT count and the scan shift of all 16 chains passed in the
same run. The run took 301 minutes from the clone to the verdict::

    SIGNOFF PASS racer_tcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run 78's, those of ``runs/signoff.csv``: 90.197 mW, setup
+0.021732 ns, hold +0.010071 ns, 854 excepted endpoints. ``signoff run
--release`` on run 79's build then ended SIGNOFF PASS with 29 checks
passed and none open.

Where the clock power goes
==========================

Run 78's sign-off drew 9.09 mW in the cells that drive clock nets. By the
sign-off's own power of each instance, grouped by the flow's names:

==========================================  =====  ========
cells                                       count  mW at TT
==========================================  =====  ========
padding buffers, ``BUFx12``                 573    3.43
register clock gates, ``ICGx8DC``           488    1.70
free register drivers, ``BUFx12``           171    1.68
leaf buffers, ``BUFx12``                    152    1.62
trunk buffers, ``BUFx12``                   26     0.34
macro clock buffers, ``BUFx6f``             32     0.19
gates behind gates, ``ICGx5``               59     0.09
others                                      7      0.03
==========================================  =====  ========

The padding buffers draw the largest share, although each drives one input
pin of the tree, mostly the clock pin of a gate. They were ``BUFx12``, as
strong as the tree's own buffers, so that a chain would not slow its load.
A ``BUFx4`` has 36% of the internal energy of a ``BUFx12`` and 45% of its
input capacitance, and it drives one gate's clock pin with a short wire
well within the clock slew limit. The gates are the next share, and their
clock pins load the leaf buffers and the padding. An ``ICGx8DC`` takes
5.9 fF at its clock pin, an ``ICGx5`` 2.2 fF, and at 23 fF of load the
``ICGx5``'s output slew at TT is 46 ps against 28 ps. Since the split, a
gate drives at most 16 loads within 30 um, so many gates can take the
smaller cell.

Run 80: trees on run 78's placement
===================================

These trees are built on run 78's resize stage, copied into a build folder
of its own, at 4 threads. The figures are the tree stage's, on the
estimated wires at SS, by the clock report that commit 4740f9c adds to the
tree stage. It reads the power of each cell that drives a clock net at the
slow corner by the clocks' own activity, and the slew of every pin on a
clock net. Read the same way, run 78's tree draws 8.48 mW. Latency and hold
are those after the tree, before its repair.

=====================================================  ======  =======  =========================  ===========
tree                                                   pads    mW, SS   ``clk`` latency at SS      hold, SS
=====================================================  ======  =======  =========================  ===========
run 78's flow                                          573     8.48     360.9 to 417.1 ps          -43.8 ps
padding of ``BUFx4``                                   634     6.98     343.5 to 414.4 ps          -44.2 ps
as above, ``BUFx2`` inside chains                      638     6.98     343.5 to 414.4 ps          -44.4 ps
padding of ``BUFx4``, gates ``ICGx5`` within 48 ps     494     5.81     346.7 to 442.0 ps          -76.6 ps
padding of ``BUFx4``, gates ``ICGx5`` within 54 ps     391     5.55     358.0 to 410.2 ps          -51.0 ps
=====================================================  ======  =======  =========================  ===========

The padding cell alone took 1.5 mW off, but the ``BUFx4`` chains still
drive the gates' 5.9 fF. The count of padding buffers rose from 573 to 634
at 40.2 ps a buffer against 36.4, which was not traced further. Only ten chains of the second tree were
longer than one buffer, so the cell inside a chain changes nothing, and the
flow has no setting for it.

In the last two trees every register gate is first made an ``ICGx5``, and a
gate goes back to ``ICGx8DC`` where a clock pin behind it is slower than the
bound at SS on the estimated wires. At 48 ps, 389 of 488 gates stayed small.
At 54 ps, a tenth below the sign-off's 60 ps limit at TT, 429 did. The
padding then fell to 391 buffers and the latency spread to 52 ps, most
likely because the small gates' longer delay brings the gated branches
nearer the 97th percentile that the padding aims at; that was not measured
branch by branch. The tree of the 48 ps bound had registers up to 442 ps,
95 ps after its earliest; that branch was not traced. The 54 ps bound is
the default of commit 4740f9c.

Run 81: ``make signoff`` of commit 4740f9c
==========================================

Run 81 is ``make signoff`` of commit 4740f9c in a build folder that holds
run 78's stages up to the resize stage, which 4740f9c does not change, so
make ran everything from the tree stage on. It ran beside run 79 at the
same 12 threads. Its tree stage equals run 80's last tree.

=============================================  ===================  ===================
figure                                         run 78               run 81
=============================================  ===================  ===================
hold buffers of the tree stage, func, shift    575, 55              497, 55
hold buffers of the route stage                80                   66
setup at SS after the route stage's repair     -29.1 ps             -23.6 ps
overflow after global route                    0                    0
detailed route, violations left                0                    0
ECO rounds, setup at SS at each round's start  -140.2, -2.0 ps,     round 2 -25.3 ps,
                                               +21.7 ps             round 3 -9.8 ps
setup at SS, ECO's closing report              +21.7 ps             +0.9 ps
hold at FF, ECO's closing report               +10.1 ps             +10.0 ps
``clk`` latency at SS, routed                  337.2 to 395.0 ps    336.2 to 442.1 ps
=============================================  ===================  ===================

The ECO did not reach its 20 ps margin. The worst path in every round ends
at ``scheduler/engine_held[1]``, as in every run since run 46, and the
later-clock step could move that register's clock only as far as the paths
out of it allowed: in round 2 its paths in and out had -25.3 and +4.0 ps.
Rounds 1 and 2 each gave it a later clock, and the registers so moved are the ``clk`` arrivals up to 442.1 ps, which make the
routed spread 106 ps against the 60 ps aimed at. Why the paths out of that
register have less slack on this tree than on run 78's was not traced.

``make power-classes`` on run 81's final database and the power check of
its sign-off, beside run 78:

=============================================  ===================  ===================
class, mW at TT on the workload                run 78               run 81
=============================================  ===================  ===================
cells that drive clock nets                    9.09, 1,508 cells    5.91, 1,317 cells
register files, without the 36 mW adder        26.11                26.10
registers                                      8.55                 8.56
hold buffers                                   0.06, 760 cells      0.06, 644 cells
other cells                                    10.40                10.36
=============================================  ===================  ===================

The clock cells draw 47% less than release 1.0's 11.15 mW, beyond the 40%
aimed at.Its sign-off, run with ``--record`` in its own build folder so that its
figures are not compared with release 1.1's, ended SIGNOFF FAIL with 27
checks passed. Besides the setup margin, the clock slew at TT failed::

    fail slew/func/TT: 62.403 ps (at most 60), bank_array[10].bank_unit/pending_value[7]$_DFFE_PP_/CLK; 18 of 9333 pins over

The tree stage had kept every pin behind an ``ICGx5`` within 54 ps at SS
on the estimated wires, so that estimate does not bound the routed slew at
TT for the small gates, as it did for run 78's large ones. Its figures
(86.981 mW, setup +0.000891 ns, hold +0.008721 ns) are not committed to
``runs/signoff.csv``, which keeps release 1.1's. The flow files were set
back to release 1.1's after this run.

Counting corrections
====================

Two counts of run 78's record were not traced. Both are now.

- ``make power-classes`` counted 535 hold buffers against the 760 that the
  repair logs report. The resizer names a hold buffer ``hold`` and a number
  inside the module of the pin that it repairs, such as
  ``registers/hold7659``, and the class matched only names at the top.
  Commit e5a7cc3 matches the name after the last slash. On run 78's build it
  counts 760 hold buffers (705 ``HB4xp67`` and 55 ``BUFx2``) at 0.06 mW.
- The sign-off counted 854 excepted endpoints in run 78 against 832 at
  placement. The exceptions from ``registers/operation*`` into ``clk``
  reach 383 endpoints on the stitched database and 394 on run 78's final
  one. The 11 more are all enable pins of clock gate clones, 8 gates before
  the split and 19 after it, and each of the two exceptions on those paths
  (``set_max_delay`` and ``set_false_path -hold``) counts them, which makes
  22. The exceptions from ``registers/held_data*`` reach 64 endpoints on
  both.

CI
==

``make ci`` now runs its targets four at a time (commit 61f3ae9). The RTL's
checks run beside the flow's front stages, and the scan shift beside the
early sign-off. A dry run from a fresh clone with an empty HOME passed in
1,200 s, while runs 79 and 81 used 12 threads each on the same machine.
Run one after the other, the targets took 1,364 to 1,427 s.

What failed or was not run
==========================

- Run 81 misses the setup margin of 20 ps at SS (+0.9 ps in the ECO's
  closing report) and the routed latency spread of 60 ps (106 ps), so its
  tree is not released, although it was the flow of main from commit
  4740f9c until the flow files were set back. It also failed the clock slew limit
  at TT. Release 1.1 stays 69d3a99 with run 78's tree, and the flow files
  are 69d3a99's again.
- The clock power target is therefore missed in three attempts (runs 71,
  78 and 81), and ``clock-power`` stays in ``signoff/pending`` with run 78's
  9.09 mW as the best signed-off figure.
- Run 81 did not start from an empty build folder, and it ran beside
  run 79, so its stage times are not those of a run alone.
- The clock report of the tree stage judges nothing. Its worst pin is a
  leaf buffer's input, while the sign-off's clock slew check reads only
  register clock pins, and the report does not give those apart.
- The tree of the 48 ps bound, whose registers spread over 95 ps, was not
  traced.
- The ECO's margin step still runs after ``repair_design``, clock nets are
  still not routed ahead of signal nets, and the engine's store write term
  still has no proof.
