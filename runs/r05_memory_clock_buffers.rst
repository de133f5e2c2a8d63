.. ============================================================================
.. r05_memory_clock_buffers.rst   own buffer on each memory clock pin
.. ============================================================================

=====================================
r05: memory clock buffers
=====================================

1 Run
=====

The clock tree of r04 was built again, with each memory clock pin driven by
a copy of the nearest flip-flop's leaf buffer from that buffer's own input
net. The eight pins took BUFx4 copies (one BUFx5) on level-7 nets of the
``clk_core`` tree. Global routing was then run twice from this tree: once
with the capacity reduction on M5 to M7 lowered to 0.15, and once with the
stock 0.25 on every layer.

2 Results
=========

Timing was read with ``make timing STAGE=4_cts`` in the functional mode,
with placement-estimated wires.

====================  ==========  ==========
Figure                r04         r05
====================  ==========  ==========
WNS, func, SS         -5.4 ps     +15.3 ps
TNS, func, SS         -17.1 ps    0 ps
Hold, func, SS        +15.0 ps    +18.3 ps
Hold buffers          12,303      10,827
Latest arrival        504.8 ps    464.0 ps
Standard-cell area    11,371 um2  11,244 um2
Cells                 73,880      72,264
====================  ==========  ==========

The latest arrival is at the slow corner with the late derate, at a memory
clock pin in both runs. In r05 it is at ``u_sub_a``'s upper macro, whose
nearest flip-flop of the ungated tree stands 43.8 um away.

Global routing after the repair at this step left a few gcell edges at or
just over their adjusted capacity, each with free tracks, in both trials:

==================  =====================  ======================
Reduction M5-M7     Edges over capacity    Tightest area
==================  =====================  ======================
0.25 (stock)        2 (3 in the table)     100%
0.15                3                      106% at (69.5, 99.2)
==================  =====================  ======================

3 Cause
=======

The edges over capacity are single M7 gcell edges on the power grid's M6 to
M8 via landings (for example VDD at x = 73.1 and 151.9 um), each of which
closes M7 tracks in its gcell. They moved between runs and did not go away
with more capacity on the upper layers, so the reduction was kept at the
stock 0.25 on M2 to M7 (``flow/global_route.tcl``), where the tightest area
stayed at 100%.

4 Not checked
=============

Routing was judged at global route only. The memories still arrive up to
about 60 ps after the flip-flops' mean at the slow corner, because some of
them stand far from any flip-flop of the ungated tree.
