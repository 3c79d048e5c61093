==========================================
Synthesized area and the starting outline
==========================================

The outline of the core follows from the synthesized netlist of the frozen
RTL at ``ENGINES = 2``, as ``make flow-floorplan`` reads it. Standard cells are
counted with the area of their LEF outline, and each scan flop as the
``DFFHQNx1`` that it replaced, because the core is sized before the scan swap
adds its area. The macros are counted with their LEF outline.

=============================================  ==========  =============
part                                           instances   area, um2
=============================================  ==========  =============
standard cells                                 50,141      6,871
of which flip-flops                            9,315
of which clock gates                           190
``fakeregfile_64x64`` (8.36 x 28.00 um)        16          3,745
``fakeregfile_128x64`` (8.36 x 33.60 um)       2           562
total                                          50,159      11,178
=============================================  ==========  =============

At the planned starting utilization of 52%, the core needs
11,178 / 0.52 = 21,496 um2. The floorplan script rounds the outline to whole
rows and sites at an aspect ratio near 2:1 and gives a core of
205.20 x 104.76 um (21,497 um2), which it reports as::

    floorplan: core 205.20 x 104.76 um, cells 6871 um2, macros 4307 um2, utilization 52.0%

Yosys's own statistics give 11,092 um2 in all, because they take each cell's
area from Liberty, where the register files are smaller than their LEF
outline.
