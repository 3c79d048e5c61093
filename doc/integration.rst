=================
Integration notes
=================

Racer-TCD is delivered as one hard block, ``racer_tcd``, for the receive path
of an eight-port 1000BASE-T PHY. These notes give what the chip needs around
it. The ports and registers are specified in the interface specification.

These notes describe release 1.0 (commit a4fad5e), whose layout figures are
those of run 57, ``make signoff`` of commit dfad745, unless another run is
named. Release 1.1 gates the register file clocks by their accesses and
rebuilds the clock tree. Its interface, resets, scan and supply feed are
those of release 1.0, and its clock arrivals are given below. Its other
figures are in the README and in the run record of runs 74 to 78.
Release 1.1.1 is a new layout of the block with two faults of release 1.1
mended, and "Changes in release 1.1.1" gives what it changes for the chip.
Revision 1.2, which adds one register, is not made. The section "Changes in
release 1.2" describes the ECO of commit 553d970 on release 1.1's layout,
which is not to be released.

Clocks
======

===========  ======  ========  =================================  ==========================
clock        port    period    register clock arrival at SS       register clock arrival at FF
===========  ======  ========  =================================  ==========================
core         clk     1.111 ns  480.7 to 574.5 ps, mean 522.4 ps   254.8 to 320.2 ps, mean 281.4 ps
fabric       hclk    3.333 ns  523.8 to 554.8 ps, mean 535.3 ps   276.1 to 293.9 ps, mean 283.4 ps
===========  ======  ========  =================================  ==========================

