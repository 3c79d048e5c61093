=================
Integration notes
=================

Racer-TCD is delivered as one hard block, ``racer_tcd``, for the receive path
of an eight-port 1000BASE-T PHY. These notes give what the chip needs around
it. The ports and registers are specified in the interface specification.

Clocks and resets
=================

``clk`` must run at 900 MHz or slower. All decoding state is in its domain,
and the decision latency of 704 cycles is 782.2 ns at 900 MHz. ``hclk`` must
run at 300 MHz or slower and may have any phase or frequency relation to
``clk``.

``rst_n`` may be asserted and released at any time. The block synchronizes
it, so the core enters and leaves reset four ``clk`` edges later.
``hresetn`` is the AHB bus reset and must be synchronous to ``hclk``.

``test_mode`` and ``scan_en`` must be held at 0 in function. In scan test,
``test_mode`` is held at 1, ``rst_n`` then acts on the core directly, and
both clocks come from the tester at 100 MHz.

Bring-up
========

After both resets, software writes PORT_ENABLE with a bit for each port in
use. The core sees the enables two or three ``clk`` edges after the write, so
the equalizer should hold a port's symbols back until then. A port that is
disabled drains: every accepted symbol still leaves at its time. Software
must leave at least 256 ``clk`` cycles between two disables of one port.

The symbol source must keep the interface's port rate and spacing rules. The
block does not check them, and symbols beyond the rate can be lost.

Timing budgets
==============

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
5 fF load.

Physical
========

Symbol pins are on the west edge, decision pins on the east edge, and the
AHB-Lite, clock, reset and scan pins on the south edge with the clocks and
resets near the centre. Signals route on M2 to M7. The supply pins are the
block's M9 straps, and the chip's grid must feed them from above. The static
IR drop budget inside the block is 3% of the supply on each rail.

Hand-off views
==============

``make flow-handoff`` writes the views below from the final routed database
into ``build/racer_tcd/handoff/``, each in an OpenROAD session of its own, and
checks that the abstract and both timing models have exactly the netlist's
ports (``scripts/check_handoff.tcl``). The layout stream comes from
``make flow-gds``.

==============  ==============================================  ==============================================
view            files                                           contents
==============  ==============================================  ==============================================
abstract        ``racer_tcd.lef``                               signal pins, VDD and VSS on M9, every used
                                                                layer obstructed over the block
netlist         ``racer_tcd.v``                                 flat, without taps, fill and decaps
parasitics      ``racer_tcd_ss.spef``, ``racer_tcd_ff.spef``    extracted with the platform's rules
timing models   ``racer_tcd_func_ss.lib``,                      function mode, propagated clocks
                ``racer_tcd_func_ff.lib``
constraints     ``racer_tcd_func.sdc``, ``racer_tcd_shift.sdc`` both modes, with the clock tree built
layout          ``build/racer_tcd/final/racer_tcd.gds``         streamed from the SLVT-free cell layouts
==============  ==============================================  ==============================================

The timing models are written one corner a session, because with both corners
loaded the fast model takes the slow clock-to-output and hides hold misses at
the top. They are written without input driving cells, so the top applies its
own drivers, and their clock pin carries the tree's insertion delay. The
platform has one set of extraction rules, so both SPEF files hold the same RC
and must be read at their corner with ``read_spef -corner``. The constraints
are in ps and fF, so the ASAP7 cell libraries must be read before them. The
timing models keep the block's derates of 5%, which the top must not apply a
second time to the block's arcs.
