==========================================
Synthesized area and the starting outline
==========================================

The outline of the core follows from the synthesized netlist of the frozen
RTL (commit 9fc6a83) at ``ENGINES = 2``, as ``make flow-floorplan`` reads it
in the sign-off build of commit d88a4c5. Standard cells are
counted with the area of their LEF outline, and each scan flop as the
``DFFHQNx1`` that it replaced, because the core is sized before the scan swap
adds its area. The macros are counted with their LEF outline.

=============================================  ==========  =============
part                                           instances   area, um2
=============================================  ==========  =============
standard cells                                 50,071      6,870
of which flip-flops                            9,333
of which clock gates                           186
``fakeregfile_64x64`` (8.36 x 28.00 um)        16          3,745
``fakeregfile_128x64`` (8.36 x 33.60 um)       2           562
total                                          50,089      11,177
=============================================  ==========  =============

At the planned starting utilization of 52%, the core needs
11,177 / 0.52 = 21,494 um2. The floorplan script rounds the outline to whole
rows and sites at an aspect ratio near 2:1 and gives a core of
205.15 x 104.76 um (21,492 um2), which it reports as::

    floorplan: core 205.15 x 104.76 um, cells 6870 um2, macros 4307 um2, utilization 52.0%

Yosys's own statistics give 11,090 um2 in all, because they take each cell's
area from Liberty, where the register files are smaller than their LEF
outline.
