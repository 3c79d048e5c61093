=========================================
Runs 15 to 21: clock tree and its repair
=========================================

These runs took the two-engine placement through the clock tree and the
repair after it, with both corners loaded (SS as ``slow``, FF as ``fast``),
placement parasitics, the clock wires at M5's resistance and 4 or 8 threads.
Figures are setup at SS and hold at each corner in ``func``, as
``report_tree_figures`` in ``flow/tree.tcl`` prints them. Run 15 used the RTL
of commit 5795351, runs 17 to 21 that of commit c6873ff with the array
mapping in synthesis that came with commit 1eb0bbf. Run 17 is the flow of
commit 1eb0bbf. The others were trials of single changes by hand, of which
commit ba6e33f keeps those of runs 19 to 21.

Enable of the equalizer's clock gate (run 15)
=============================================

On the first tree of this netlist the worst path ran from a bank's input
write register through five ``BUFx24`` of the 52-way write-mask fan-out and
four wire buffers across the core into the enable of the equalizer's clock
gate, which the tree clocks 260 ps before the bank register::

    Endpoint: equalizer/clock_gate.gate
      1713.8   data arrival time
      1274.0   data required time
      -439.8   slack (VIOLATED)

The decision write flag that this path decodes is now a register of its own
in ``tcd_bank`` (commit c6873ff). On the next tree the same gate missed by
92 ps, from the scheduler's write count, and after repair by 94 ps.

Scan hops and the fabric clock (runs 15 and 17)
===============================================

Of the 2,433 hold misses at FF after the first tree, most ended at a scan
input, on hops between flops of different clock leaves. Hold repair needed
4,285 buffers for them. The tree stage now stitches the chains again, each
column a leaf at a time in falling order of the leaves' mean latency, and
also puts 12 buffers at the root of ``hclk``, whose 73 registers otherwise
arrive 380 ps before the core's, which shift mode times against each other::

    tree: hclk, 12 buffers at the root, mean latency 551.9 ps against 544.5 ps of clk
    cts: chains stitched again by clock leaf, 366 unloaded buffers removed

The hold misses after the tree fell to 307 at SS and 540 at FF, and the hold
repair to 1,580 buffers. Shift mode then met hold with 306 more buffers.

Legalization (runs 17 to 19)
============================

Each legalization after the tree grew the wire length by 30% (run 17), and
setup fell from -64 ps at placement to -318 ps. New cells had been added to
the group of the region that they stood in. On a saved tree, legalizing
without that grew the wire length by 5%, and with it the legalizer spent
minutes placing every member of the groups again. The regions are inclusive,
so new cells now stay out of the groups.

Tree buffers in repair (run 19)
===============================

Repair after the tree had swapped 21 tree buffers to LVT, to speed up the
launch of critical paths, and the registers' latency at SS moved from
578.5-740.5 ps to 477.5-689.1 ps. Every clock driver is now dont_touch during
repair. A setup repair on the tree of run 20 then left -161 ps instead of
-260 ps, and no clock cell in LVT.

Clock gate enables at placement (run 20)
========================================

With ideal clocks the placement repair saw each clock gate clocked with its
registers, although the tree clocks it 150 to 300 ps earlier. Each gate now
gets a latency of -(70 + 45 n) ps during placement repair, n being the levels
of a tree of eight that its registers need. Placement then ends at -155 ps
instead of -64 ps, but the repaired tree is better.

Results
=======

=====  ============================  ===================  ============  ===============  ============
run    change                        setup after tree     hold misses   setup repaired   hold buffers
                                                          SS / FF       and legal
=====  ============================  ===================  ============  ===============  ============
15     first tree of this netlist    -439.8 ps, -14.9 ns  1,807/2,433   -299.6 ps,       4,285
                                                                        -35.1 ns
16     run 15 without gate buffers   -489.3 ps, -19.1 ns  1,908/2,476   not run          not run
17     new RTL, chains by leaf,      -317.9 ps, -47.9 ns  307/540       -307.4 ps,       1,580
       hclk root, groups joined                                         -17.9 ns
19     groups not joined             -281.0 ps, -17.3 ns  685/1,056     -320.2 ps,       2,201
                                                                        -14.2 ns
20     and gate latency at           -252.7 ps, -14.7 ns  673/1,054     -273.7 ps,       2,161
       placement                                                        -8.7 ns
=====  ============================  ===================  ============  ===============  ============

The wire length grew by 10% in the last legalization of runs 19 and 20,
after about 2,200 hold buffers. Run 21, the setup repair alone with the tree
kept out of it, was not legalized. What is left after run 20 is the
scheduler's dispatch choice into the enables of its reservation registers'
clock gates (-274 ps), the engines' ``alpha_start`` registers, behind their
clock gate, with three ``HB4xp67`` hold buffers of 180 ps each on their
setup path (-203 ps), and the read crossbar (-79 ps). Hold repair put those
buffers on the registers' inputs, because the gated branches arrive up to
200 ps later than the free tree at SS, so that the short paths into the same
inputs missed hold at FF.
