=========================
Racer-TCD specification
=========================

Design
======

Racer-TCD is the receive trellis decoder of an eight-port 1000BASE-T PHY. It
takes equalized PAM5 samples from two symbol lanes, decodes the 4D 8-state
trellis code of each port with a windowed max-log forward-backward recursion,
and delivers four PAM5 decisions per symbol on two decision lanes to the PCS.
Every accepted symbol leaves exactly L = 704 core cycles after it arrived.

The block is one flat level, ``racer_tcd``, implemented on ASAP7 with RVT and
LVT cells only. The core clock ``clk`` runs at 900 MHz and is closed at the SS
corner (0.63 V, 100 C). The fabric clock ``hclk`` runs at 300 MHz and serves
only the AHB-Lite register slave.

The ports, the register map and the behaviour seen at them are specified in
the interface specification. The unit boundaries and their cycle timing are
given in the microarchitecture notes.

Units
=====

=========================  ===============  ======================  ==================================================
unit                       module           count                   function
=========================  ===============  ======================  ==================================================
input stage and BMU        tcd_bmu          2, one per lane         registers the lane, drops symbols of disabled
                                                                    ports, computes subset metrics and nearest points,
                                                                    stamps the arrival time
branch-metric bank         tcd_bank         16, two per port        wraps one fakeregfile_64x64 and arbitrates its
                                                                    read and write ports
read crossbar              tcd_xbar_read    1                       any bank to any recursion unit, two register stages
window engine              tcd_engine       ENGINES = 2             one forward and two backward ACS units, one merge
                                                                    unit and one backward store
add-compare-select unit    tcd_acs          3 per engine            8 states, 4-way ACS, two-stage loop shared by two
                                                                    interleaved windows
backward store             tcd_beta_store   1 per engine            wraps one fakeregfile_128x64, four windows of
                                                                    32 steps
merge unit                 tcd_merge        1 per engine            32-branch sum and compare, uncoded bits, decision
                                                                    write to the bank
window scheduler           tcd_scheduler    1                       window tables, deadlines, dispatch, bank frames
latency equalizer          tcd_equalizer    1                       drives both output lanes exactly L cycles after
                                                                    arrival, keeps LATE and SLACK_MIN
AHB-Lite slave             tcd_ahb_regs     1                       32-bit slave on hclk, port enables, counters
wrappers                   tcd_ram_64x64,                           every macro, clock gate and synchronizer stands
                           tcd_ram_128x64,                          behind one of these
                           tcd_clock_gate,
                           tcd_sync,
                           tcd_reset_sync
=========================  ===============  ======================  ==================================================

ENGINES is a parameter of ``racer_tcd`` from 2 to 4, and its default is 2.
The macro count is 16 + ENGINES, which is 18 at that value. Three engines, as
first planned, would give 19 macros but place at about 64,000 cells, while
two place at about 52,000, nearest the 50,000 of the requirements. Two
engines carry the eight ports at about 71% of their capacity, and the bench
measures the reserve as SLACK_MIN.

Trellis code
============

The code is the 4D 8-state trellis code of IEEE 802.3 Clause 40. The PAM5
levels {-2, -1, 0, +1, +2} are split into the 1D subsets X = {-1, +1} and
Y = {-2, 0, +2}. Each 4D subset is the union of two 4-tuples of 1D subsets,
listed for the pairs A, B, C and D in that order.

======  ===============  ===============
subset  tuple 0          tuple 1
======  ===============  ===============
D0      X X X X          Y Y Y Y
D1      X X X Y          Y Y Y X
D2      X X Y Y          Y Y X X
D3      X X Y X          Y Y X Y
D4      X Y Y X          Y X X Y
D5      X Y Y Y          Y X X X
D6      X Y X Y          Y X Y X
D7      X Y X X          Y X Y Y
======  ===============  ===============

The encoder state is cs = (cs2, cs1, cs0), numbered 4 cs2 + 2 cs1 + cs0. For
the data bits Sd7 and Sd6 of a symbol, the parity bit is Sd8 = cs0, the
symbol's subset is D(4 Sd7 + 2 Sd6 + Sd8), and the next state is
cs0' = cs1 xor Sd6, cs1' = cs2 xor Sd7, cs2' = cs0. The branch index is
b = 2 Sd7 + Sd6. The table below is the trellis that the model, the RTL and
the testbench share; each entry gives the next state and the branch's subset.

=====  ==========  ==========  ==========  ==========
state  b = 0       b = 1       b = 2       b = 3
=====  ==========  ==========  ==========  ==========
0      0, D0       1, D2       2, D4       3, D6
1      4, D1       5, D3       6, D5       7, D7
2      1, D0       0, D2       3, D4       2, D6
3      5, D1       4, D3       7, D5       6, D7
4      2, D0       3, D2       0, D4       1, D6
5      6, D1       7, D3       4, D5       5, D7
6      3, D0       2, D2       1, D4       0, D6
7      7, D1       6, D3       5, D5       4, D7
=====  ==========  ==========  ==========  ==========

Branches leaving an even state carry D0, D2, D4 and D6, and branches leaving
an odd state carry D1, D3, D5 and D7. The four branches that enter one state
also carry subsets of one parity, so the minimum squared distance between
two paths is 4 level units squared. Every state reaches every state in two
steps, which the spread bound below relies on.

Branch metrics
==============

Sample scale
------------

A sample is a signed 8-bit two's complement number. The PAM5 level v is
nominally the sample 32 v, so the levels sit at -64, -32, 0, 32 and 64.

