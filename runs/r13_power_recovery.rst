=============================================================
Runs 58 to 73: register file clock gating and a balanced tree
=============================================================

Release 1.0 drew 156.5 mW in the sign-off's workload run, and its clock tree
was balanced by 1,103 padding buffers. These runs rebuild release 1.0 as the
reference, gate the register files' clocks by their accesses, rebuild the
clock tree so that its structure rather than padding balances it, and then
take the new flow through its ECO rounds (runs 70 to 73).

Run 58: release 1.0 rebuilt
===========================

Run 58 is ``make signoff NUM_CORES=12 RECORD=--record`` from a clean clone
of commit a4fad5e, with no stop. It took 108.5 minutes, partly beside other
runs, and ended SIGNOFF PASS with 28 checks passed and the rest not
applicable. Its figures equal run 57's: setup at SS +0.021226 ns, hold at FF
+0.009974 ns, 156.52 mW, and 0 SLVT cells of 122,467.

The power check writes each instance's power and the activity of every pin.
``make power-classes`` sums them by class; a cell that drives a clock net
counts as a clock cell first, clock gates included.

=============================  =======  ========
class                          cells    mW
=============================  =======  ========
register files                 18       89.88
cells that drive clock nets    2,850    11.15
registers                      9,333    8.60
hold buffers                   1,105    0.06
other cells                    109,179  10.82
=============================  =======  ========

The sign-off adds the specification's 2 mW to each macro on top, so the
register files come to 125.88 mW and the block to 156.52 mW. Every register
file pin toggles at the rate of ``clk`` (duty 1.000 on each ``rclk`` and
``wclk``), because the wrappers tie both pins to the free-running clock.
Each macro's view charges 1.345 pJ on every edge of either pin, which gives
4.84 mW a macro whatever its accesses.

Register file clocks
====================

Each wrapper now gates ``rclk`` and ``wclk`` with its own read and write
enable through ``tcd_clock_gate`` (commit a8cc266). The change was reviewed
before it was made (rows M1 to M6 of the design review record). The review
found that an ``ICGx1`` cannot drive the 25 fF macro pin (187.7 ps and
356.8 ps of slew at SS), so the wrappers use ``ICGx8DC``, and that the tree
script would find no macro on ``clk``, so the script now takes the gates'
clock pins off the tree and measures both macro pins. It also found that a
window closed early wrote all 32 store entries, of which the forward pass
reads only those below the window's count; that term was added. The
reviewer measured the access rates in the workload: a bank reads in 0.327
of the cycles and writes in 0.139, a store reads in 0.555 and writes in
0.553.

Bench and function sign-off on the new RTL (``make function``): 12 of 12
bench runs, lines 100% and branches 99.73%, mutants 29 of 30 with bit 29 of
the symbol counter as the survivor, and 20 of 20 in control logic, where the
sign-off now proves mutant 90 of the merge gate's enable equivalent itself.
The wrapper's assertion that a macro clock edge comes only with its enable
fails the ``workload`` run when the read gate's enable is tied high.

Runs 59 to 65: the tree's latency by cause
==========================================

These runs build trees on run 57's repaired placement (1.0 RTL) at 2 to 4
threads and read each register's clock arrival at SS with placement
parasitics. Run 59 is the tree stage of 1.0 up to the builder, without
padding. The builder takes each clock gate as a leaf, at the free registers'
depth, and adds three levels of buffers behind it:

======================  =========  =============  =====
registers               count      latency, ps    mean
======================  =========  =============  =====
free                    2,696      272 to 303     286
behind one gate         6,132      367 to 418     393
behind two gates        432        487 to 518     503
======================  =========  =============  =====

The registers behind two gates are the equalizer's, whose register enable
gates sit behind the unit's own gate. Padding the rest up to them took the
1,103 buffers of release 1.0. Each attempt below works on that cause.

