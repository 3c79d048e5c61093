============================
Congestion picture of run 24
============================

The route stage took its congestion picture with ``save_image`` and the
routing congestion heat map. In a batch session the heat map is never
filled (``GUI-0066 Heat map "Routing Congestion" has not been populated with
data``), so the picture showed the placed cells and no congestion.

The global router writes its usage and capacity of every GCell and routing
layer into the database, and keeps its overflowed edges there as markers of
the category ``Global route``, from which it also writes its congestion
report. ``flow/congestion_map.py`` reads both from a routed database in
``openroad -python`` and draws the die with one map for each direction.
Each GCell shows its usage over capacity summed over M2, M4 and M6 or over
M3, M5 and M7. The router counts derating and obstructions as usage, so a
full GCell reads 100% and only an overflowed one reads more. Overflowed
edges are ringed, macros are outlined in grey and placement regions in cyan.
Since commit 952468d, ``make flow-route`` writes the picture to
``build/racer_tcd/route/congestion.png`` after the route stage, in about 5 s,
and prints its summary lines. Since commit 66e73f3 it is drawn from the global
route as written before the repair, ``racer_tcd.groute.odb``.

.. image:: r24_congestion.png

``runs/r24_congestion.png`` is generated. It was written by
``flow/congestion_map.py`` at commit 952468d from the route stage's database
``racer_tcd.route.odb`` of run 24, the first full pass (flow scripts at
commit 986fad6, derating 0.10, no repair at global route). The route stages
of runs 36 and 37 wrote no database, the first because it stopped in the
repair at global route and the second because its incremental route after
the repair had not ended when the session stopped, so neither has a picture. The command, with the database
taken as made, was::

    make -o build/racer_tcd/route/racer_tcd.route.odb flow-route

It printed::

    congestion: horizontal on M2 M4 M6, peak 114%, 146 GCells over capacity, 145 overflowed edges, 145 of them on those GCells
    congestion: vertical on M3 M5 M7, peak 108%, 279 GCells over capacity, 284 overflowed edges, 279 of them on those GCells

The 429 markers in the database are the 429 entries of that run's
``congestion.rpt``, box for box. The report's edges and the GCells over
capacity fall in the same places, counted on tiles of 20 um:

==========================  =======================  ========================
tile, lower left corner     edges in the report      GCells over capacity
==========================  =======================  ========================
120, 20 um                  148                      148
140, 20 um                  71                       70
160, 20 um                  64                       62
120, 0 um                   43                       43
180, 20 um                  13                       12
==========================  =======================  ========================

Most of the overflow, 250 of the 284 vertical edges, lies from 120 to 190 um
at 29 to 40 um, along the lower edge of the ``engine_1`` region just above
the lower row of bank macros. Of the 145 horizontal edges, 92 lie in the
channel at 120 to 130 um between two macros of that row. The full columns of
the vertical map, two or three GCells wide every 3.24 um, lie under the M9
straps, whose via stacks to the cell rails leave no track free on M3, M5
and M7 in about 185 of the 198 GCell rows.

========================  =================================  ==============================
                          heat map of save_image             congestion_map.py
========================  =================================  ==============================
congestion shown          none, GUI-0066                     per GCell and direction
overflowed edges          not shown                          ringed, 429 of 429
file size                 1.2 MB in run 35                   183 KB
same file on a rerun      not checked                        yes, same checksum
========================  =================================  ==============================

On the clock tree database of run 24, which has no GCell grid, the script
stopped with ``racer_tcd has no GCell grid, so it holds no global route``,
exit 1 and no picture. What was not run is a whole ``make flow-route`` from
the clock tree stage, and a route with the repair at global route, whose
incremental route keeps the first route's markers when it ends without
overflow. Such markers would show on GCells within capacity in the summary
line.