1D distances and nearest points
-------------------------------

For a sample a with magnitude ``m = |a|`` (m = 128 for a = -128), the distances
to the nearest point of each 1D subset are

* ``dX = |m - 32|``, and
* ``dY = min(m, |m - 64|)``.

Each distance is quantized to a 4-bit 1D metric, qX = min(dX / 4, 15) and
qY = min(dY / 4, 15), with the division rounding down.

The nearest points are kept as two bits per pair. The sign bit is 1 when
a < 0. The Y bit is 1 when m >= 32. The nearest X point is -1 when the sign
bit is 1 and +1 otherwise. The nearest Y point is 0 when the Y bit is 0, and
otherwise -2 or +2 by the sign bit.

4D subset metrics
-----------------

The metric of a tuple is the sum of the four 1D metrics that its pattern
names (0 to 60). The metric M(j) of subset Dj is the smaller of its two tuple
metrics, and its tuple choice bit is 1 only when tuple 1 is strictly smaller.
The best subset B is the lowest j with the least M(j). The relative metric of
Dj is R(j) = min(M(j) - M(B), 31), a 5-bit number, and R(B) = 0. The 16
tuples cover all 16 patterns of X and Y, so M(B) is the sum of the per-pair
minima of qX and qY. Checked over every combination of 1D metrics, R(j) never
exceeds 16, so the clamp at 31 never acts and the spread bound below holds
with room.

Bank entry
----------

The BMU writes one 64-bit entry for each accepted symbol.

===========  ======  =========================================================
bits         width   content
===========  ======  =========================================================
63:54        10      arrival time, the core cycle count modulo 1024
53:46        8       nearest-point bits, pair A in 47:46 (Y bit 47, sign 46)
45:38        8       tuple choice bit of Dj in bit 38 + j
37:35        3       best subset B
34:0         35      relative metrics, field i (bits 5 i + 4 : 5 i) holds
                     R(B xor (i + 1)) for i = 0 to 6
===========  ======  =========================================================

When the merge unit decides the symbol, it writes the four 3-bit decisions
into bits 11:0 under the write mask (pair A in bits 2:0). Every other bit,
the arrival time among them, is kept.

Recursions
==========

Metrics are costs, so each recursion keeps the least sum. This is the max-log
recursion on negated log-likelihoods. A state metric is an 8-bit number
modulo 256, and two metrics are compared by the sign of their difference
modulo 256, taken as a signed 8-bit number. The branch metric of a branch is
the relative metric R of its subset.

* Forward: alpha(k + 1, n) is the least alpha(k, s) + R(k, j) over the four
  branches (s, b) that enter state n, where j is the subset of the branch.
* Backward: beta(k, s) is the least beta(k + 1, n) + R(k, j) over the four
  branches (s, b) that leave state s, where n is the branch's next state.

Spread bound
------------

Every state metric is the least cost over paths that start from equal
metrics, and every state reaches every state in two steps with branch
metrics of at most 31. Two steps after equal metrics, no metric can exceed
the least metric of that time by more than 2 x 31 = 62, because the best
state two steps earlier reaches every state for at most 62 more. In the first
step the spread is at most 31. The spread therefore never exceeds 62, which
is below 128, so the modulo comparison always orders metrics as plain
arithmetic would. Ties give equal values, so the state metrics do not depend
on how a tie is resolved.

Merge
-----

The merge unit decides symbol k from alpha(k, s), the subset metrics R(k, j)
and beta(k + 1, n). Before the sums it takes every metric relative to state
0, alpha'(s) = alpha(k, s) - alpha(k, 0) and beta'(n) = beta(k + 1, n) -
beta(k + 1, 0), each as a signed 8-bit difference modulo 256, which lies in
-62 to 62 by the spread bound. The 32 sums alpha'(s) + R(k, j) + beta'(n)
lie in -124 to 155 and are compared as plain signed 10-bit numbers. The 32
sums can spread by up to 155, so they cannot be compared modulo 256.

The best branch is the one with the least sum, and among equal sums the one
with the lowest index 4 s + b. Its subset Dj, the tuple choice bit of Dj and
the nearest-point bits give the decision of each pair: the nearest X point
where the chosen tuple names X for the pair, and the nearest Y point where it
names Y. A decision is a 3-bit two's complement number from -2 to +2.

Windows
=======

Each port's accepted symbols are numbered in order by the port's write count
k. A window is 32 consecutive symbols of one port. The first window after a
core reset starts at the port's first accepted symbol, and each window starts
at the symbol after the previous window's last, except after a close by the
port enable (below).

The backward recursion of a window that starts at symbol w runs from
beta(w + 56) with all metrics 0 down to beta(w + 1), over the window's 32
symbols and 24 symbols of acquisition beyond them. That is 55 steps, of which
the last 32 produce beta(w + 32) to beta(w + 1), which are stored. The
forward recursion of a port is continuous: a window starts from the metrics
that the port's previous window ended with, alpha(w, s). It starts from all
metrics 0 after a core reset and after a window that was closed early.

Dispatch and deadline
---------------------

A symbol is written to its bank exactly 5 cycles after the cycle in which it
arrived at the input pins. A window is dispatched when its 56th symbol
(w + 55) is written, or when its deadline passes, whichever comes first. The
deadline is the cycle 406 after the arrival of the window's first symbol, and
a 56th symbol written in that cycle takes precedence over the deadline. In
terms of arrival times, a window is full when its 56th symbol arrives at most
401 cycles after its first.

