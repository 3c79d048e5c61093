====================================
Mutant survivors of the RTL sign-off
====================================

The function part of the sign-off, ``make function SIGNOFF_CORES=3`` at
commit ef8b450 with the frozen RTL of commit 9fc6a83, passed every check it
ran. Its mutant check left the same two survivors as the first full pass
(run 24)::

    PASS  mutants      2 of 2 items passed, 357 s
      note: survivor 24 (all): rtl/tcd_ahb_regs.sv:309: registers.counter_value[189] stuck at 0 (Yosys's $memrd_v2, pin DATA, bit 29 of 32)
      note: survivor 90 (control): rtl/tcd_merge.sv:67: engine_array[0].engine_unit.merge.group_valid stuck at 0 in 'active | sum_valid | group_valid', in the logic of engine_array[0].engine_unit.merge.gate_enable

One is a counter bit that no run of the bench can reach, and the other is a
redundant term that a proof shows to change no output.

Symbol counter, bit 29
======================

``counter_value[189]`` is bit 29 of SYMBOLS[5]. The counter counts one
accepted symbol of port 5 per ``clk`` cycle at most, so the bit is first set
after 2^29 symbols, or 5.4 x 10^8 cycles. The bench simulates about 52,000
cycles per second (the workload's 15,642 cycles in 0.3 s), so such a run
would take about three hours against the 40 s that all runs may take
together.

A bench that loads the counter near its wrap was tried. The sign-off's
design check refuses any reference from the bench into the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/racer_tcd_tb.sv:126 dut.registers

Nothing was committed for it, and the mutant stays a survivor. The bar of
26 caught out of 30 allows for it.

Merge unit clock gate
=====================

The merge unit's gate enable is ``active | sum_valid | group_valid |
final_valid``, and the engine drives ``active`` with ``issue_step`` or any
bit of ``merge_flight``, the four-stage record of its issue steps. The merge
unit's valid flags follow ``issue_step && issue_valid`` through the same
stages and are cleared by the same core reset, so ``group_valid`` is set
only when ``merge_flight[1]`` is set. The term never changes the enable.

``scripts/prove_merge_gate.sby`` proves this on ``tcd_engine`` with
``sby -f --prefix build/formal/merge_gate scripts/prove_merge_gate.sby``. It
asserts in every cycle, from a start of zeros, that ``active | sum_valid |
final_valid`` equals ``gate_enable``. The engine's inputs, the outputs of
its clock gates and the read data of its store macro are left free, so the
proof holds whatever drives them. The task ``without_active`` asserts
instead that ``active`` can be dropped, and it must fail::

    [build/formal/merge_gate_engine0] engine_0: Property proved.  Time =     0.07 sec
    [build/formal/merge_gate_engine0] DONE (PASS, rc=0)
    [build/formal/merge_gate_engine1] engine_0: Property proved.  Time =     0.04 sec
    [build/formal/merge_gate_engine1] DONE (PASS, rc=0)
    [build/formal/merge_gate_without_active] summary:   failed assertion tcd_engine._witness_.check_2320 at merge_gate_check.sv:17.5-17.37 step 3
    [build/formal/merge_gate_without_active] DONE (FAIL, rc=0)

The enable without the term therefore equals the design's in every reachable
state of either engine. The gated clock and every register of the mutant are
the design's, and no output changes. The sign-off's own proof of this mutant
runs on the whole design and ended undecided within its time limit, so it
counts the mutant as a survivor. The sign-off configuration has no entry for
a mutant proved by the project. ``[[mutants.keep]]`` would take every
mutant of ``tcd_merge`` out of the draw, so it is not used, and the proof is
recorded here only.

Results
=======

=========================================  ===============  ===============
figure                                     run 24           commit ef8b450
=========================================  ===============  ===============
mutants caught, all modules (bar 26)       29 of 30         29 of 30
mutants caught, control logic (bar 14)     19 of 20         19 of 20
survivors proved to change no output       none             1 (mutant 90)
line coverage                              100%             100%
branch coverage                            99.7%            99.7%
bench runs passed                          12 of 12         12 of 12
simulation time of all bench runs          2.2 s            1.8 s
=========================================  ===============  ===============

The only branch left uncovered is ``end else if (!queued[1]) begin`` in
``tcd_scheduler`` (line 217). Neither survivor has been caught by a test.
The same terms for ``sum_valid`` and ``final_valid`` are redundant for the
same reason, but were not drawn and were not proved.

Release 1.1
===========

``make function`` on the RTL of release 1.1 (commit a8cc266) drew 30 mutants
over all modules and 20 in control logic, and three of them fell in the new
register file clock gates: a gate's clock input stuck at 1, and the read
clock of a store and the write clock of a bank stuck at 0. The ``aligned``
run caught all three. Bit 29 of the symbol counter survives as before, and
the sign-off's own proof now settles mutant 90 of the merge gate's enable as
equivalent within its time limit.

==========================================  ===============
figure                                      commit a8cc266
==========================================  ===============
mutants caught, all modules (bar 26)        29 of 30
mutants caught, control logic (bar 14)      20 of 20
survivors proved equivalent by the check    1 (mutant 90)
line coverage                               100%
branch coverage                             99.7%
bench runs passed                           12 of 12
==========================================  ===============

The review of the change found one enable term that no bench can see. A
backward step writes the store only for an entry below its window's symbol
count, ``(6'd57 - step) < backward_count[unit][slot]`` in ``tcd_engine``.
Held at 1, the term gives back the writes of release 1.0: a window closed
early at its deadline writes the entries above its count, and the forward
pass never reads them, because it reads only the window's own symbols. The
``deadline`` run makes such writes (2,024 of store 0's 3,008 writes in the
review's count) but cannot observe them. The term was not drawn by the
sign-off, and no formal proof of it had been run at that release. The next
section proves it.

Store write term
================

``scripts/prove_store_write.sby`` proves that holding the term at 1 changes
no output of ``tcd_engine`` (``ENGINES=2``, ``INDEX`` 0 and 1), with::

    sby -f -j 4 --prefix build/formal/store_write scripts/prove_store_write.sby

The proof is a miter of two copies of the engine that share every input. In
the held copy the script ties the term's four comparators, one for each
backward unit and slot, to 1 with Yosys's ``mutate``, and it checks that the
reference copy keeps all four and the held copy none. The store macro of each
copy is taken out and its pins are brought to the check module, which holds
the contents of both stores. From a start of zeros the check asserts in every
cycle that both copies give equal read enables, read addresses and read data
at the macro, equal ``merge_metrics`` and equal values on every output port.
The store wrapper's own assertions (one read and one write a cycle, no read of
an entry in the cycle it is written) stay in both copies and are proved with
the rest.

The store is modelled one watched entry at a time. The check chooses the
entry's address freely in the first cycle and then keeps it, and each copy
holds the whole 64-bit word of that entry. A read of any other entry returns
one free value that both copies share, and a read of an entry in the cycle it
is written returns a free value of its own in each copy, as the macro model's
unknown does. Because the address is free, the proof covers every entry. A
first read that differed would read some entry, and the proof with that entry
watched would fail. The 128 x 64 contents of both stores together were not
tried, after ``abc pdr`` on the miter with the watched entry alone and
without invariants proved 6 of its 17 properties in 39 minutes and decided no
more.

The engine's inputs are free except for two rules of the scheduler, which are
assumed at the dispatch inputs. A dispatch to the engine carries the parity of
its cycle, which may restart at any value after a core reset, and two
dispatches of one parity to the engine come at least 64 cycles apart. The task
``scheduler`` proves both rules on ``tcd_scheduler``, driven by the top
level's cycle counter, and the task ``dispatch`` shows that a dispatch is
reached there. The data written by the backward units and the forward metrics
into the merge unit are made free inputs shared by both copies. The script
checks first that neither depends on the store or on the term.

The clock gates are modelled open. The store is not affected by this, because
the macro acts only on its enables, which are also the gates' enables. The
merge unit's registers then load in every cycle, but the unit's inputs are
equal in both copies and its gate enable is control that both share, so the
gated unit gives equal outputs as well.

The equality is proved by induction over 8 cycles with invariants that the
check asserts and therefore proves too. They hold 19 register vectors of the
engine's control equal in both copies and every write of the reference copy
present in the held copy. For each parity the newer record's tau and its
remaining reservation add up to 63, and the older record's tau is at least 64
higher. Every pass and read window keeps its cycle parity,
a read window stays at least 12 steps ahead of a new pass in the same store
window, and the watched word differs between the stores only while no read of
the window can reach it. The scheduler check holds its rules against the
scheduler's own reservation counters in the same way. Without these
invariants, ``abc pdr`` left the 64-cycle rule on ``tcd_scheduler`` undecided
after 37 minutes.

Two tasks must fail. ``wrong_entry`` inverts bit 0 of the entry address in the
held copy's writes, and the read data differ at step 119, a window's first
store read. ``extra_write`` asserts that the watched word is
equal in both stores. It fails at step 55, where a window closed early with 20
symbols writes entry 31 in the held copy only, so the two stores do hold
different contents that no read reaches. The tool's result lines are::

    [build/formal/store_write_engine0] summary: successful proof by k-induction.
    [build/formal/store_write_engine0] DONE (PASS, rc=0)
    [build/formal/store_write_engine1] summary: successful proof by k-induction.
    [build/formal/store_write_engine1] DONE (PASS, rc=0)
    [build/formal/store_write_scheduler] summary: successful proof by k-induction.
    [build/formal/store_write_scheduler] DONE (PASS, rc=0)
    [build/formal/store_write_dispatch] summary:   reached cover statement dispatch_rules_check._witness_.check_cover_dispatch_rules_check_sv_83_3356 at dispatch_rules_check.sv:83.5-83.27 step 5
    [build/formal/store_write_dispatch] DONE (PASS, rc=0)
    [build/formal/store_write_extra_write] summary:   failed assertion store_write_miter._witness_.check_assert_store_write_miter_sv_222_1238 at store_write_miter.sv:222.5-222.41 step 55
    [build/formal/store_write_extra_write] DONE (FAIL, rc=0)
    [build/formal/store_write_wrong_entry] summary:   failed assertion store_write_miter._witness_.check_assert_store_write_miter_sv_230_1255 at store_write_miter.sv:230.5-230.51 step 119
    [build/formal/store_write_wrong_entry] DONE (FAIL, rc=0)

================  ===========================  ==============  ========
task              engine                       result          time
================  ===========================  ==============  ========
``engine0``       smtbmc yices, induction 8    PASS            72 s
``engine1``       smtbmc yices, induction 8    PASS            86 s
``scheduler``     smtbmc yices, induction 8    PASS            8 s
``dispatch``      smtbmc yices, cover 40       PASS            38 s
``extra_write``   abc bmc3, 60 cycles          FAIL, step 55   42 s
``wrong_entry``   abc bmc3, 130 cycles         FAIL, step 119  311 s
================  ===========================  ==============  ========

The command ran the six tasks in 312 s on four processes, most of it in
``wrong_entry``. It is not run in CI.

The proof does not cover the connection between the scheduler and the
engines, which is taken from ``racer_tcd`` by reading. The dispatch registers
drive the engines directly, and the scheduler's and the engines' resets are
copies of one register. It covers the RTL only, with the clock gates open and
no scan chain, and only the built configuration of two engines. The sign-off
configuration has no entry for a mutant that the project proves, so the term
is recorded here and nowhere in the sign-off.