The arrivals are run 57's, from the clock port to the clock pins of the
block's 9,260 ``clk`` and 73 ``hclk`` registers on the extracted routes.
``hclk`` is padded to the latest leaf of ``clk``, because the shift mode times
the two clocks against each other. The register files are clocked ahead of
their wrapper registers by a planned 60 ps. At SS the port registers lie within
51.1 ps of the mean (the sign-off's bound is 55.6 ps), and the clock slew is at most
52.4 ps at TT. Thirty-two registers of the scheduler have a buffer of their own in front
of their clock pin, which the ECO stage added to meet setup, and they lie
inside the ranges above.

In release 1.1 (run 78) the arrivals on the extracted routes are these. At
SS the port registers lie within 32.2 ps of the mean, and the clock slew is
at most 58.9 ps at TT.

===========  ======  ========  =================================  ==========================
clock        port    period    register clock arrival at SS       register clock arrival at FF
===========  ======  ========  =================================  ==========================
core         clk     1.111 ns  337.2 to 395.0 ps, mean 362.9 ps   178.7 to 219.9 ps, mean 196.5 ps
fabric       hclk    3.333 ns  386.8 to 395.1 ps, mean 390.9 ps   204.5 to 210.1 ps, mean 207.2 ps
===========  ======  ========  =================================  ==========================

``clk`` runs at 900 MHz. The port rate rule of the interface specification
counts symbol spacing in ``clk`` cycles at that frequency, so a slower
``clk`` breaks it, and the block is not timed for a faster one. ``hclk`` runs
at 300 MHz or slower and may have any phase or frequency relation to ``clk``.
Both clocks must run while their resets are asserted, because every register
resets synchronously. Apart from that, ``hclk`` may stop and start again at
any time, even during a transfer.

Resets
======

The two resets are independent and may be asserted and released in either
order.

============  =====================  ===============================================
reset         timing                 effect of this reset alone
============  =====================  ===============================================
``rst_n``     asynchronous to        the core enters reset four ``clk`` edges after
              ``clk``, synchronized  ``rst_n`` is sampled low and leaves it four
              in the block           edges after it is sampled high. It clears all
                                     decoding state, counters and write counts.
                                     Accepted symbols are lost, the symbol lanes
                                     are ignored and the decision lanes stay
                                     invalid until decisions of new symbols fall
                                     due. Core register accesses get ERROR while
                                     STATUS.CORE_RESET reads 1. PORT_ENABLE and
                                     the other fabric registers keep their
                                     values.
``hresetn``   synchronous to         the AHB slave's registers take their reset
              ``hclk``               values, so PORT_ENABLE reads 0. The core keeps
                                     decoding and drains every port as if software
                                     had disabled it, and no transfer is taken.
============  =====================  ===============================================

After ``rst_n`` is sampled high at edge m, the first symbol accepted is one
sampled at edge m + 4. An AHB transfer in the first cycle after ``hresetn``
rises is taken and completed normally. The cycle-exact behaviour of both
resets is given in the interface specification.

Bring-up
========

After both resets, software waits until STATUS.CORE_RESET reads 0 and then
writes PORT_ENABLE with a bit for each port in use. The core sees the enables
two or three ``clk`` edges after the write, so the equalizer should hold a
port's symbols back until then. A port that is disabled drains, and every
accepted symbol still leaves at its time. Software must leave at least 512
``clk`` cycles (569 ns) between two writes that disable one port, and after
``hresetn`` it must enable no port until 256 ``clk`` cycles (285 ns) after
``hresetn`` rises. Both rules hold whenever a bus or watchdog reset comes,
because they constrain only the software's own writes. A port may be
enabled again at once after a disable.

The symbol source must keep the interface's port rate and spacing rules. The
block does not check them, and symbols beyond the rate can be lost.

Decision latency
================

Every accepted symbol's decision is sampled exactly 704 ``clk`` edges after
the edge that sampled the symbol, on every port and under any traffic. That is
782.2 ns at 900 MHz. The receive delay that the PCS time stamps assume is this
figure, and it follows the ``clk`` period.

The bench's sustained eight-port workload gave the same figures on the RTL and
on a gate-level netlist:

=================================  ==================  ==========================
figure                             RTL, run 57's       routed netlist
                                   sign-off bench      of run 57
=================================  ==================  ==========================
decision latency                   704 cycles          704 cycles
latency spread                     0 cycles            0 cycles
decisions per microsecond          1000.6              1000.6
least decision slack               95 cycles           95 cycles
=================================  ==================  ==========================

The netlist run is ``make netlist-bench``, which runs
``scripts/netlist_bench.sh`` on run 57's final routed database, a zero-delay
simulation in Verilator with the kit's cell models.

Scan test
=========

Scan is full, with 16 chains stitched by location. Every stage is an
``SDFHx1``, whose only output is QN, so a chain of odd length returns the
complement of what was shifted in.

=================================  ========  ======  ========
chains                             clock     length  polarity
=================================  ========  ======  ========
0, 1, 3, 4, 6, 7, 9, 10, 12, 13    ``clk``   617     inverted
2, 5, 8, 11, 14                    ``clk``   618     true
15                                 ``hclk``  73      inverted
=================================  ========  ======  ========

Chains 0 to 14 split the 9,260 ``clk`` flops into equal shares by column from
west to east, and chain 15 holds the 73 ``hclk`` flops. The floorplan and scan
check of run 57 found 9,333 scan flops on the 16 chains.

In scan test ``test_mode`` is held at 1. ``scan_en`` at 1 shifts every chain
and at 0 captures. Both clocks come from the tester at 100 MHz, and a capture
pulse clocks one domain at a time. With ``test_mode`` at 1, ``rst_n`` drives
the core reset directly, without its synchronizer, and is timed as a ``clk``
input. The clock gates take ``scan_en`` as their test enable, so capture
observes the functional enables. In function ``test_mode`` and ``scan_en``
must be held at 0.

In run 57 the shift mode met setup and hold at every corner, hold by
10.0 ps at the least. The shift of all 16 chains was simulated on run
57's final netlist and passed, and CI simulates it on every placed netlist.

Supply
======

The block's supply pins are its vertical M9 straps, 1.6 um wide, with VDD
and VSS in turn and each net every 6.48 um (31 VDD and 32 VSS straps). They
run over the whole die height, and a ring on M8 and M9 in the die margin joins
their ends. Inside the block, M8 straps over every cell rail and over every M4
supply stripe of the register files join the M9 straps of each net, and via
stacks join the straps to the rails and stripes. The block has no supply
wiring above M9.

The chip must feed the block from its own grid on the Pad layer. Horizontal
Pad straps of VDD and VSS must cross the whole block in turn, with at most
25 um between two straps of one net, and each must join every M9 strap of its
own net that it crosses with a V9 via array. Every strap must be fed by the
chip along its whole crossing of the block, since with only every other strap
fed the drop on VSS was estimated at 3.56% (design review, supply grid case
G2). At the sign-off's power each VSS strap carries about 55 mA and each VDD
strap about 44 mA into the block.

The sign-off analysis places the VDD straps at 6.25 um and the VSS straps at
18.75 um above the die's lower edge, and every 25 um from there. Each
crossing with an M9 strap of the same net is a feed point, 155 for VDD and
128 for VSS. Over nine placements of the chip's straps against the block, the
worst estimate was 1.80% on VSS (case G1).

Bumps that land straight on the M9 straps are not enough. With 16 um bumps
on a 50 um grid for each net, the bank register files along the north and
south edges are up to 30 um from the nearest bump of one net, and the
estimated drop stayed between 9% and 12%.

The requirements' 3% of static IR drop is shared between the levels. The
drop inside the block, from the crossings to the pins of the cells and
register files, is at most 2% of the supply on each net, and the chip's
grid, from its bumps to the crossings, may drop at most 1% (7 mV).

=======  ==============  =====================
net      block's share   sign-off, run 57
=======  ==============  =====================
VDD      2%              1.10%
VSS      2%              1.35%
=======  ==============  =====================

The sign-off adds the requirements' 2 mW to each register file's own power at
the workload, about 7 mW a register file in all. Note that its locked limit
still gives the block the whole 3%, so the 2% share is held by no check yet
(row ``ir-share`` of ``signoff/pending``).

Pins and layers
===============

The abstract is 213.786 by 113.4 um. Signal pins are 24 nm wide on a 96 nm
pitch, and the positions below run from the block's lower left corner. They
were read from the abstracts of runs 56 and 57, which place every pin where
run 24's did, and the floorplan check of run 57 held every pin to its edge
and the clocks and resets to the middle of the south edge.

=============================================  ======  =====  ===================
pins                                           edge    layer  position, um
=============================================  ======  =====  ===================
``sym0_*``, ``sym1_*``                         west    M4     y 56.9 to 63.8
``dec0_*``, ``dec1_*``                         east    M4     y 58.1 to 61.1
``test_mode``, ``scan_en``, ``scan_in``,       south   M5     x 94.2 to 97.4
``scan_out``
``rst_n``, ``clk``, ``hclk``, ``hresetn``      south   M5     x 106.8 to 107.1
``ahb_*``                                      south   M5     x 112.9 to 121.1
``VDD``, ``VSS``                               over    M9     every M9 strap
                                               block
=============================================  ======  =====  ===================

Signals route on M2 to M7 inside the block, the clock tree on M4 to M7, and
M8 and M9 carry supply only. The abstract obstructs every layer from M1 to M9
over the whole block, so the top routes nothing across it and meets it only
at its pins.

Timing budgets
==============

The port budgets that the block was closed against are given below.

===========================  ==========================  =========================
ports                        budget outside the block    counted from
===========================  ==========================  =========================
``sym*``                     500 ps input delay          mean clock arrival at the
                                                         block's registers
``dec*``                     450 ps output delay         same
``ahb_*``                    1.5 ns input and output     same, on ``hclk``
every other port             30% of its clock's period   same
===========================  ==========================  =========================

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs with a
5 fF load. Setup uncertainty is 30 ps and hold uncertainty 8 ps on both
clocks.

Timing model
============

The timing models are of the function mode, with ``test_mode`` and
``scan_en`` at 0, so these two ports have no arcs. Scan test is timed with the
netlist, the SPEF and the ``shift`` constraints. There is one model for SS
(0.63 V, 100 C) and one for FF. Each has a late and an early view, which
differ only in their clock-to-output arcs, and both must be read, for example
in OpenSTA or OpenROAD::

    read_liberty -corner ss -max racer_tcd_func_ss.lib
    read_liberty -corner ss -min racer_tcd_func_ss_early.lib
    read_liberty -corner ff -max racer_tcd_func_ff.lib
    read_liberty -corner ff -min racer_tcd_func_ff_early.lib

A tool that reads one view a corner must time hold on the paths from the
block's outputs with the early view.

Every arc is measured from an ideal edge at ``clk`` or ``hclk``, so the
block's own insertion delay is inside the arcs and the top's clock arrival at
those pins adds to them. The block's derates of 5% on its cells and wires,
and 10% on the register-file cells, are already in every check and
clock-to-output arc. The top must not derate the model's arcs again, for
example::

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells racer_tcd_func_*/racer_tcd]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells racer_tcd_func_*/racer_tcd]