The deadline allows for a port at -100 ppm (7.2 cycles a symbol), three cycles
of lane wait and the rounding to whole cycles: 55 intervals take at most 399
cycles. Normal traffic therefore never reaches the deadline, and only a port
that stops does.

Early close
-----------

A window dispatched by its deadline, or closed by a falling port enable, is
closed early. It holds only the symbols written by then, which may be fewer
than 56, or even fewer than 32. Symbols that were not written are treated as
symbols whose eight relative metrics are all 0, so the backward recursion
passes over them without a change and starts in effect at the last written
symbol. A closed window's decisions cover only its written symbols.

A falling port enable closes the port's open windows at once, in window order:
the window that holds the port's last accepted symbol and, if that symbol is
among its first 24, the previous window too, whose acquisition was not
complete. The close falls in the cycle in which the first symbol that the
enable drops would have been written, and a window whose deadline falls in
that cycle or earlier is closed by its deadline. The next symbol accepted
after the enable rises again starts a new window. An early close ends the
port's forward chain, so the port's next window starts its forward recursion
from all metrics 0. A window closed by its deadline with more than 32
written symbols leaves the next window open, and that window keeps its
symbols and its own deadline.

Memories and bank access
========================

=====================  =====  ==========================  ==============
macro                  count  use                         entry
=====================  =====  ==========================  ==============
fakeregfile_64x64      16     branch-metric banks         one symbol
fakeregfile_128x64     2      backward store              one step
=====================  =====  ==========================  ==============

Port p writes symbol k to slot k mod 128. Even slots are in bank 2p and odd
slots in bank 2p + 1, at address (k mod 128) / 2. A recursion that steps
through consecutive symbols thus alternates banks. A slot is written again
128 symbols later, about 920 cycles, well after its decision has left.

Each bank read port runs a fixed four-cycle frame, counted from the core
reset by a free-running cycle counter. With b = k mod 2 the bank of symbol
k within its port and s the parity of the ACS slot that runs the pass, a
backward pass reads its port's bank b in the cycles where (cycle mod 4) =
2 b + s, and a forward pass where (cycle mod 4) = (2 b + 2 + s) mod 4. A port
has at most one backward and one forward pass in flight, so the two never
meet on one bank, and two phases of every frame stay free for the
equalizer. Recursion units prefetch two steps ahead.

The scheduler keeps a write count (slot and lap) for each port, cleared by the
core reset, and nothing reads a slot that has not been written in the current
lap. No slot is read in the cycle in which it is written.

On the write port, input writes have priority. Each bank holds one pending
decision write, which is enough because a bank receives at most one decision
every four cycles and at most one input symbol every eight.

The backward store of an engine holds four windows of 32 entries. Entry
32 u + r - 1 of window u holds beta(w + r) for r = 1 to 32, eight states of
8 bits, state 0 in bits 7:0.

Engines and scheduling
======================

Each ACS unit runs two windows interleaved, one step every two cycles each,
on the two cycle parities. The add, four-way compare and select loop does not
close in one 1.111 ns cycle without SLVT cells, so it is split into two stages
and shared by two windows.

A backward pass always takes 55 steps, 110 cycles, even for a window closed
early: its missing symbols are idle steps at the start. The store has one
write port, so the two backward units of an engine alternate on each parity.
While one unit stores the last 32 steps of its pass, the other acquires the
next window. An engine thus offers two backward lanes (parity 0 and 1), each
able to start a pass every 64 cycles, and two forward slots. It peaks at one
decision per cycle.

The forward pass of port p runs in engine p mod ENGINES, and the forward
metrics of each port are kept in that engine's forward unit. The backward pass
of each window runs in the same engine, so each merge unit reads only its own
engine's store. A store has one read port, which serves one forward window on
each cycle parity. When the scheduler starts a backward pass on a lane of
parity s, it reserves with it a store window and the forward slot of parity s
in the same engine for the 64 cycles after the pass ends. The forward pass
then starts at once and is the only reader of that store on parity s. The
store window is held from the start of its backward writes to the end of its
forward reads.

A lane in another engine would never be used. A window must wait for the
forward slot of its parity in the port's engine in any case, and the lane of
that parity in the same engine is reserved and freed together with that slot,
64 cycles from each dispatch. Whenever the forward slot is free, the lane is
free too, so a pass gains no cycle from another engine's lane.

A port has at most one backward pass in flight, and its passes are dispatched
in window order. Because every backward pass takes 110 cycles and the forward
pass follows it at once, a port's forward pass always starts after its
previous forward pass has ended, and its forward metrics are ready. When
several windows are ready in one cycle, the scheduler serves the lowest port
number first.

A falling enable closes up to two windows of a port, and a window that its
56th symbol closed can still wait for dispatch, so three windows of a port
can wait after a disable. A fabric reset soon after a re-enable closes one
more. The scheduler therefore keeps four ready windows a port, in the order
in which they closed. With two engines, four are reached when another port
of the same engine was disabled shortly before, so that its windows hold the
engine's slots while the full window waits. A fifth would need the full
window to wait about 290 cycles for dispatch, and no case of the design
review or of the scheduler stress reached it.

Between two disables at least 512 cycles apart, as the interface
specification requires, a port accepts at most 72 symbols, so on average at
most three of its windows close in 512 cycles. An engine of four ports then
starts at most 12 windows in 512 cycles against the 16 that its two forward
slots allow. With disables 256 cycles apart the two engines would be fully
loaded, and the wait for dispatch would grow without bound. The wait after a
fabric reset keeps the resets from closing windows faster than the disables
do.

Latency
=======

