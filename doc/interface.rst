=================================
Racer-TCD interface specification
=================================

This document gives what is seen at the ports and registers of
``racer_tcd``, fully enough to verify the block from. It describes revision
1.2, whose ID is 0x54434402. Revision 1.2 is specified but not yet made, and
the current release is 1.1.1. Revisions 1.1 and 1.1.1 differ only as the
section "Revisions" gives. Edges are rising edges of the clock named. A
signal is sampled at an edge when its value just before that edge is taken.

Ports
=====

=================  =====  =========  ======  ===================================================
port               dir    width      clock   description
=================  =====  =========  ======  ===================================================
clk                in     1                  core clock, 900 MHz
rst_n              in     1          async   core reset, active low
hclk               in     1                  fabric clock, 300 MHz
hresetn            in     1          hclk    AHB bus reset, active low, synchronous
sym0_valid         in     1          clk     a symbol is presented on lane 0
sym0_port          in     3          clk     its port
sym0_sample        in     32         clk     four signed 8-bit samples, pair A in bits 7:0
sym1_*             in                clk     lane 1, as lane 0
dec0_valid         out    1          clk     a decision is presented on lane 0
dec0_port          out    3          clk     its port
dec0_pam           out    12         clk     four 3-bit PAM5 decisions, pair A in bits 2:0
dec1_*             out               clk     lane 1, as lane 0
ahb_hsel           in     1          hclk    AHB-Lite slave select
ahb_haddr          in     12         hclk    byte address
ahb_htrans         in     2          hclk    transfer type
ahb_hwrite         in     1          hclk    write
ahb_hsize          in     3          hclk    transfer size
ahb_hwdata         in     32         hclk    write data
ahb_hready         in     1          hclk    bus ready
ahb_hrdata         out    32         hclk    read data
ahb_hreadyout      out    1          hclk    slave ready
ahb_hresp          out    1          hclk    1 for ERROR
test_mode          in     1          static  1 in scan test, 0 in function
scan_en            in     1          static  scan shift enable
scan_in            in     16                 scan chain inputs, chain 15 on hclk
scan_out           out    16                 scan chain outputs
=================  =====  =========  ======  ===================================================

While a decision lane is not valid, its port and decision outputs are 0.

Symbol lanes
============

A symbol is presented by holding ``symN_valid`` high with its port and
samples for one ``clk`` cycle. The edge that samples it is its arrival edge
a, and the core cycle count at that edge, modulo 1024, is its arrival time.

The source must keep three rules for each port:

* two symbols of one port are at least 4 cycles apart,
* a port runs at 125 MBd + 100 ppm at most, with up to three cycles of lane
  wait, so two symbols n apart in the port's order arrive at least
  floor(7.2 n) - 3 cycles apart (7.2 standing for the symbol period of
  7.99920 ns in 1.111 ns cycles), and
* a port never uses both lanes in the same cycle.

The rate rule bounds the work of the engines and the equalizer, and it keeps
a bank slot from being written again, 128 symbols later, before its decision
has left.

Each fall of a port's enable closes the port's open windows, and the engines
must decode every closed window in time. Software must therefore keep two
rules for each port. At least 512 cycles must pass between two PORT_ENABLE
writes that disable the port, and after a fabric reset the port must not be
enabled until 256 cycles after ``hresetn`` is first sampled high again. A
port may be enabled again at once after a write disabled it, and a fabric
reset may come at any time.

A symbol is accepted when the core is out of reset and its port is enabled
as seen in the core domain. Otherwise it is dropped and counted in DROPPED.
Symbols of one port are decoded in the order of their arrival edges,
whichever lanes they use.

An arrival edge at which both lanes carry a valid symbol of the same port is
a collision, and it breaks the third rule. Lane 1's symbol is then dropped
and counted in DROPPED, and lane 0's symbol is accepted or dropped by the
rule above. The edge is also counted once in COLLIDED, whether the port is
enabled or not, so that software can tell a source fault from the drops of
a disabled port. COLLIDED counts a collision in the same ``clk`` cycle in
which DROPPED counts its lane 1 symbol. A valid symbol on lane 1 alone, or
two valid symbols of different ports, is no collision.

Decision lanes
==============

The decision of a symbol that arrived at edge a is presented on a decision
lane so that it is sampled at edge a + L, with L = 704. At most two symbols
arrive at one edge, so at most two decisions fall due at one edge. A single
due decision goes on lane 0. When two fall due together, the lower port number
goes on lane 0 and the other on lane 1. A port emits nothing but the decisions
of its accepted symbols, each exactly once.

