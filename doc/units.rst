============================
Racer-TCD microarchitecture
============================

This document gives the boundary of each unit and its cycle timing. The
function is defined in the specification (doc/plan.rst) and the ports of the
block in the interface specification (doc/interface.rst).

Conventions
===========

Every unit in the ``clk`` domain takes ``clk`` and ``core_reset``, which is
active high and synchronous. ``scan_en`` reaches every ``tcd_clock_gate`` as
its test enable. A signal "in cycle t" is the value held between edge t and
edge t + 1, and a register loaded from it changes at edge t + 1.

The package ``tcd_pkg`` holds the trellis table, the bank entry fields and
the functions that every unit shares:

* ``next_state(s, b)`` and ``branch_subset(s, b)``, the trellis table,
* ``relative_metrics(entry)``, the eight 5-bit R(j) of an entry, R(j) in bits
  5 j + 4 : 5 j, and
* the entry field positions.

The core cycle counter is a 10-bit register in ``racer_tcd``, cleared by the
core reset and counting every cycle. Its value in the cycle before edge a is
the arrival time of a symbol sampled at edge a. The scheduler keeps a
registered copy that equals the counter in every cycle, because the counter's
own fanout spans the die.

Branch-metric unit
==================

``tcd_bmu`` has a parameter ``LANE`` (0 or 1).

===============  =====  =====  =====================================================
port             dir    width  meaning
===============  =====  =====  =====================================================
lane_valid       in     1      symbol lane pins
lane_port        in     3
lane_sample      in     32
other_valid      in     1      the other lane's pins in the same cycle
other_port       in     3
port_enable      in     8      enables synchronized into clk
cycle_count      in     10     core cycle counter
symbol_valid     out    1      an accepted symbol's entry
symbol_port      out    3
symbol_entry     out    64     the whole bank entry, arrival time included
symbol_accepted  out    8      one-hot pulse per accepted symbol, for SYMBOLS[p]
symbol_dropped   out    1      pulse per dropped symbol, for DROPPED
symbol_collided  out    1      pulse per collision, for COLLIDED (revision 1.2, lane 1
                               only)
===============  =====  =====  =====================================================

The lane is registered at the arrival edge a, inside the unit. The entry of
an accepted symbol is valid in cycle a + 3, so that ``tcd_bank`` registers it
at edge a + 4 and the macro writes it at edge a + 5. Lane 1 drops its symbol
when lane 0 carries a valid symbol of the same port in the same cycle. From
revision 1.2, lane 1's unit also registers that collision as
``symbol_collided`` at edge a + 1, in the same register stage and from the
same valid flag as ``symbol_dropped``, whether the port is enabled or not.
Lane 0's output stays 0 and is left open.

The first stage computes the 1D metrics and nearest points, and keeps each
pair's two metrics less their minimum. The second sums these excesses into
tuple excesses, whose smaller one for each subset is its relative metric,
and finds the tuple choice bits and the best subset. The third places the
relative metrics into the entry fields.

Add-compare-select unit
=======================

``tcd_acs`` has a parameter ``BACKWARD`` (0 for the forward recursion).

==============  =====  =====  ======================================================
port            dir    width  meaning
==============  =====  =====  ======================================================
active          in     1      clock gate enable, high while either slot runs a pass
step_valid      in     1      a step is issued this cycle
step_load       in     1      the step starts from load_metrics instead of its own
load_metrics    in     64     starting metrics, state s in bits 8 s + 7 : 8 s
branch_metrics  in     40     R(j) of the step's symbol
state_metrics   out    64     result of the step issued two cycles earlier
==============  =====  =====  ======================================================

A step issued in cycle t shows its result on ``state_metrics`` in cycle
t + 2, and the same window issues its next step in cycle t + 2 from that
result. The two windows of a unit therefore take alternate cycles. The loop
has two register stages: the 32 sums and the first compare level in the
first, the last compare level and the select in the second. A forward unit
computes alpha(k + 1) from alpha(k), and a backward unit beta(k) from
beta(k + 1), as the specification defines them.

``step_load`` and ``load_metrics`` must come straight from registers, because
each fans out to all 64 metric bits of the first stage.

Merge unit
==========

``tcd_merge`` has a parameter ``TAG_WIDTH``.

=================  =====  =========  ==============================================
port               dir    width      meaning
=================  =====  =========  ==============================================
active             in     1          clock gate enable
in_valid           in     1          a symbol to decide
forward_metrics    in     64         alpha(k)
backward_metrics   in     64         beta(k + 1)
branch_metrics     in     40         R(k, j)
tuple_choice       in     8          entry bits 45:38
nearest            in     8          entry bits 53:46
in_tag             in     TAG_WIDTH  carried unchanged, for the decision write
out_valid          out    1
decision           out    12         four 3-bit decisions, pair A in bits 2:0
out_tag            out    TAG_WIDTH
=================  =====  =========  ==============================================