A setup or hold check is a table over the transition at the input pin, from
0 to 60 ps. A clock-to-output arc is a table over the load on the pin, exact
at the 5 fF of the budgets, and the pin's own capacitance counts in that load
as the block's internal net. The clock-tree arcs of ``clk`` and ``hclk`` give
the least and the greatest insertion delay to any clock sink inside the block,
without derates, for balancing the top's tree.

The model leaves the following to the top:

* The clock uncertainty, which the top adds as for its own registers.
* The top's own clock arrival at ``clk`` and ``hclk``.
* ``rst_n``, whose setup arc only bounds the path to the synchronizer, as the
  block's constraints do. The top should constrain it as an asynchronous
  input.

``make handoff-interface`` compared run 57's models with the netlist and
SPEF, with ``BUFx4_ASAP7_75t_R`` drivers and 5 fF loads. None of the 806
figures of either corner differed by more than 3 ps, and the largest
difference was 1.8 ps. Run 24's models had been up to 8.2 ps optimistic in
the hold of the symbol inputs at SS, which is not seen on run 57's views.

Hand-off views
==============

``make signoff`` builds the layout (``flow-gds``) and then the hand-off views
(``flow-handoff``) before its checks, and ``make flow-handoff`` builds the
views alone from the final routed database. Every view goes into
``build/racer_tcd/handoff/``, each from an OpenROAD session of its own, and
``scripts/check_handoff.tcl`` then checks them. The check holds the abstract
and every timing model to exactly the netlist's ports, each abstract pin to
its edge and to M2 to M7, and every other view to its format.