===  ==========================================================  ======  ====================
run  tree                                                        pads    latency, ps (mean)
===  ==========================================================  ======  ====================
60   every gate fed by a ``BUFx4`` from the ancestor net of the  none    free 597 to 654
     arrival it needs
61   gates as ``ICGx8DC`` driving their loads, builder given     none    free 272 to 320,
     only the port nets                                                  gated 311 to 470
62   61, 39 gates moved one to three levels up without buffer    none    free 278 to 440
63   61, padded to the 90th percentile                           667     346 to 441 (373)
64   63 with the free registers behind ``BUFx12`` in groups of   484     367 to 444 (399)
     24, padded to the 97th percentile
65   64 with leaf clusters of 8 and ``ICGx5`` behind a gate      441     358.5 to 412.2 (387)
===  ==========================================================  ======  ====================

Run 60 fed all 269 gates from nets near the root, and the feeds' wires
loaded the trunk so that the free registers arrived 330 ps later. Run 62
moved gates without buffers and slowed whole branches by up to 120 ps. Both
were dropped, and only gates that the padding cannot reach are now fed (one
in run 70). Runs 63 to 65 show the two causes of spread that remain: a leaf
of 16 gates, whose clock pins are 5.5 fF each, arrived up to 40 ps after a
leaf of registers, and the equalizer's gates drive both registers and the
clock pins of the gates behind them. The same settings with padding only
where a branch is a whole buffer early took 216 to 280 buffers but spread
the registers over 98 to 117 ps, and padding to the latest leaf took 581
buffers and a mean of 449 ps.

Runs 66 to 68: trials on the 1.1 RTL
====================================

Run 66 took the RTL of a8cc266 with the tree of run 63 through global route
at 4 threads. The tree stage gave 519 hold buffers in ``func`` and 40 in
``shift``, and the global route with the trunk's rule kept had no overflow;
setup at SS after the route stage's repair was -43.0 ps.

Placement was the cause. The new gates beside the macros changed the
placement, and the scheduler's dispatch paths, which span the strips between
the bank pairs, came out of placement repair at -33.6 ps, where 1.0's read
+19.2 ps. Run 67 made placement timing driven: repair reached +15.1 ps, but
the BMU strip packed so tightly that its global routes detoured, setup at
global route read -507.6 ps on ``bmu0``, and the route stage's repair stopped
with GRT-0228. Run 68 made placement routability driven as well; repair
reached +21.9 ps, and the global route with ideal clocks read -9.8 ps on the
scheduler where run 67's read -425.7 ps on ``bmu0``.

Run 69 is ``make signoff`` from a clean clone of commit 9d41ae9. The tree
stage stopped at its own check: bank 2's clock pins were 45.9 and 47.5 ps
ahead of its wrapper registers, against 50 ps at least, because the second
choice of the branch's source used the delay measured on the first source's
wire. Commit 8f4f2f2 makes the choice three times on the largest delay seen,
and the same stage then gave 55.1 to 91.4 ps.

Run 70: the first full run of the 1.1 flow
==========================================

Run 70 is ``make signoff RECORD=--record`` from a clean clone of commit
8f4f2f2, the flow of runs 58 to 69 with all of the changes above. It ran
without a stop to the second ECO round, which stopped with DRT-0206, a
failed connectivity check of the detailed router, on ``clk``, the net from
the clock port to the root buffer::

    Error: clk 1 pin not visited #guides = 5
    Error: checkConnectivity break, net clk
    [ERROR DRT-0206] checkConnectivity error.

That net now keeps the trunk's rule, and the round retries only DRT-1231. A
retry that held the failing net's cells was tried in run 70's clone, with
the ECO stage started again there. It did not trigger, because the router
prints the net's name outside the output that the round captures, and the
second round stopped again in the same way. The retry was not committed.

