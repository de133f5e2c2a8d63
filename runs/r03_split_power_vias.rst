.. ============================================================================
.. r03_split_power_vias.rst   split M6 to M8 stacks, registered log read
.. ============================================================================

===================================
r03: split power vias, new RTL
===================================

1 Run
=====

Two changes meet in this run. The RTL now registers the error logs' read data
at the log (commit 08abac7), which splits r01's register read path. The power
grid's M6 to M8 connection was also rebuilt.

In r01 and r02 each M8 strap met its M6 strap through one via array along the
whole overlap, 4 by 615 cuts, whose M7 landing was a horizontal bar 209 um
long. M7 allows at most 0.64 um of horizontal width (rule M7.W.2 of the deck),
and the bar closed M7 to vertical signals at 15 places across the die. The
grid's log also warned that the cut pitch was too small for V6 and had been
widened to 0.322 by 0.078 um. The stacks are now split into single vias every
1.92 um (``-split_cuts {M7 1.92}``), each on its own 0.288 um M7 landing: 1,620
stacks in all, which leave M7 tracks free between them.

The new netlist has 48,413 cells and 16,381 flip-flops. The outline was kept
from the first synthesis, and the floorplan measured 48.15% utilization.

2 Results
=========

Every path meets at placement. A trial global route left 2 gcell edges over
their adjusted capacity, each with free tracks, and read no setup violation
with the flow SDC.

====================  ==========  ==========
Figure                r02         r03
====================  ==========  ==========
WNS, func, SS         -23.2 ps    +38.5 ps
TNS, func, SS         -79.4 ps    0 ps
Hold, func, SS        +12.7 ps    +26.5 ps
WNS, shift, SS        +257.1 ps   +316.2 ps
Placement overflow    0.100       0.099
Edges over capacity   13          2
Standard-cell area    10,070 um2  10,083 um2
Cells                 60,032      59,724
====================  ==========  ==========

Of the standard cells, 89.6% are RVT, 8.3% LVT and 2.1% SLVT. The scan
chains hold 16,377 flops: 31 of 525 or 526 in clk_core and one of 85 in
clk_reg. The closest endpoints follow.

.. code-block:: text

   u_sub_a.g_four_lanes.g_lane[0].u_lane.uncorrectable_q$_DFF_P_/D   882.9  844.3   38.5 (MET)
   u_sub_b.g_four_lanes.g_lane[1].u_lane.uncorrectable_q$_DFF_P_/D   872.9  829.4   43.5 (MET)
   u_sub_b.u_return_fifo.count[3]$_DFFE_PP_/D                        881.6  827.3   54.3 (MET)
   u_sub_a.u_error_log.events[0]$_DFF_P_/D                           872.8  808.1   64.7 (MET)

3 Cause
=======

The register read path is gone from the list. The rest of the gain over r02
is not one that the layout can claim: placement moves by some 30 ps between
runs whose grid or netlist differs slightly, as r01 and r02 showed. The
decode lane's locate and classify logic (13 cells from ``syndrome0_q`` to
``uncorrectable_q``) is now the closest path, with 38.5 ps to spare before the
clock tree.

4 Early sign-off
================

The early run on this run's DEF, with the three functional-mode port entries
of r02 added to a trial configuration, passed lock, taps, exceptions (16
exceptions, each with a reason and matching paths), the constrained check
(70,990 timed endpoints) and the sdc check, ending SIGNOFF PARTIAL.

5 Not checked
=============

No clock tree, hold repair, routing or DRC, so rule M7.W.2 on the new stacks
has not been checked by the deck. Clocks are ideal. Hold reads -7.1 ps in the
flow SDC with both corners loaded, before any hold repair.
