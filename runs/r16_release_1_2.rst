=====================================
Run 82: release 1.2 as an ECO on 1.1
=====================================

Run 82 applied revision 1.2, the lane collision counter, to release 1.1's
final layout and signed off the result with ``signoff/racer_tcd_eco1.toml``.
It started from run 79's build folder, a clean rebuild of release 1.1
(commit 69d3a99), copied into the checkout of commit bb8b4e8, where make
found every stage of release 1.1 up to date, so the start is run 79's final
database itself. The ECO steps ran with ``make eco-stage NUM_CORES=8``
beside a CI dry run, and then ``make signoff RECORD=--record``.

Netlist change
==============

The patched RTL was synthesized with release 1.1's script, and
``eco/derive_change.py`` compared it with release 1.1's final netlist. The
first patch grew the array that the counters are read from by one element,
and synthesis, which names the counter flip-flops by their place in that
array, gave 352 of release 1.1's registers other names. The script stops on
registers that do not pair by name, and the patch was changed to keep
COLLIDED out of the array::

    problem: 74 registers of 1.1 have no register of the same name in 1.2
    (first registers/counter_value[0]$_SDFFE_PP1P_), so registers were
    renamed and names cannot pair them

With names kept, 77 of 12,505 endpoints changed. Each ``held_data`` bit
takes its old net ORed with the COLLIDED term, the two ID bits are mended at
their output buffers, and two pins inside the old address decode move to the
new core-access decision, which fixes eight handshake endpoints with 10
cells instead of about 70 copied ones::

    cells added: 220
    nets added: 220
    nets of 1.1 reused: 69
    pins of 1.1 cells moved: 38
    dead 1.1 cells: 7
    confirm: 21376 endpoints of 1.2 against the patched 1.1, 0 differ, 0 missing: PASS
    formal: 2798 endpoints, PASS
    derivation rounds: 5, counterexamples of the formal check used: 4
    run time: 311 s

Random vectors alone had accepted false matches on the rarely active AHB
read path, so each SAT counterexample goes back into the vectors and the
derivation runs again. A change file with one pin moved to the wrong counter
bit was refused by the same checks (``held_data[5]`` differs). The seven 1.1
cells whose loads all moved to new logic (the old ID constant of
``ahb_hrdata[0]`` and three cells of the old decode) are left in place
without loads, so that no 1.1 cell is removed.

Insertion and rounds
====================

The insertion placed the 220 cells of the change in free sites near their
pins, with every 1.1 cell locked. It rebuilt the 34 new flip-flops as
``SDFHx1`` and stitched them into chains 0, 2, 3, 5 and 15 by cutting the
nearest link. COLLIDED's clock gate, made an ``ICGx8DC``, had 32 loads over
47 um, so it was split in two by the tree's rule, and each half joined a
leaf net of the tree with two of its four loads free. One
``BUFx12`` leaf was added for ``bmu1/symbol_collided``, and
``operation[11]`` joined the gate of ``operation[10]``::

    eco: 222 cells added, 264 fill cells removed, no 1.1 cell moved
    eco: clock net eco1_cell_1_clock_split_1 (gate), 16 of 16 loads, span 35.4 um
    eco: clock net eco1_net_1 (gate), 16 of 16 loads, span 18.4 um
    eco: clock net registers/_1759_ (gate), 12 of 16 loads, span 5.3 um
    eco: 331 nets to route again

The first round routed those 331 nets and found hold at -26.4 ps and 46 pins
over the slew limit at SS on the extracted wires. The slew misses were the
34 loads of ``operation[11]``, whose ``SDFHx1`` gave 370 ps of slew, and the
inputs of the counter's OR cells. The margin step put 7 ``BUFx4`` in front of
them, and hold repair added 31 ``HB4xp67``. The second round routed the 71
nets that this changed, and its repairs changed nothing::

    eco: round 1, func, setup 21.7 ps at SS, hold -26.4 ps, 46 slew and capacitance misses
    eco: round 1, func, 38 cells added or resized (HB4xp67_ASAP7_75t_R 31 BUFx4_ASAP7_75t_R 7), 49 fill cells removed, 71 nets to route again
    eco: round 2, func, setup 21.7 ps at SS, hold 10.1 ps, 0 slew and capacitance misses
    eco: round 2 changed nothing

