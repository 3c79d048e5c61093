=======================================================
Run 86: release 1.1.1 with the routed clock spread held
=======================================================

Release 1.1 bounds the spread of the ``clk`` register arrivals at SS on the
routed wires at 60 ps. Run 85, the layout of release 1.1.1 at commit
cbafcdf, spread them over 65.2 ps, from 347.7 to 412.9 ps, and no document
said so. The spread was already there before the mend stage. Each stage's
own report of the arrivals at SS gives it:

======================================  ====================  ======
run 85, stage                           ``clk`` at SS         spread
======================================  ====================  ======
after the tree, estimated wires         362.6 to 418.4 ps     55.8 ps
global route, estimated wires           372.4 to 433.1 ps     60.7 ps
detailed route, first round's start     348.0 to 412.8 ps     64.8 ps
after the three rounds                  347.7 to 412.9 ps     65.2 ps
after the mend and the last round       347.7 to 412.9 ps     65.2 ps
======================================  ====================  ======

Cause
=====

The tree stage pads the branches to the 97th percentile of the arrivals on
estimated wires, and the routes then move whole branches against each
other. Measured register by register between the tree stage's database and
run 85's last one, the routed arrivals came 8.2 ps earlier on the mean, with
a standard deviation of 4.3 ps and leaves between 7.5 ps earlier and 17.9 ps
later than that mean shift. The earliest registers were the 10 behind
``equalizer/_7467__split_1``, an ``ICGx5`` nested behind an ``ICGx8DC`` of
the equalizer. They were already the earliest after the tree, at 362.6 ps,
and the routes took them to 347.7 ps, 10.9 ps ahead of every other leaf.
The latest were the wrapper registers of banks 2 and 3, two free register
groups and a read crossbar gate of 16 loads over 52.4 um, all in the north
middle of the die (x 69 to 105 um, y 82 to 109 um), which the routes made
about 17 ps later than the mean shift.

The mend stage did not move either end. It copied two read crossbar gates,
and the arrivals were the same before and after it. The problem is thus the
tree's balance on estimated wires, which the ECO rounds never measured again.

Fix
===

Each ECO round now measures the ``clk`` leaf nets on the extracted wires
(commit 0adb582). A leaf net with a register more than
``ECO_LATENCY_SPREAD_PS`` (50 ps) ahead of the latest register gets a
``BUFx12`` pad in front of its clock gate or leaf buffer. The pad stays only
where the leaf's registers stay at or before the latest register and their
setup stays above the margin, and where their data inputs keep 12 ps of
hold or keep setup for the hold repair that follows. The later-clock step
may no longer clock a register after the latest register either.

A trial on run 85's last database and SPEF, without routing, padded all 10
early leaves, left setup at +26.5 ps and hold at +12.0 ps after 42 hold
buffers, and read the arrivals at 358.1 to 412.9 ps. The pads' own nets
carried no extracted wire in that session.

Run 86
======

Run 86 is ``make signoff RECORD=--record`` at commit 0adb582 in run 85's
build folder at 12 threads. The stages up to the detailed route were found
up to date, so its layout starts from run 85's routed database, and every
stage from the ECO on ran again.

=====  ===================  ==================  =====================  ==========================================
round  setup at SS, routed  hold, SS and FF     ``clk`` at SS          repairs
=====  ===================  ==================  =====================  ==========================================
1      -105.6 ps            +24.0 ps, +0.2 ps   348.0 to 412.8 ps      634 tie cells, 64 slew buffers, 16 margin
                                                                       buffers, 143 cells sized, 10 pads,
                                                                       208 hold buffers
2      -19.8 ps             +25.6 ps, +9.7 ps   359.9 to 413.0 ps      5 slew buffers, 3 margin buffers, 10 cells
                                                                       sized, 4 pads, 7 hold buffers
3      +16.5 ps             +25.6 ps, +12.0 ps  363.1 to 412.9 ps      3 margin buffers, 3 cells sized
after  +25.5 ps             +25.5 ps, +12.0 ps  363.1 to 412.9 ps      none
=====  ===================  ==================  =====================  ==========================================

The rounds took 1,000 s, 868 s and 817 s.