L is a constant of the design, set to 704 cycles from the budget below. The
worst symbol is the first of a window, which waits for 55 later symbols of
its port.

==============================================================  ======
step                                                            cycles
==============================================================  ======
55 later symbols arrive (-100 ppm, three cycles of lane wait)   401
input register, BMU and bank write                              5
wait for a backward lane with its store window and forward      64
slot, all eight ports aligned
frame phase, crossbar and prefetch                              7
backward pass                                                   110
forward step, store read, merge and decision write              16
equalizer read-ahead                                            8
total                                                           611
==============================================================  ======

The 93 cycles between the total and L are kept in reserve. The wait row holds
in steady traffic, in which at most eight windows are ready together and each
engine's two forward slots free a place every 64 cycles. A disable can close
two windows of every port at once, and the window with the oldest first
symbol then waits at the head of its port's queue while the other ports of
its engine take their turns. Under the enable rules the scheduler stress
(run 84) measured at most 486 cycles from a window's first arrival to its
dispatch, 16 more than the rows above allow, which the reserve covers. The figure of the sustained run
is the least SLACK_MIN, which measures what is left of the reserve.

The equalizer reads a symbol's decision from its bank 8 cycles before the
symbol is due and drives it on an output lane exactly at arrival + L. A
decision that is not written by then is still delivered at its time, with
the bank's stale metric bits as its value, and is counted in LATE.

Clocks, resets and modes
========================

=======  =====  =========  ==================================================
clock    port   period     domain
=======  =====  =========  ==================================================
clk      clk    1.111 ns   everything but the AHB slave
hclk     hclk   3.333 ns   AHB slave and its registers, asynchronous to clk
=======  =====  =========  ==================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks, with
5% OCV. Setup is closed at SS and hold at SS and FF.

Every register has a synchronous reset or none, because ASAP7 scan flip-flops
have no asynchronous reset. ``hresetn`` is deasserted by the system on an
``hclk`` edge, so it is used directly as the fabric's synchronous reset and
timed as an ``hclk`` input. ``rst_n`` may change at any time. It passes a
two-stage ``tcd_reset_sync`` and two distribution stages, so the core sees it
four ``clk`` edges late, on assertion and on release. With ``test_mode`` high
the pin drives the core reset directly.

A core reset alone clears all decoding state, counters and write counts.
Symbols in flight are lost, the input lanes are ignored and the output lanes
stay invalid until it ends. A fabric reset alone clears the registers, so
every port enable falls and each port drains as if software had disabled it.
The exact cycles are given in the interface specification.

======  ====================================  ==================================
mode    clocks                                held by case analysis
======  ====================================  ==================================
func    clk 1.111 ns, hclk 3.333 ns           test_mode = 0, scan_en = 0
shift   clk and hclk at 10 ns                 test_mode = 1
======  ====================================  ==================================

In ``shift`` mode ``scan_en`` is free, so the same mode times shift, slow
capture, the reset bypass and the scan-enable tree. A capture pulse clocks one
domain at a time.

Scan is full. Sixteen chains are stitched by location after global placement,
and again by clock leaf after the clock tree, chains 0 to 14 on ``clk`` and
chain 15 on ``hclk``, so no chain mixes clocks.
No chain ends on a synchronizer's first stage. Clock gating is by
``tcd_clock_gate`` around each ACS unit, merge unit, BMU and the equalizer, in
front of each register file's ``rclk`` and ``wclk``, and by synthesis on
register enables. The gates' test enable is driven by ``scan_en``, so that
capture observes the functional enables, and both clocks of every register
file run in shift.

A register file's read clock runs only in a cycle with ``read_enable`` and its
write clock only in a cycle with ``write_enable``, because the macros' view
charges 1.345 pJ on each edge of either pin. Both enables are registers or an
OR of two registers in the wrapper, and both are cleared by the core reset, so
a macro sees no clock edge in reset. The two gates of a macro are
``ICGx8DC`` cells, strong enough to drive the 25 fF macro pin in about 47 ps
at SS. Read and write still meet at the same cycle edge, so the macro's rule
on a read of the word being written is unchanged, and the bank and store
assert that no slot is read in the cycle it is written. In the bench's
workload a bank reads in 0.327 of the cycles and writes in 0.139, and a store
reads in 0.555 and writes in 0.553. A backward step writes the store only for
an entry below the window's symbol count, so a window closed early at its
deadline writes no entry that the forward pass will not read.

Floorplan
=========

The outline is a rectangle near 2:1, long east-west, sized for 52% starting
utilization. Data flows west to east, and the banks sit above and below the
engines, so the read crossbar runs mostly north-south. Scripts find macros and
regions by query (master name and instance path) and compute every
coordinate from the core box and the macro sizes. Heights below are from the
die's lower edge.

Outline
-------

The floorplan script sizes the core from the synthesized netlist, each scan
flop counted as the flop that it replaced. Release 1.1.1's netlist has
7,092 um2 of standard cells and 4,307 um2 of macros, which need 21,921 um2 of
core at 52%. The row count is taken from a 2:1 core and moved to 4 modulo 8,
which puts the pins of the mirrored north banks on M4 tracks, and the width
follows from it. The core is 388 rows of 0.27 um (104.76 um) by 3,874 sites
of 0.054 um (209.196 um), 21,915 um2 at 52.0% and an aspect ratio of 2.00.