=============================================  ===================  ===================
figure                                         run 58 (1.0)         run 70 (1.1 flow)
=============================================  ===================  ===================
setup at SS after placement repair             +19.2 ps             +21.9 ps
``clk`` padding buffers                        1,103                403
free registers' leaf buffers                   none                 113 (``hclk`` 2)
``clk`` latency at SS after the tree           493.5 to 546.4 ps    379.5 to 453.2 ps
                                               (mean 519.3)         (mean 416.5)
setup at SS after the tree stage's repair      -17.0 ps             +4.3 ps
hold buffers, tree stage, ``func``, ``shift``  1,070, 89            548, 65
hold buffers at global route                   238                  68
setup at SS at global route, repaired          -6.2 ps              -9.7 ps
trunk nets with their rule after the route     0                    19 of 19
detailed route time, violations left           1,278 s, 0           4,643 s, 45
``clk`` latency at SS, routed, before the ECO  480.4 to 574.2 ps    325.7 to 418.0 ps
                                               (mean 522.5)         (mean 366.8)
setup at SS after the first ECO round, routed  +14.9 ps             -2.4 ps
=============================================  ===================  ===================

The trunk's rule costs little at global route, which ended with no overflow,
but the detailed route took 3.6 times as long and left 45 violations for
the ECO rounds to route again. The routed ``clk`` latency came out 50 ps
below the tree stage's estimate, because the wide trunk has less resistance
than the estimate's M5 wire, while the small ``hclk`` tree kept its estimate
(412.6 to 431.5 ps); the two clocks are then 56 ps apart on average, which
the shift mode times.

Runs 71 and 72: the ECO's retry on a cut clock net
==================================================

Commit dfdb684 gives the ECO rounds a retry for DRT-0206. ``flow/eco.sh``
reads the cut net's name from the attempt's own output, and the next attempt
destroys that net's wire and routes it again whole. Run 71 ran the second
ECO round alone in run 70's clone, at 3 threads beside run 72, with the
committed scripts:

=======  ==================================  ==============================
attempt  nets routed again whole             result
=======  ==================================  ==============================
1        none                                DRT-0206 on ``clk``, as in run 70
2        ``clk``                             DRT-0206 on ``hclk``
3        ``clk``, ``hclk``                   routed, 3 violations after 64
                                             iterations
=======  ==================================  ==============================

The three violations left are M5 spacing between the two clock port nets and
the nets of the port pins beside them, at the south edge (x 106.8 to
107.0 um)::

    srcs: net:clk net:rst_n
    srcs: net:clk net:hclk
    srcs: net:hclk net:hresetn

The four pins stand at the least pitch, where a wire at double spacing has
no room. The rule serves the long trunk nets below the root buffers, and the
port nets are driven by the chip, so commit d71ee68 keeps the port nets at
default rules from the tree stage on, and the rule stays on the 17 trunk
nets below them. The retry stays in the flow.

Run 72 is ``make signoff`` from a clean clone of commit dfdb684, started
beside run 71. Its stages up to the detailed route reproduced run 70 exactly,
with the same violation count in every iteration of the detailed route. It
was stopped by hand in its second ECO round once run 71 had shown where the
retry ends.

Run 71: the sign-off of the 1.1 flow on run 70's database
=========================================================

Run 71's clone was then taken on through a third ECO round, the final stage,
the hand-off views and ``make signoff`` at 3 threads, to see the whole 1.1
flow judged before a release run reached it. Its third round wrote its
database and then crashed in OpenSTA while it read the SPEF for its closing
report (``free(): invalid size`` in ``sta::Search::deleteTags``); release
1.0's third rounds ran the same report without a crash. The stage's input
hashes were renewed by hand so that make went on from that database. The
run is a trial, because its clone carries run 70's tree stage and the ECO
scripts of dfdb684, and its second round routed both port nets whole.

The sign-off ended SIGNOFF FAIL with 21 checks passed. The power and clock
figures are those that release 1.1 aims at:

=============================================  ===================  ===================
figure                                         run 58 (1.0)         run 71 (trial)
=============================================  ===================  ===================
power at the workload, sign-off                156.52 mW            87.46 mW
register files, with the 36 mW adder           125.88 mW            62.11 mW
cells that drive clock nets                    11.15 mW, 2,850      6.36 mW, 992
registers                                      8.60 mW              8.60 mW
hold buffers                                   0.06 mW, 1,105       0.04 mW, 452
other cells                                    10.82 mW             10.36 mW
bank clock duty, read and write                1.000, 1.000         0.324 to 0.331,
                                                                    0.138 to 0.139
store clock duty, read and write               1.000, 1.000         0.555, 0.553
port skew at SS, ``clk``                       51.1 ps              30.9 ps
setup at SS, sign-off                          +21.2 ps             -5.8 ps
hold, least of every corner and mode           +10.0 ps             -5.6 ps (shift, FF)
=============================================  ===================  ===================

The checks that failed, and their causes as read from the reports:

- ``drc`` and ``routing``: every one of the 141 routing markers touches a
  ruled trunk net or the ``clk`` port net, and the kit's deck flags the
  rule's own shapes::

      fail rule/M4.W.3: 29 of 'M4 vertical width may not be an even integer
          multiple of its minimum width'
      fail rule/M5.AUX.3: 4 of 'M5 may not bend'
      fail rules/Rect_Only/M5: 42 ... clknet_1_1_0_clk at 147.030 51.292 um
      fail rules/Metal_Spacing/M4: 73 ... _0108_ and clknet_3_1__leaf_clk

  A rule of double width is not legal on ASAP7's M4, and the wide wires'
  joints on M5 are not rectangles. The trunk therefore cannot keep double
  width through routing on these layers; a rule of double spacing at the
  layers' own width, or a width of three times the least, is what remains
  to try.
- ``lvs`` and ``parasitics``: ``clk`` is open between its port and the root
  buffer (``clkbuf_0_clk/A on M1 at 108.513 58.725 um does not reach port
  clk``), a result of routing the port net again whole. Commit d71ee68 keeps
  both port nets at default rules.
- ``clocks``: 321 of the 9,333 clock pins exceed the clock slew limit of
  60 ps at TT, the worst 106.8 ps. A reading of the clock pins at SS on the
  sign-off's SPEF, by a script that is not kept,
  puts 1,782 of the 6,052 pins behind ``ICGx8DC`` gates and 180 of the 432
  behind ``ICGx5`` gates over 60 ps, against 127 of 3,067 behind ``BUFx12``
  leaves. A gate that drives up to 32 registers itself, which balanced the
  tree, leaves too much routed wire behind a single cell. The gates' load
  limit, or a buffer below the largest gates, is the next change.
- ``electrical``: the scan enable pins of two clock gate clones far from
  their first copy reach 337.4 ps of slew against 320 ps. ``repair_design``
  in the ECO rounds sees no extracted wire (EST-0027), so it does not see
  these long nets, and they stay over the limit in every round.
- ``slack``: setup at SS misses by 5.8 ps on
  ``scheduler/engine_held[0]`` to ``engine_held[1]``, and hold in shift at
  FF by 5.6 ps on 14 paths from ``scan_en`` to the AHB registers' scan
  enable pins.
- ``record``: power, cell area and setup differ from release 1.0's
  ``runs/signoff.csv``, as they must. A plain ``make signoff`` of 1.1 can
  pass only once the release run's figures are recorded and committed.

Run 73: ``make signoff`` of commit d71ee68
==========================================

Run 73 is ``make signoff`` from a clean clone of commit d71ee68, started at
12 threads when run 71 had shown the M5 markers at the port. The global
route with the port nets at default rules had no overflow, setup at SS after
its repair was -0.9 ps against run 70's -9.7 ps, and 17 of 17 trunk nets
kept their rule. The detailed route took 4,501 s. Its ECO rounds then met
the two faults that are left in them:

- The second round's first attempt stopped with DRT-0206 on
  ``clknet_3_5__leaf_clk``, a ruled trunk net below the root, so the cut is
  not confined to the port nets. The retry routed that net again whole, and
  the second attempt passed with setup at SS of +1.3 ps estimated.
- The third round wrote its database and then crashed in OpenSTA as run 71's
  had, while it read the SPEF for its closing report (``double free or
  corruption``). The process hung after the crash and was stopped by hand.
  Setup at SS on the routes at the start of that round was +2.2 ps and hold
  +18.6 ps at SS and +8.2 ps at FF, with ``clk`` registers at 353.3 to
  441.7 ps (mean 398.7 ps).

The crash repeats, so the closing report of the last round must move to a
session of its own. The stage's input hashes were renewed by hand, and make
went on from the written database to the final stage and the sign-off.
Run 73 is therefore not a run without a stop, and no release is made from
it. The sign-off had not ended when these notes were written. Its checks
that had reported by then:

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
slack, every mode, corner   pass    36 of 36 items
lvs, parasitics             pass    no open, every net extracted
electrical                  fail    ``_3132_/Y`` 23.33 fF at FF, limit 23.04 fF
routing                     fail    89 markers, every one on a ruled trunk net
                                    (M4 and M5 spacing, Rect_Only on M5)
==========================  ======  ==============================================

What failed or was not run
==========================

- No run of the 1.1 flow has passed the sign-off, and release 1.1 is not
  made. Run 71, the only sign-off of a 1.1 layout, failed on the trunk's
  double width (M4.W.3, M5.AUX.3 and the routing rules), on clock slew at
  the gates' registers, on scan enable slew, on setup by 5.8 ps and on hold
  in shift by 5.6 ps.
- The trunk's double width breaks the kit's rules on M4 and M5, so the
  issue's aim that the trunk keep double width and spacing through routing
  cannot be met as it stands. A rule of spacing alone was not tried.
- The gates that drive their registers without buffers, which balance the
  tree, exceed the clock slew limit at TT on 321 pins. No tree with a lower
  gate load was built.
- The ECO's slew repair does not see routed wires. A step that gives each
  load pin above the margin on the extracted slew a buffer of its own was
  written and started on run 71's database, where it buffered 17 pins. Its
  route and the slew after it were not read before this record, and the
  step is not committed.
- The last ECO round crashed in OpenSTA after it had written its database,
  in run 71 at 3 threads and in run 73 at 12, and make went on only after
  the stage's input hashes were renewed by hand. The closing report was not
  moved to a session of its own.
- Run 73's sign-off had not ended when this record was written. Its
  clocks, drc, power figure, gatesim, mutants and rtl results are not in
  it.
- A plain ``make signoff`` of 1.1 fails its ``record`` check until the
  release run's figures are committed to ``runs/signoff.csv``.
- The padding target of at most 200 buffers was missed by every attempt:
  667 (run 63), 484 (run 64), 441 (run 65) and 403 (run 70). Padding only
  branches a whole buffer early took 216 to 280 but spread the registers
  over 98 to 117 ps.
- The hold buffer target of at most 300 in all was missed: 519 and 40
  (run 66), 438 and 47 (run 67), 548 and 65 (run 70) at the tree stage alone.
- The tree-stage spread of 73.7 ps in run 70 is above the 60 ps aimed at.
  Run 65 reached 53.7 ps on the 1.0 netlist with the same settings.
- Clock nets are not routed before signal nets: neither router here takes an
  order of nets, and no two-pass route was tried.
- The scan hops in runs of four leaves were not measured against hops in
  plain leaf order.
- The store write term of the engine has no proof of equivalence
  (``runs/mutant_survivors.rst``).
- Runs 59 to 68 and 71 ran at 2 to 4 threads beside other runs, and their
  figures are not those of a 12-thread run, except where a stage was
  repeated there.
