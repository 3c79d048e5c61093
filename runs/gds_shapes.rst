=====================================
Wire ends cut short in the GDS stream
=====================================

The sign-off run of run 24 failed the ``gds/wires`` item of both drc and
lvs, which hold the GDS to the routed database::

    3 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 40.923 um,
    on M2 at 142.494 44.937 um, on M2 at 118.554 71.703 um

The stream log of the same run has one KLayout warning at each of these
places, and no others::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments
    (layer M2 (20/0), first point 570420,179748) (line=384748, cell=, file=racer_tcd.final.def)

Cause
=====

Each place is the end of a scan net on the M2 ``SI`` pin of an
``SDFHx1_ASAP7_75t_L`` flop. The router ended the wire with a 3 nm M2 stub
that has no end extension, after a longer segment along the same track. The
first of them reads as follows in the DEF::

    ... VIA34 ( * 44937 ) VIA23 ( 142500 * ) ( 142497 * 0 )

OpenROAD draws every segment with its own extensions, which are half the
18 nm width unless the DEF gives one. The segment from the via therefore ends
at 142.491 um, and the stub (142.497 to 142.509 um) lies inside it. KLayout
joins an end segment shorter than half the width to the segment before it and
gives the joined path the stub's zero extension, so its wire ends at
142.497 um. The 6 by 18 nm piece in between is the missing shape, and its
centre is the reported point.

============================================================  ========  ==================  ==================
net                                                           wire end  missing, um         SI pin M2, um
============================================================  ========  ==================  ==================
``engine_array[1].engine_unit/_0299_``                        142.497   142.491 to 142.497  142.379 to 142.502
``engine_array[1].engine_unit/backward_unit[1].acs/_0114_``   118.557   118.551 to 118.557  118.457 to 118.580
``engine_array[1].engine_unit/merge/_0225_``                  190.377   190.371 to 190.377  190.277 to 190.400
============================================================  ========  ==================  ==================

The shapes are not router patches, and they are neither of zero area nor off
the 1 nm grid. Each missing piece lies inside the flop's own ``SI`` pin, so
the merged M2 of the GDS is the same with or without it, and the deck results
of run 24 do not depend on it. The check compares the top cell's wires with
the database's, and there the pieces are missing. None of the three stubs
carries a violation of the router's report. They are its way into the pin,
not part of the unfinished repair, so a finished route is expected to leave
them too wherever a wire reaches one of the 9,333 ``SI`` pins along the pin's
track.

Fix
===

The stream step of ``flow/flow.mk`` now streams a copy of the DEF,
``build/racer_tcd/final/racer_tcd.stream.def``, without these stubs. A last
point of a wire in the NETS section is left out when it has a zero extension
and lies less than 9 DEF units from the point before it. The stub lies inside
that segment's end, so OpenROAD's geometry of the wire is unchanged, and
KLayout then draws the segment with its full extension. The step fails, and
deletes the GDS, if KLayout still reports a joined path, so a stub that the
filter does not remove (on M4 and above, or one whose coordinates cannot be
read from the two points) stops the stream.

The step was run on the final database and DEF of run 24 with the new rule
(23 s). Its DEF copy differs from the DEF in the three stub points only, and
the stream log has no joined path. Against run 24's GDS, the new GDS has
exactly the three missing pieces added to the top cell's M2, and the flat
layout of every layer is the same. The rule was then run on a copy of the DEF
in which the first stub was written with both coordinates, a form that the
filter leaves in place. KLayout joined that path, and the step failed with
``flow: stream joined wire segments`` and left no GDS.

``signoff run signoff/racer_tcd.toml --only lvs`` on run 24's database and
the new GDS gave::

    gds/wires pass | 0 wires, vias or pins of the database are missing from the GDS
    fail pending/gds/wires: nothing fails under the pending row racer_tcd:lvs:gds/wires: remove the row

====================================  ============  =================  =========  ==========
stream of run 24                      joined paths  lvs ``gds/wires``  lvs opens  lvs shorts
====================================  ============  =================  =========  ==========
before, final DEF                     3             3 missing          0          403
after, DEF without the stubs          0             pass               0          403
stub written with both coordinates    1             no GDS             not run    not run
====================================  ============  =================  =========  ==========

Not checked
===========

drc was not run again. Its ``gds/wires`` item makes the same comparison, and
the flat layout that its deck reads has not changed. No whole sign-off was
run, and the pending rows of both items stay until one passes on the new
stream. No finished route was available, so whether such stubs remain after
a clean detailed route was not seen. A stub on M4 to M7, where half the width
is 12 or 16 units, was not found in run 24 and is left to the failure of the
step.