======================  ==========  ==========
step                    time, s     threads
======================  ==========  ==========
derivation              311         1
insertion               161         8
route, round 1          2,193       8
extract, round 1        97          8
repair, round 1         398 + 333   8
route, round 2          1,778       8
extract, round 2        50          8
repair, round 2         264 + 300   8
whole stage, make       5,716       8
======================  ==========  ==========

The stage took 95 minutes against the 90 aimed at, most of it in the two
detailed routes. Each runs the router's pin access and first iteration over
the whole die, whatever the number of nets. ``runs/r82_eco_cells.png`` shows
the change's cells with the macros and no other standard cell, and
``runs/layout_routed_1_2.png`` the whole layout.

Sign-off
========

``make signoff RECORD=--record`` then wrote the 1.2 hand-off views, passed
the four-state check and the project's own checks on the layout (floorplan
and scan targets with 9,367 scan flops on 16 chains, 0 SLVT of 122,288
cells, the scan shift of every chain), and ran the ECO's sign-off in 43
minutes. It ended SIGNOFF FAIL with 21 checks passed::

    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    FAIL  frozen       9 of 10 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  parasitics   0 of 3 items passed
            fail SS: 100 of 57378 loaded nets have no or partial parasitics
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between
    ERROR power        the parasitics do not fit the layout (net registers/collided\[7\]$_SDFFCE_PP0P_ not found)
    FAIL  gatesim      22 of 24 items passed
    FAIL  rtl          4 of 6 items passed
    SIGNOFF FAIL racer_tcd_eco1 (not signed off): 21 passed; failed: gatesim, rtl, frozen, power, ir, parasitics, electrical, goals

The failures have four causes.

* The configuration named the copy's own ``design.json``, whose paths are
  release 1.1's, so ``rtl`` compared the layout with release 1.1's RTL and
  gate simulation ran release 1.1's bench. The same error had made the
  earlier ``make eco-function`` runs test release 1.1's RTL. The
  configuration now names ``build/racer_tcd_eco1/design.json``, and ``make
  eco-function`` then passed bench, coverage and mutants on the patched copy,
  with the same two survivors as release 1.1.
* The insertion named the new flip-flops with unescaped brackets, while
  release 1.1's flattened names escape them, so the extraction's names did
  not match and the power run stopped. ``eco/insert.tcl`` now escapes them.
* The change joined new decode cells straight to the AHB input ports. The
  insertion now joins a new cell's pin on a port's net behind the port
  buffer, or the hold buffer in front of it.
* The placement keep does not count fill, so the listed exception matched
  nothing. The configuration lists none now.

The last three fixes were seen on a trial insertion (13 pins joined behind
port and hold buffers, new names escaped), which was not routed. The ECO
has not been run again and signed off with them, and ``runs/signoff.csv``
was not renewed from this failed run.

====================================  ==============  =============
figure                                1.1 (run 79)    1.2 (run 82)
====================================  ==============  =============
setup at SS                           +21.7 ps        +21.7 ps
hold, every corner and mode           +10.1 ps        +10.1 ps
clock slew at TT                      58.946 ps       58.946 ps
port skew at SS                       32.2 ps         32.1 ps
cells added, removed, resized, moved  n/a             260, 0, 0, 0
nets routed again                     n/a             495
placed cells, with fill               122,467         122,288
total power at the workload           90.2 mW         not measured
====================================  ==============  =============

Not run or not checked: power and drop of 1.2, the hand-off interface
comparison of the 1.2 model with its netlist, the netlist bench on the 1.2
netlist, and a clean rebuild. The LEF of 1.2 is byte for byte 1.1's. Its
timing models have four more constraint tables, the setup and hold of
``ahb_hwdata[11]``, which is now read, and the largest change of an
existing table is 122 ps on the setup of ``sym0_port[0]`` at SS (from
-133.6 to -11.5 ps), which was not traced. One split group of COLLIDED's
gate spans 35.4 um, above the 30 um of the tree's rule, which the tree's
own split also allows, because it divides a gate once by load and span and
does not measure the groups again. The seven 1.1 cells without loads stay
in the layout.
