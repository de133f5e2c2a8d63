.. ============================================================================
.. g03_log_region.rst   1,100 MHz grade: error logs held south (dropped)
.. ============================================================================

===========================================
g03: error logs held to the south (dropped)
===========================================

1 Run
=====

g02 with an inclusive region for each error log over the south band where
r22 had placed it (x = 50 to 104 um in subchannel A, mirrored for B, from the
core's edge to y = 30 um), holding its 325 named registers. The region was
added to the placement hook of a scratch build, not committed, and the run
stopped at global routing.

2 Results
=========

Read as in g01.

=============================  =====================  =====================
Figure                         g02                    g03
=============================  =====================  =====================
WNS, func, SS                  +22.2 ps               +12.9 ps
TNS, func, SS                  0                      0
Edges over capacity, first     47                     69
Edges over capacity, last      46                     65
Global-route wire              893,154 um             939,488 um
Placed wire, legalized         --                     721,235 um
Placed cells, no taps          56,776                 57,656
Standard-cell area             10,354.1 um2           10,380.1 um2
=============================  =====================  =====================

3 Reading
=========

The mouths cleared, but the logs' logic followed their registers south,
the global-route wire grew by 5% and the overflow moved to horizontal edges
on M4, M2 and M6 (27, 18 and 16 edges). The idea is dropped.
