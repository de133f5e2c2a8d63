.. ============================================================================
.. g01_first_grade.rst   1,100 MHz grade: first flow to global routing
.. ============================================================================

=============================================
g01: the grade's first flow to global routing
=============================================

1 Run
=====

Release 1.1's flow on the patched RTL of release 1.2, synthesized and laid out
against the grade's constraints at 909 ps (``make grade-grt`` at commit
079a2f3 with the tree builder left to pick its own cells). The run stopped at
global routing, where the grade is judged before detailed routing.

2 Results
=========

The functional figures come from ``make grade-timing STAGE=5_1_grt`` at SS
(estimated wires), the others from the flow's logs. Run r22 is release 1.1 at
941 ps, read the same way.

=============================  =====================  =====================
Figure                         r22                    g01
=============================  =====================  =====================
Clock period                   941 ps                 909 ps
Tree insertion, SS             248.6 to 288.1 ps      381.6 to 430.5 ps
Clock buffers                  1,499, all SLVT        1,896, all RVT
WNS, func, SS                  +27.0 ps               +3.0 ps
TNS, func, SS                  0                      0
WNS, layout constraints        0                      -63.0 ps
Hold cells after the tree      1,723                  2,378
Edges over capacity, first     32                     43
Placed cells, no taps          56,991                 57,961
Standard-cell area             10,326.8 um2           10,515.2 um2
=============================  =====================  =====================

3 Reading
=========

The tree builder took the RVT buffers for this netlist, where it had taken
the SLVT ones for release 1.1, and the tree came out 133 ps longer. The port
budgets count from the mean clock arrival, so every input path loses that
much. Under the layout constraints, which leave the scan controls free, the
worst path runs from ``scan_mode`` through the register port's reset bypass to
the clock gate of ``u_reg_cdc.u_rdata_gate``, and it started at 720.7 ps
(282 ps plus a mean arrival of 438.7 ps) against a bound of 909 ps. The repair
behind the tree stopped at -101.5 ps on these paths and resized 22,743 cells
for them, and the hold repair added 655 more cells than in release 1.1. In the
functional mode, where ``scan_mode`` is held at 0, the layout met setup by
3 ps. Power, drop and hold at FF were not read, since the run stopped at
global routing.

Fix: name the SLVT buffer library for the tree builder (``tools/layout_1100.mk``),
as release 1.1's tree is built (run g02).