The mend stage copied three read crossbar gates, one more than in run 85,
and routed the nets at the listed V1.S.2 marker again (640 s)::

    mend: xbar_read/_7690__split_2 spans 80.5 um with 66.1 ps of clock slew at SS, 3 of 10 loads moved to xbar_read/_7690__split_2_far
    mend: xbar_read/_7698__split_3 spans 78.9 um with 72.6 ps of clock slew at SS, 4 of 16 loads moved to xbar_read/_7698__split_3_far
    mend: xbar_read/_7700__split_3 spans 88.1 um with 101.1 ps of clock slew at SS, 4 of 16 loads moved to xbar_read/_7700__split_3_far
    mend: marker at 82.08 34.19, 2 pins of signal nets near it, V1 kept out there

The last round started at hold +5.1 ps at FF, found no early leaf, added
three hold buffers and routed 6 nets (768 s). Its report on the extracted
routes read::

    tree: routed, slow, setup 25.5 ps (total 0.0), hold 25.6 ps (total 0.0), 0 hold misses
    tree: routed, fast, setup 326.8 ps (total 0.0), hold 12.0 ps (total 0.0), 0 hold misses
    tree: routed, clk, slow, 9501 registers, latency 363.1 to 412.9 ps, mean 382.7 ps
    eco: round 4, setup below margin 0, hold below margin 0, 0 slew and capacitance misses, 0 pins within the margin, 0 shared tie cells, 0 early clock branches

Sign-off
========

The make of run 86 went on to the layout stream, the hand-off views, the
four-state check, the project's checks and the sign-off, and reported no
failed target. The floorplan check read 55.3% at the start on the
synthesized cells and macros and 59.5% placed, the SLVT count 0 of 125,098
cells, and the scan shift passed all 16 chains. The sign-off ended::

    PASS  drc          3 of 3 items passed, 464 s
    PASS  rtl          7 of 7 items passed, 717 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS racer_tcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The least setup, +25.5 ps at SS, is ``bmu0/sample_word[17]`` into
``bmu0/y_excess[2][1]``, and the least hold, +12.0 ps at FF in both modes,
``engine_array[1].engine_unit/alpha_saved[5][13]`` into
``alpha_start[13]`` (``runs/r86_paths.txt``). ``make power-classes`` gave
8.39 mW to the 1,343 cells that drive clock nets and counted 958 hold
buffers in the layout, the sum of those that the repairs report.
``scripts/netlist_bench.sh`` on run 86's final database gave 704 cycles of
latency, spread 0, 1000.6 decisions/us and 95 cycles of least slack.

``signoff run --release`` on the same build, at commit 4fdfce1, which holds
these records, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS racer_tcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 85
==============

=======================================  ==================  ==================
figure                                   run 85              run 86
=======================================  ==================  ==================
``clk`` at SS, routed                    347.7 to 412.9 ps   363.1 to 412.9 ps
spread, sign-off (release limit 60 ps)   65.2 ps             49.8 ps
mean, sign-off                           382.3 ps            382.7 ps
setup at SS                              +26.5 ps            +25.5 ps
hold, worst corner and mode              +11.8 ps, FF        +12.0 ps, FF
clock slew at TT (limit 60 ps)           49.1 ps             41.1 ps
port skew at SS (limit 55.6 ps)          34.5 ps             30.2 ps
hold buffers, every stage                916                 958
total power at the workload              89.7 mW             89.8 mW
cells that drive clock nets              n/a                 8.39 mW
cell area, placed                        8,714 um2           8,722 um2
=======================================  ==================  ==================

What failed or was not checked
==============================

- The pads act on the early side only. The latest registers, in the north
  middle of the die, stay where the routes put them, about 17 ps later than
  the tree stage's estimate, and the spread is held at 49.8 ps with 10.2 ps
  to spare.
- The pads of round 1 were chosen on extracted wires for the rest of the
  design but with no wire on their own nets. Round 2 measured them routed
  and padded four more leaves.
- ``make power-classes`` was not run on run 85's layout, so its clock cell
  power is not in the table.
- Run 86 ran in the build folder of run 85, whose stages up to the detailed
  route it reused. Release 1.1.1 has not been rebuilt by ``make signoff``
  from a fresh checkout of its commit.
- The DRC check samples 53 of the die's 264 windows, and the V1.S.2 spacing
  between the CLK and GCLK vias of the other ``ICGx8DC`` gates was not
  checked.