A margin of 4.32 um on every side holds the supply ring, so the die is
217.836 by 113.4 um (24,703 um2). The ring takes 4.3 um of it, an offset of
1.9 um from the core, two rings of 1.0 um and 0.4 um between them. Every
macro has a halo of 1.08 um, four rows, in which no row is left. Tap cells
stand every 25 um.

Macros
------

=========================  ===========  =====  ===============================  ==========================
macros                     size, um     count  place                            orientation
=========================  ===========  =====  ===============================  ==========================
banks of ports 0 to 3      8.36 x 28.0  8      flush with the north edge,       R180 west, MX east
(``fakeregfile_64x64``)                        81.08 to 109.08 um
banks of ports 4 to 7      8.36 x 28.0  8      flush with the south edge,       MY west, R0 east
(``fakeregfile_64x64``)                        4.32 to 32.32 um
stores                     8.36 x 33.6  2      middle of its engine's slice,    R0, pins to the west
(``fakeregfile_128x64``)                       39.89 to 73.49 um
=========================  ===========  =====  ===============================  ==========================

The two banks of a port are a mirrored pair whose pin edges face one shared
channel, which holds their wrapper registers. The channel's rows must meet an
M9 strap of each supply net, so they are at least the strap pitch plus one
strap, 8.08 um, rounded up to 8.10 um of sites, or wider where the wrappers
need it at 55% density. With the halos the channel is at least 10.26 um and a
pair at least 26.98 um wide. The four pairs of each row are centred in equal
quarters of the field between the BMU and equalizer columns, and the script
stops if a pair and its halos do not fit its quarter.

The bank rows and their halos leave a middle band from 33.40 to 79.92 um
(46.52 um) for the engines. Each store is centred in it, with 6.4 um of rows
above it and 6.5 um below, and faces the backward units to its west.

Regions
-------

=============  ======================================  ========================================
region         area                                    cells
=============  ======================================  ========================================
``bmu``        full-height column on the west edge,    ``bmu0``, ``bmu1``
               at least 10.8 um wide
``equalizer``  full-height column on the east edge,    ``equalizer``
               at least 10.8 um wide
``engine_N``   slice N of the middle band, with its    every standard cell of
               store, and the parts of the strips      ``engine_array[N]``
               between bank pairs that centre in it
=============  ======================================  ========================================

The columns are sized for 55% density, with 10.8 um at least, so that the
legalizer can still place the buffers that repair adds there. The engines
split the band into equal slices. Each engine region reaches up and down into
the strips between bank pairs whose centres fall in its slice, a quarter of
the strip's 29.08 um depth or as deep as its density needs. The rest of each
strip, next to the banks, holds the scheduler, the AHB slave and the
bank-side crossbar stage. Every region starts at 55% or less.

The regions are fences during global placement only. Their groups are
removed at the start of the resize stage, because the legalizer otherwise
moved tree, hold and repair buffers out of the regions that they served. The
regions stay in the database, and the floorplan check holds what stands in
each to 60%. Global placement runs at a density of 0.55. Run 41's floorplan
check measured 61.1% of the core placed and 43.8 to 59.6% in the regions.

Pins
----

Symbol pins are on the west edge and decision pins on the east edge, on M4.
The AHB-Lite, clock, reset and scan pins are on the south edge on M5, the
clocks and resets within 4 um of the centre, scan and test pins west of it
and AHB-Lite east of it, each group at least 6 um from the centre. Signals
route on M2 to M7 and the clock tree on M4 to M7.

Clock tree
==========

The tree is built after placement repair, with RVT buffers only
(``BUFx4``, ``BUFx8`` and ``BUFx12``, a ``BUFx12`` at the root) and its wires
estimated at the resistance of M5. It is rooted at the ``clk`` and ``hclk``
pins in the middle of the south edge. The tree is balanced by its structure,
so that a register behind a clock gate and a free register sit at the same
depth. The steps are these:

1. The CLK pins of the two clock gates of each of the 18 macros are taken off
   the clock net, because the builder puts macros on a tree of their own and
   ignores their latency.
2. Every clock gate with more than 16 loads, or with loads spread over more
   than 30 um of half perimeter, is cloned, once for each group of its loads
   by location, and each clone stands at the centre of its group. The groups
   are cut in halves along the longer side of their box until they are of
   even size. A gate of a whole unit otherwise got a deep branch and was
   clocked 300 to 400 ps ahead of its registers, which its enable paid for,
   and a gate of more loads or a wider spread misses the clock slew limit.
3. Every register clock gate becomes an ``ICGx8DC``, which drives its loads
   without buffers below it (49 ps at SS into 30 fF). A gate behind another
   gate, as in the equalizer, becomes an ``ICGx5``, whose clock pin loads the
   gate in front of it with 2.1 fF rather than 5.6 fF. Behind the synthesized
   ``ICGx1`` the builder had added three levels of buffers, and the gated
   registers arrived 107 ps after the free ones.
4. The free registers of each clock port are put behind ``BUFx12`` leaf
   buffers of their own, in groups of 16 by location. The builder then takes
   a free group's buffer as a leaf, as it takes a gate, so that both kinds of
   register arrive one cell delay after their leaf.
5. The builder is given only the two port nets, so that it adds nothing
   behind a gate or a free group's buffer. It clusters leaves of at most 4
   sinks within 20 um and keeps buffers off the macros. Every leaf buffer
   that drives a clock gate then becomes a ``BUFx12``, because a gate's
   clock pin loads it with 5.5 fF, twelve registers' worth. Gated and free
   registers share the tree down to the leaves. When the builder gave the
   free registers a tree of their own, a path between a gated and a free
   register shared no clock cell below the port, and the derates took about
   32 ps of hold at FF from it (2,602 hold buffers in run 39 against 1,070
   in run 40).
