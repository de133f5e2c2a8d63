.. ============================================================================
.. r08_current_rtl.rst   r07's flow on the RTL of commit 5ef52d6
.. ============================================================================

====================================
r08: the flow on the current RTL
====================================

1 Run
=====

The flow of r07 was run from synthesis on the RTL of commit 5ef52d6, which
gives the return FIFO's read select a defined value past its last entry. The
netlist has 48,268 cells, 2,299 fewer than r07's, almost all of them buffers.

2 Results
=========

Global routing ended with no gcell edge over its capacity and detailed
routing with no violation. The tree of ``clk_core`` has a latency of 347.1 to
367.2 ps and a skew of 20.2 ps as built; the tree step added 9,980 hold
buffers, global routing 2,025 and the ECO 1,858.

====================  ==========  ==========
Figure                r07 (ECO)   r08 (ECO)
====================  ==========  ==========
WNS, func, SS         +39.1 ps    +56.6 ps
Hold, func, SS        +27.7 ps    +28.0 ps
Hold, func, FF        +11.1 ps    +11.8 ps
Edges over capacity   0           0
Router violations     0           0
Standard-cell area    11,517 um2  11,427 um2
Cells                 77,296      74,919
====================  ==========  ==========

The clock report read 40.5 ps of spread over all ``clk_core`` registers at
the slow corner, and 20.7 ps from the mean to the farthest port register.
The sign-off run passed placement, size, structure, grid, equiv, lvs,
parasitics, electrical, corners, slack (42 of 42), crossings and macros
before it was stopped.

3 Not checked
=============

The run was stopped after 17 minutes, before its rtl, routing, power, ir,
drc and constraint-audit checks had ended, because the IR drop fix of r09
needed a new floorplan and the run would have been repeated in full. The
flow's own drop analysis on this layout read 6.86% on VDD with its default
activity and its stock sources, which is why r09 was started at once.