The decisions are those of the reference model (model/tcd_model.py) for the
port's accepted symbols, its window closes and its resets, as the
specification defines them. A decision that is not ready when the equalizer
reads it still leaves at its time, counted in LATE, and its value is then not
specified.

Resets
======

Core reset
----------

Let n be the first edge at which ``rst_n`` is sampled low.

* Decisions due at edges up to n + 4 are delivered. From edge n + 5 on, both
  decision lanes are invalid until decisions of symbols accepted after the
  reset fall due.
* Every symbol accepted before the reset is lost, whether or not it was
  decided.
* Counters, window state, write counts and SLACK_MIN return to their reset
  values.

Let m be the first edge at which ``rst_n`` is sampled high again. The first
symbol accepted is one sampled at edge m + 4, and a symbol at edge m + 3 is
ignored without being counted. Collisions at edges from n + 2 to m + 3 are
not counted either, the reset clears those counted before, and the first
collision counted is one at edge m + 4. The core cycle count is 0 at edge
m + 4.

With ``test_mode`` high, ``rst_n`` acts on the core without the four edges of
delay. This serves scan test only.

Fabric reset
------------

``hresetn`` may be asserted at any time, also in mid-traffic and between two
writes of PORT_ENABLE. While it is sampled low, every register of the AHB
slave takes its reset value: ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
PORT_ENABLE is 0. The core sees every port enable fall two or three ``clk`` edges later and
drains each port as if software had disabled it. A transfer whose address
phase is sampled at the first edge at which ``hresetn`` is sampled high is
accepted and completed normally. A CLEAR write whose data phase ``hresetn``
cuts may or may not take effect.

Register map
============

Every register is 32 bits wide at a word-aligned address. Fabric registers
answer with no wait state. Core registers are reached through a four-phase
handshake into the ``clk`` domain, during which ``ahb_hreadyout`` is low. A
core register access completes within 8 ``hclk`` cycles of its address phase.
After an access that ``hresetn`` cut, the next core register access can first
wait for a cut handshake to return to zero, and it completes within 9
``hclk`` cycles.

=======  ===========  ======  ======  ========================================================
offset   name         access  domain  content
=======  ===========  ======  ======  ========================================================
0x000    ID           RO      fabric  0x54434402
0x004    CONFIG       RO      fabric  bits 3:0 ENGINES, bits 7:4 number of ports (8),
                                      bits 25:16 L (704)
0x008    PORT_ENABLE  RW      fabric  bit p enables port p, reset 0
0x00C    STATUS       RO      fabric  bit 0 CORE_RESET: the core's reset state seen in hclk,
                                      rising two or three ``hclk`` edges after ``clk`` edge
                                      n + 3 and falling two or three after edge m + 3; a
                                      core reset shorter than an ``hclk`` period may not show
0x010    CLEAR        WO      core    write 1 to clear: bit p SYMBOLS[p], bit 8 DROPPED,
                                      bit 9 LATE, bit 10 SLACK_MIN, bit 11 COLLIDED; reads 0
                                      with no handshake
0x020    SYMBOLS[p]   RO      core    accepted symbols of port p at 0x020 + 4 p, wrapping
0x040    DROPPED      RO      core    dropped symbols, wrapping
0x044    LATE         RO      core    decisions delivered late, wrapping
0x048    SLACK_MIN    RO      core    bits 9:0, the least slack of any decision since it was
                                      cleared, 1023 after reset or clear
0x04C    COLLIDED     RO      core    collisions of both lanes on one port, wrapping
=======  ===========  ======  ======  ========================================================

Bits that the table does not name read 0, and writes to them are ignored.
Reads of any other address return 0, and writes to it or to a read-only
register are ignored, both with an OKAY response and no wait state, whether
or not the core is in reset.

SYMBOLS and DROPPED count a symbol that arrives at edge a, and COLLIDED a
collision at edge a, at ``clk`` edge a + 2.

The slack of a decision is the number of cycles between the edge at which
its decision is written into the bank and the edge at which the equalizer
reads it for output. A decision with no positive slack is late, counted in
LATE and left out of SLACK_MIN.

AHB-Lite behaviour
==================

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are sampled high. IDLE and BUSY transfers get a zero-wait OKAY response. A
core register access is a read of SYMBOLS to COLLIDED (0x020 to 0x04C) or a
write of CLEAR. Every other word access gets a zero-wait OKAY, also while
the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - response
   * - word access to a fabric register or an unmapped address
     - OKAY, no wait state
   * - word access to a core register, core out of reset
     - OKAY after the handshake
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - core register access while CORE_RESET is set
     - ERROR
   * - counter read pending when CORE_RESET sets
     - ERROR
   * - CLEAR write with CORE_RESET set at the end of its data phase
     - ERROR
   * - CLEAR write that the core takes while it is in reset
     - ERROR
   * - CLEAR write that the core takes out of reset
     - OKAY after the handshake, also if CORE_RESET sets before the response