An input in cycle t gives its output in cycle t + 4. The unit takes one input
every cycle. The first stage takes alpha and beta relative to state 0. The
second compares each pair of branches that leave one state on R + beta' alone,
because both share alpha'(s), and registers the 9-bit partial sums. The third
adds alpha' and reduces each group of eight branches with all their compares
in parallel, and the fourth does the same for the last four and forms the
decision. The result equals the plain 32-way minimum with the lowest-index
tie rule for any input.

Wrappers
========

==============  ======================================================================
module          ports
==============  ======================================================================
tcd_ram_64x64   clk, test_enable, read_enable, read_address[5:0], read_data[63:0],
                write_enable, write_address[5:0], write_data[63:0], write_mask[63:0]
tcd_ram_128x64  as tcd_ram_64x64, with 7-bit addresses
tcd_clock_gate  clk, enable, test_enable, gated_clk; parameter STRONG selects ICGx8DC
                in place of ICGx1
tcd_sync        clk, d, q (two stages, no reset)
tcd_reset_sync  clk, rst_n, reset_n (two stages, no reset)
==============  ======================================================================

A macro read at edge t gives its data in cycle t. The macro never sees a read
and a write of one address at the same edge.

AHB slave and counters
======================

``tcd_ahb_regs`` holds both sides of the register handshake. Its ``hclk``
side is the AHB-Lite slave, PORT_ENABLE and STATUS. Its ``clk`` side holds
the counters and SLACK_MIN, answers the handshake and keeps the held data
register. It has parameters ``ENGINES`` and ``LATENCY``. Revision 1.2 adds
COLLIDED, whose reset and clear sit under its count enable, so that synthesis
gives it a clock gate of its own, and widens the operation to 12 bits.

================  =====  =====  =====================================================
port              dir    width  meaning
================  =====  =====  =====================================================
hclk, hresetn     in     1      fabric clock and reset
ahb_*             inout         the AHB-Lite ports of the block
port_enable       out    8      PORT_ENABLE, in hclk
clk, core_reset   in     1      core clock and reset
symbol_accepted   in     8      count pulses of SYMBOLS[p]
symbol_dropped    in     2      count pulses of DROPPED, one per lane
symbol_collided   in     1      count pulses of COLLIDED (revision 1.2)
decision_late     in     2      count pulses of LATE, one per output lane
slack_valid       in     1      a decision's slack this cycle
slack_cycles      in     10     the least slack of the decisions written this cycle
================  =====  =====  =====================================================

Pass timing
===========

All times below are counted from the dispatch of a backward pass. The frame
phase is the cycle in which a read is presented to its macro, and the
scheduler dispatches at most one window a cycle, only in a cycle whose phase
lets the first read follow two cycles later. A window can therefore wait up
to three cycles for its phase.

=====================================================  =========================
event                                                  cycle
=====================================================  =========================
dispatch                                               d
first backward bank read, step 0                       c0 = d + 2
bank-side crossbar register                            read + 2
engine-side crossbar register                          read + 3
metric decode and prefetch                             read + 4
backward step i issued                                 t0 + 2 i, t0 = c0 + 4
steps 23 to 54 write the backward store                at edge t0 + 2 i + 4
forward step j issued                                  f(j) = t0 + 116 + 2 j
forward bank read, store read                          f(j) - 4, f(j) - 3
merge                                                  f(j) to f(j) + 4
decision written to the bank                           f(j) + 6, or f(j) + 7
                                                       behind an input write
=====================================================  =========================

The first store read follows the last store write by two cycles. Passes of one
lane alternate between the engine's two backward units, and the store window
of a pass is fixed by its unit and parity. A lane and a forward slot are each
reserved for 64 cycles, and a port for 116 cycles from the dispatch of its
backward pass. The scheduler holds up to four closed windows of a port that
wait for dispatch.

The equalizer keeps the arrival times of each port's next three symbols,
fetched on free frame phases. Its requests leave from registers, and each bank
holds a request until it can serve it, with recursion reads first, then the
decision read, then the arrival fetch. The equalizer forms a symbol's decision
request in cycle a + 693 and presents it from cycle a + 694, and the macro
reads it at an edge from a + 696 to a + 699. The decision is due a fixed time
after its request, so the equalizer never waits for that grant. The bank
reports an arrival fetch's grant from a register in the next cycle, and the
port's next fetch can start before the arrival returns. LATE is judged in
cycle a + 695 from the port's decided count, and the output register is
loaded at edge a + 703, so that the decision is sampled at edge a + 704. The
slack of a decision is counted to the nominal read edge a + 696.