6. The trunk nets, those that drive only buffers, get a rule of double
   spacing at the layers' own width and keep it through global and detailed
   routing. Wider spacing keeps signal coupling off the nets that carry a
   large part of the tree's load. The kit forbids a width of twice the least
   on M4 to M7 (M4.W.3 and the like), so the trunk is not widened. The nets
   from the clock ports to the root buffers keep default rules, because the
   port pins stand at the least pitch and a wire at double spacing has no
   room beside them. The rule and
   every clock net use M4 to M7, because M2 and M3 carry the cells' pin
   access and are the most crowded layers, and M8 and M9 carry the supply
   mesh.
7. A clock gate whose registers still arrive more than half a pad buffer
   after the target below is fed by a ``BUFx4`` of its own from an earlier
   net of its branch. Only a few gates need it, because each such feed loads
   a trunk net. Fed this way, all 269 gates of run 57's tree put the free
   registers 330 ps later.
8. Every branch whose leaves arrive early is padded with ``BUFx12`` buffers,
   as high in the tree as the branch allows, up to the 97th percentile of the
   ``clk`` register arrivals. ``hclk`` is padded to the same arrival, because
   the shift mode times the two clocks against each other.
9. The two gates of each macro get a ``BUFx6f`` beside them, fed from the
   latest free-running ancestor of the wrapper registers' leaf net at which
   both macro clock pins arrive at least 60 ps ahead of those registers
   (``EARLY_MACRO_CLOCK_PS``). Buffers of about 30 ps each at SS in front of
   it take up the rest, never more than keeps the offset, and the stage stops
   if either pin of a macro is less than 50 ps ahead. The early clock lets
   the macros' inputs meet their hold requirement without buffer chains, and
   their read paths gain the same margin.
10. The scan chains are stitched again a clock leaf at a time, so that only
    hops between leaves can miss hold. Within each run of four leaves in
    chain order the latest leaf comes first, so that a hop inside a run goes
    from a later clock to an earlier one.

The cells that drive clock nets are kept out of every repair after the tree,
because a swap to LVT moved whole branches by up to 100 ps. The clock gates
alone are open to the repairs, which must buffer their enable nets.

The ECO stage repairs setup at SS to 25 ps and hold at SS and FF to 12 ps,
above the release's margins of 20 ps and 10 ps, because the nets that a
round routes again come out longer than the repair estimates, and the
sign-off also times TT, which the flow does not. Its hold repair frees
``scan_en``, so that the shift paths into the scan enable and scan data pins
are repaired with the function paths.

Where sizing leaves a path into a register below the setup margin, the
register gets a ``BUFx12`` of its own in front of its clock pin, up to three
in a chain in one round. Each buffer, about 25 ps at SS, stays only where
the least setup slack of the register's paths in and out rises and the hold
slack of its data pin stays at 12 ps or more at SS and FF. A register on a
path from an input port or to an output port is never moved, because the
sign-off measures the port skew on those registers, and never where the
register would then arrive after the latest register of the round's start.

The tree is balanced on estimated wires, and the routes move whole branches
against each other, by up to 18 ps in run 85 (``runs/r19_latency_spread.rst``).
Each round therefore measures the
``clk`` leaf nets on the extracted wires, and a leaf with a register more
than 50 ps ahead of the latest register (``ECO_LATENCY_SPREAD_PS``) gets a
``BUFx12`` pad in front of its clock gate or leaf buffer. The pad stays only
where the leaf's registers stay at or before the latest register, their
setup stays above the margin, and their data inputs keep 12 ps of hold or
the setup that the hold repair needs. The release bounds the routed spread
at 60 ps, so the 10 ps between the two leave room for the pads' own routes.

The ECO runs three rounds, then the mends below, and then one more round in
a stage of its own, which repairs what the mends changed.

The mends act on the routed database. A gate group that ends over the
tree's 30 um span and whose clock pins read more than 66 ps of slew at SS on
the extracted wires gets a copy of its gate for the part of its loads
beyond the widest gap, because such a group can break the 60 ps clock
slew limit at TT. The nets at the deck's rule markers that the
configuration lists are routed again, with V1 kept out around each marker
while they are routed.

The figures of the tree as built in run 78, the build of release 1.1, and
in run 86, the build of release 1.1.1, stand beside release 1.0's (run 57)
and run 70's, the first run of a tree balanced by its structure.

================================================  ==============  ==============  ==============  ==============
figure                                            1.0 (run 57)    run 70          1.1 (run 78)    1.1.1 (run 86)
================================================  ==============  ==============  ==============  ==============
clock gates after the split                       269             347             547             546
``clk`` padding buffers                           1,103           403             559             377, and 14
                                                                                                  ECO pads
free registers' leaf buffers, ``clk``             none            113             169             184
``clk`` latency at SS after the tree, mean        519.3 ps        416.5 ps        381.7 ps        390.4 ps
``clk`` latency at SS, routed, after the ECO      480.7 to        325.7 to        337.2 to        363.1 to
                                                  574.5 ps        418.0 ps        395.0 ps        412.9 ps
hold buffers of the tree stage, func and shift    1,070 and 89    548 and 65      575 and 55      606 and 49
trunk nets with their rule after routing          none            19 of 19        27 of 27        26 of 26
port skew at SS, sign-off (limit 0.056 ns)        0.051 ns        n/a             0.032 ns        0.030 ns
clock slew at TT, sign-off (limit 60 ps)          52.4 ps         n/a             58.9 ps         41.1 ps
================================================  ==============  ==============  ==============  ==============