A CLEAR write is passed to the core at the end of its data phase, and the
core takes it at one ``clk`` edge of the handshake. The clear acts there
only if the core is out of reset. A CLEAR write that is pending while the
core enters or leaves reset can thus get either response. After OKAY the
counters count only events after the clear, and after an ERROR that a core
reset caused they hold the counts of events from edge m + 4 on.

ERROR is the usual two-cycle response: one cycle with ``ahb_hreadyout`` low
and ``ahb_hresp`` high, then one with both high. A write that gets ERROR has
no effect.

A write to PORT_ENABLE takes effect at the end of its data phase, and a read
of it in the next transfer returns the written value. The core sees a new
enable two or three ``clk`` edges after that.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - both lanes carry one port in one cycle
     - lane 1 is dropped and counted in DROPPED, and the edge is counted in
       COLLIDED, at an enabled or a disabled port
   * - input write and decision write on one bank in one cycle
     - the input write goes first and the decision write waits in the bank's
       pending register; nothing is seen at the ports
   * - two decisions due at one edge
     - lower port number on lane 0
   * - a counter read while it counts
     - the value read lies between the counts at the address phase and at the
       end of the access
   * - CLEAR and a count event in one cycle
     - the clear wins and that event is not counted
   * - counter read while the core is in reset
     - ERROR, with ``ahb_hreadyout`` high again within 8 ``hclk`` cycles of
       ``rst_n`` falling
   * - CLEAR write while the core is in reset
     - the response of the AHB-Lite behaviour table, within 8 ``hclk``
       cycles of its address phase
   * - core register access in the first cycle after the core reset ends
     - ERROR while CORE_RESET still reads 1, OKAY once STATUS shows it clear,
       with the reset values and the counts of events from edge m + 4 on
   * - counter read whose acknowledge arrives as the core enters reset, before
       CORE_RESET is set
     - OKAY with the value that the register held, which may be its reset
       value
   * - any access while ``hresetn`` is low
     - not taken; the core keeps decoding and its ports drain
   * - transfer in the first cycle after ``hresetn`` rises
     - taken and completed normally
   * - port enable falls while a port is mid-window
     - the port's open windows close at once and are decoded with the symbols
       already accepted
   * - symbol of a port at the second ``clk`` edge after the end of the data
       phase of a PORT_ENABLE write that changes the port's enable, or after
       the first edge at which ``hresetn`` is sampled low
     - accepted or dropped, either outcome is allowed; a symbol at the first
       edge sees the old enable, and one at the third edge or later the new
   * - collision of a port at that second edge
     - lane 0's symbol is accepted or dropped, lane 1's is dropped, and the
       collision is counted in COLLIDED either way
   * - collision within 3 ``clk`` edges of the reset ending
     - not counted if at or before edge m + 3, counted from edge m + 4

A port that is disabled, or that stops, emits the decisions of all its
accepted symbols at their times and nothing after them.

Revisions
=========

===========  ==========  ===============================================================
revision     ID          change
===========  ==========  ===============================================================
1.0 and 1.1  0x54434401  first release; 1.1 changed power and layout, not the ports
1.1.1        0x54434401  every closed window decoded, CLEAR answered by the core
1.2          0x54434402  COLLIDED at 0x04C and CLEAR bit 11
===========  ==========  ===============================================================

Revisions 1.0 and 1.1 keep only two closed windows of a port for dispatch,
so a disable or a fabric reset that finds both taken loses the window that it
closes, and their specification allowed disables of one port 256 cycles
apart, at which two engines fall behind. They also give a CLEAR ERROR when
CORE_RESET sets while it is pending, even when the core took it after a
short reset and cleared. Revision 1.1.1 mends these faults, and software
cannot tell it from 1.1 by its ID.

Revision 1.2 adds COLLIDED because DROPPED alone mixes two causes. An
equalizer that puts one port on both lanes in a cycle loses lane 1's symbol,
and a port that is still disabled during link-up loses every symbol, so
software reading DROPPED cannot tell the fault from the start-up. In
revision 1.1.1 the offset 0x04C was unmapped and answered a zero-wait OKAY
with 0, CLEAR bit 11 was ignored, and the ID read 0x54434401. Nothing else
differs.