===============  ==================================  ==================================================
view             files                               contents
===============  ==================================  ==================================================
layout           ``racer_tcd.gds``                   the stream that sign-off reads, from the SLVT-free
                                                     cell layouts
abstract         ``racer_tcd.lef``                   signal pins, ``VDD`` and ``VSS`` on M9, every
                                                     used layer obstructed over the block
netlist          ``racer_tcd.v``                     flat, without taps, fill and decaps
parasitics       ``racer_tcd_ss.spef``,              extracted with the platform's rules
                 ``racer_tcd_ff.spef``
timing models    ``racer_tcd_func_ss.lib``,          function mode, late views
                 ``racer_tcd_func_ff.lib``
                 ``racer_tcd_func_ss_early.lib``,    function mode, early views
                 ``racer_tcd_func_ff_early.lib``
constraints      ``racer_tcd_func.sdc``,             both modes, with the clock tree built
                 ``racer_tcd_shift.sdc``
===============  ==================================  ==================================================

The register files have no layout in the platform, so their cells are empty
in the stream and the chip must place the memories' own layouts there. The
platform has one set of extraction rules, so both SPEF files hold the same RC
and must be read at their corner with ``read_spef -corner``. The constraints
are in ps and fF, so the ASAP7 cell libraries must be read before them.

``make handoff-interface`` times the block's ports with the timing models and
again with the netlist and SPEF at both corners, and fails where they differ
by more than 3 ps. ``make handoff-edge-case`` shows the abstract check failing
on a copy of the abstract with one pin on the wrong edge. ``make flow-paths``
reports the worst setup and hold paths of each mode at SS and FF on the
hand-off SPEF.

The released views are those of run 57, where the view check passed and
``make handoff-interface`` passed at both corners. The edge case was last run
on run 24's views.

Library set-up
==============

The flow reads its cell views from a set-up that ``flow/setup_libs.tcl``
writes from the installed kit at build time, and the script is delivered with
the block. It takes the RVT and LVT Liberty files of the five cell families
(AO, INVBUF, OA, SEQ and SIMPLE) at SS and FF, and the RVT and LVT cell LEFs.
It removes every SLVT cell from them, stops if one is left, and writes
``platform.tcl`` with the paths of these views, of the kit's technology LEF
and of the register files' views, and the don't-use list. The list bars the
202 SLVT cells by name, ``DFFHQx4``, which has no scan twin, the scan and
clock-gate cells, which only the scan swap and the RTL's clock gates place,
and the fractional-drive cells. The register files have only their typical
view at both corners.

It runs alone with the kit's location and an output folder::

    FLOW_HOME=/opt/orfs/flow tclsh flow/setup_libs.tcl OUTPUT_DIRECTORY

It writes the Liberty files into ``lib/``, the cell LEFs into ``lef/`` and
``platform.tcl`` beside them. ``make flow-libs`` runs it into
``build/racer_tcd/platform/``. The script was run alone from a checkout of
commit d469052, where it is as committed at af5aed9, into an empty folder. It
took 30 s and ended with::

    setup_libs: 10 Liberty files a corner, 2 cell LEFs, 202 SLVT cells barred

Each written view was counted against the kit's file of the same name:

================================  =====  ================  =============  =========
views                             files  cells in each     SLVT in kit's  SLVT lost
                                                           file
================================  =====  ================  =============  =========
AO, RVT and LVT, SS and FF        4      42                0              0
INVBUF, RVT and LVT, SS and FF    4      37                0              0
OA, RVT and LVT, SS and FF        4      34                0              0
SEQ, RVT and LVT, SS and FF       4      33                0              0
SIMPLE, RVT and LVT, SS and FF    4      56                0              0
cell LEF, RVT and LVT             2      212               0              0
don't-use list                    1      207 entries       n/a            202 barred
================================  =====  ================  =============  =========