Run 70's routed latency is before its ECO, and its port skew and clock
slew come from run 71's trial sign-off of its database (0.031 ns and
106.8 ps with 321 pins over the limit). Run 70's tree failed the clock slew
limit because its k-means split let a gate drive up to 57 registers, and the
builder's ``BUFx8`` leaves drove up to eight gates. The even split, the
bound on the loads' spread and the ``BUFx12`` leaves above the gates brought
the worst clock pin at SS on the tree stage's estimated wires from 107.6 ps
to 59.1 ps (``runs/r14_release_1_1.rst``).

The routed ``clk`` arrives about 28 ps ahead of ``hclk`` at SS in run 78.
The shift mode times the two clocks against each other, so the padding of
``hclk`` must follow the routed ``clk``.

Power grid
==========

Supply straps run only on M8 and M9, so that M3 to M7 are left to the signals
but for the via stacks. The block's supply pins are its M9 straps, which the
chip feeds from its Pad grid.

=============================  ======  =============================================
shape                          layer   size and place
=============================  ======  =============================================
cell rails                     M1, M2  0.018 um, each net every 0.54 um
core straps                    M9      1.6 um, VDD and VSS in turn 3.24 um apart,
                                       each net every 6.48 um, over the whole die
                                       height (31 VDD, 32 VSS)
ring                           M8, M9  1.0 um, 0.4 um apart, 1.9 um outside the
                                       core
rail straps                    M8      0.144 um over every M2 rail, of its net,
                                       0.126 um apart, ending 0.128 um short of
                                       the macro stripes
rail stacks                    M2 to   at each crossing of a rail with an M9
                               M9      strap of its net, four cuts wide on V4 to
                                       V8 and two cuts wide on V2 and V3
macro stripes                  M8      over each M4 supply stripe of a register
                                       file, of its net, 0.48 um over the banks
                                       and 0.256 um over the stores
macro stacks                   M4 to   one at the middle of each macro stripe, six
                               M8      cuts wide, with extra V5 cuts
=============================  ======  =============================================

Straps and sizes
----------------

A bank's M4 stripes span 8.168 um across the macro (a store's 8.264 um). For
a whole M9 strap of each net to lie over the stripes wherever the macro
stands, the pitch of one net plus one strap width must not exceed that span.
With 1.6 um straps the pitch can be at most 6.568 um, and 6.48 um leaves
0.088 um to spare (6.48 + 1.6 = 8.08 um). A pitch equal to the span would leave some
macro places with only part of a strap of one net over the stripes. The same
rule sizes the rows of the channel between a bank pair.

A bank's stripes alternate every 0.768 um and a store's every 0.384 um. Each
macro stripe is the stripe spacing less 0.128 um wide, at most 0.48 um, so
neighbouring M8 stripes stay 0.128 um or more apart. The stripes' phase
differs between the two masters and with the row flip, so there is one macro
grid for each master and phase, found from the placed macros' own pins. Each
macro stripe joins every M9 strap of its net over the macro with a V8 array.

The rail straps join the M9 straps of each net into a mesh across the rows,
through the rail stacks, whose M8 pads lie within them. They are drawn by
the grid script, because pdngen would join M8 rails to M2 all along each rail
and fill M3 to M7.

Stacks
------

A rail stack carries a few microamperes. Its cuts are at a pitch of 0.114 um
and four wide from V4 to V8, because across the whole strap its M7 pad broke
the deck's 640 nm width limit, and at five cuts its M5 and M7 pads were even
multiples of the layers' minimum widths. Below M4 it keeps its two middle
cuts, so its M3 pad covers four M3 tracks instead of ten. With four cuts down
to M2, the router of run 41 left 25 shorts and 6 spacings onto these pads.
Where an M9 strap stands partly outside a macro's halo, the macro stripes
reach over the rows beside it, and the rail stacks on that strap that come
within 0.128 um of a stripe on M8 are removed. Each such rail keeps a stack
6.48 um away on the next strap of its net. The design review counted 309
rails with a stack removed on run 32's grid, 205 by the grid script and 104 by
pdngen.

A macro stack joins its M8 stripe to the M4 stripe with cuts at a pitch of
0.08 um, six wide, which keeps its M5 pad within the deck's 480 nm. The kit's
via rule allows one V5 cut on a minimum-width M5 pad, at 11.8 ohm, which was
most of the stack's resistance. The grid script adds copies of that cut every
0.08 um to either side, as far as the stack's M5 pad reaches (five cuts in
all). Their via has an M6 pad only as tall as the cut, as in the kit's VIA56,
because pdngen's 54 nm pad made the merged M6 pad wide under the spacing table
(72 nm), and the router left 41 such spacings at the two stores in run 41.
From an M9 strap to a bank's M4 stripe the V8 array, the stripe and the stack
add about 8.2 ohm, 4.3 mV at the 0.53 mA of a stripe at the sign-off's power
(design review, supply grid section, on run 32's grid).

The two-cut rail stacks and the narrow V5 pads (commit d469052) came after
run 41 and have not been through a recorded routed run.

Feed and drop
-------------

The requirements' 3% of static IR drop is shared between the levels. The
block may drop 2% on each net, from the Pad crossings to the cell and macro
pins, and the chip's grid 1% up to the crossings. The sign-off models the
chip's Pad straps as ideal feeds at every crossing with an M9 strap of the
same net. ``FEED_PITCH``, ``FEED_VDD`` and ``FEED_VSS`` in
``flow/config.mk`` put them every 25 um for each net, VDD from 6.25 um and
VSS from 18.75 um, and ``make flow-sources`` writes the crossings into
``[power.sources]`` of the sign-off configuration, 160 for VDD (five straps)
and 132 for VSS (four straps). Each Pad strap lies 12.5 um from the nearest
strap of the other net.

Each register file gets its Liberty power at the workload and the 2 mW that
the requirements assume (``MACRO_MW``), about 7 mW in all. In run 24's
sign-off the 18 macros drew 126 of the block's 154 mW in 4,300 um2, about
10 mA from each net each. The grid is held to its share at that power, which
covers the 2 mW of the requirements.

====================================================  =======  =======  ====
figure                                                VDD      VSS      run
====================================================  =======  =======  ====
``make flow-drop`` estimate after placement repair    1.10%    1.15%    32
sign-off ``ir``, routed                               1.10%    1.22%    41
block's share                                         2%       2%
====================================================  =======  =======  ====

The pitch of 25 um follows from the bank rows. With bumps on a 50 um grid for
each net a bank row is up to 30 um from one net's bumps, and the estimated
drop stayed at 9% to 12% whatever the grid (runs 30 to 32). With Pad straps
every 50 um the estimate on VSS was 7.6% (run 31), and with every other strap
of a 25 um grid fed, 3.56% (design review, case G2).

Budgets
=======

=====================================================  =============
unit                                                   cells, planned
=====================================================  =============
two BMUs and input stage                               3,000
bank wrappers and write path                           2,000
read and store crossbars                               5,000
scheduler                                              2,000
equalizer                                              1,500
AHB slave, registers, synchronizers                    1,000
three engines of 12,000                                36,000
total                                                  50,500
=====================================================  =============

ENGINES is set to the value from 2 to 4 whose placed cell count comes nearest
50,000, with the growth from scan, tree and repair measured at the first
placement. The measured counts are kept in the run records.

Revisions
=========

Release 1.1.1 mends two faults of release 1.1 and keeps its ports, registers
and ID. The scheduler keeps four ready windows a port (see "Engines and
scheduling"), and a CLEAR's response follows the core's own answer, as the
interface specification's AHB-Lite behaviour gives. The interface's rules
for disabling ports changed with it. Release 1.1.1 is a new layout of the
whole block from the mended RTL, in an outline sized for it at 52%.

Revision 1.2 adds the COLLIDED register and CLEAR bit 11 and changes the ID,
as the interface specification's Revisions section gives. Nothing else of
the function changes. It was made as a functional ECO on release 1.1's
routed layout, so that release 1.1's cells keep their places and only the
nets that the change touches are routed again. The ECO's patch and scripts
stay in ``eco/`` and run from commit 553d970, whose RTL is release 1.1's.
They are not part of this commit's build, because the mended RTL is no
longer the ECO's start. A layout made by that ECO lacks the mends of release
1.1.1 and is not to be released, so revision 1.2 is to be made again from
release 1.1.1. The steps below describe the ECO as it ran at 553d970.

At that commit, release 1.1's RTL, bench, vectors, model and flow stay in
``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``flow/``, and make still
builds release 1.1's layout from them. The change is ``eco/collided.patch``. make copies
those folders into ``build/racer_tcd_eco1/source``, applies the patch to the
copy, and synthesizes the copy with release 1.1's synthesis script and
settings. The ECO's sign-off configuration, ``signoff/racer_tcd_eco1.toml``,
reads the copy and the ECO's layout.

In the RTL, lane 1's branch-metric unit registers a valid collision as
``symbol_collided`` beside ``symbol_dropped``, and the register unit counts
it in COLLIDED at the same edge as DROPPED counts the dropped symbol.
COLLIDED is read through the existing handshake and cleared by CLEAR bit 11,
and its reset and clear sit under its count enable, so that synthesis gives
it a clock gate of its own. COLLIDED is kept out of the array that the other
counters are read from, because synthesis names those counters' flip-flops
by their place in it.

The ECO stage has these steps, each in a session of its own.

1. ``eco/derive_change.py`` compares the patched RTL's synthesized netlist
   with release 1.1's final netlist. Registers are paired by name. Both
   netlists are simulated on random vectors, and every endpoint whose
   function differs has its new cone copied back to the first net that the
   1.1 netlist already has. The change is proved on the changed endpoints
   with Yosys SAT before it is written, and each counterexample goes back
   into the vectors for the next derivation. A 1.1 cell that loses its loads
   is left in place, so that no 1.1 cell is removed.
2. ``eco/insert.tcl`` applies the change to release 1.1's final database.
   Each new cell takes free sites near its pins, with every 1.1 cell locked,
   and fill is removed only under new cells. New flip-flops become scan
   flip-flops and are stitched into a chain of their own clock by cutting
   the nearest link. The new clock gate becomes the tree's gate cell, takes
   ``scan_en`` as its test enable, and is hung on a nearby branch whose
   driver stays within the tree's load and span rule.
3. ``eco/rounds.sh`` routes the nets that the step before changed, extracts
   the layout, and repairs it on the extracted wires. The margin step buffers
   the stage's own pins within 10% of a slew or capacitance limit, setup is
   repaired by sizing the change's cells only, and hold by buffers, in the
   function mode and then in the shift mode. The rounds end with the first
   round whose repairs change nothing.
4. Release 1.1's final stage fills the gaps again and writes the database,
   DEF and netlist, and the stream rule writes the GDS.