No view lost a cell, and every written file equals the kit's, because the kit
keeps its SLVT cells in files of their own, which the script never reads. The
filter and the final check still guard against a kit that mixes them. The
layout stream reads only the RVT and LVT cell layouts, and the SLVT count of
``make final-checks`` found no SLVT cell among run 57's 122,467. Note that the kit
links its FF RVT SIMPLE file to a later release (250407) of that library.

Changes in release 1.1.1
========================

Release 1.1.1 decodes every window that the enable rules allow and answers
a CLEAR by whether the core took it in reset. Its ports, pin placement
script, supply feed pitch, decision latency and register map are those of
release 1.1, and its ID is the same. Its outline is sized for its own
netlist at 52%, so it is 4.05 um wider than release 1.1's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.1.1
   * - disables of one port
     - at least 256 cycles apart
     - at least 512 cycles apart
   * - enable after hresetn
     - no rule
     - 256 cycles after ``hresetn`` rises
   * - CLEAR pending while the core enters or leaves reset
     - ERROR once CORE_RESET sets, even after it cleared
     - ERROR if the core took it in reset, OKAY if it took it out of reset and cleared
   * - scan chains 0 to 14
     - 617 or 618 flops
     - 633 or 634 flops
   * - scan chain 15 (hclk)
     - 73 flops, inverted
     - 73 flops, inverted
   * - abstract
     - 213.786 x 113.4 um
     - 217.836 x 113.4 um
   * - core
     - 205.146 x 104.76 um
     - 209.196 x 104.76 um
   * - feed points of the sign-off's drop analysis
     - 155 on VDD, 128 on VSS
     - 160 on VDD, 132 on VSS

The pins stand on the same layers and edges as in release 1.1. Their
positions in the 1.1.1 abstract, from the block's lower left corner, are
these:

=====================================================  ======  =====  ================
pins                                                   edge    layer  position, um
=====================================================  ======  =====  ================
``sym0_*``, ``sym1_*``                                 west    M4     y 56.9 to 63.8
``dec0_*``, ``dec1_*``                                 east    M4     y 58.1 to 61.1
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  south   M5     x 94.2 to 97.4
``rst_n``, ``clk``, ``hclk``, ``hresetn``              south   M5     x 108.8 to 109.1
``ahb_*``                                              south   M5     x 114.9 to 123.1
=====================================================  ======  =====  ================

Software written for release 1.1 must space its disables of one port by 512
cycles and wait after a fabric reset before it enables a port. The layout is
new, so the tester's patterns must be generated again from its chain file,
and the timing model and netlist views must be taken from the 1.1.1 build.
Its clock arrivals on the extracted routes of run 86, after the last ECO
round, are these.

===========  ======  ========  =================================  ==========================
clock        port    period    register clock arrival at SS       register clock arrival at FF
===========  ======  ========  =================================  ==========================
core         clk     1.111 ns  363.1 to 412.9 ps, mean 382.7 ps   192.8 to 224.2 ps, mean 206.9 ps
fabric       hclk    3.333 ns  387.1 to 400.5 ps, mean 394.7 ps   205.0 to 213.9 ps, mean 210.1 ps
===========  ======  ========  =================================  ==========================

No register has a clock buffer of its own from the ECO in this layout, but
14 clock gates and leaf buffers of early ``clk`` leaves have a ``BUFx12``
pad from it, and their registers lie inside the ranges above. The
LEF abstract and the timing models of release 1.1 were not kept, so they
were not compared with release 1.1.1's.

Changes in release 1.2
======================

Release 1.2 adds COLLIDED, a count of the cycles in which both symbol lanes
carried one port, so that software can tell an equalizer fault from the
drops of a disabled port. The ports, the pins, the outline, the supply feed,
the decision latency and the decisions are those of release 1.1.

=======================  ================================  ================================
item                     release 1.1                       release 1.2
=======================  ================================  ================================
ID at 0x000              0x54434401                        0x54434402
0x04C                    unmapped, zero-wait OKAY, reads   COLLIDED, a core register: wait
                         0                                 states through the handshake,
                                                           ERROR in core reset
CLEAR bit 11             ignored                           clears COLLIDED
scan chains 0 to 14      617 or 618 flops                  617 to 634 flops
scan chain 15 (hclk)     73 flops, inverted                74 flops, true
=======================  ================================  ================================

Software that probed 0x04C as an unmapped address, or that relied on its
zero-wait response, must be changed. A driver can tell the revisions apart
by ID. The 34 new flip-flops lie in the scan chains of their own clock, so
the tester's patterns must be generated again from the 1.2 chain file. The
longest chain grows to 634 stages, which takes 6.34 us at the 100 MHz shift
clock.
