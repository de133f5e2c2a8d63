.. ============================================================================
.. g02_slvt_tree.rst   1,100 MHz grade: SLVT clock tree
.. ============================================================================

==========================
g02: the SLVT clock tree
==========================

1 Run
=====

g01 with the tree builder held to the SLVT buffer library
(``asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120``), built to global routing at commit
079a2f3.

2 Results
=========

Read as in g01.

=============================  =====================  =====================
Figure                         g01                    g02
=============================  =====================  =====================
Tree insertion, SS             381.6 to 430.5 ps      239.1 to 278.3 ps
WNS, func, SS                  +3.0 ps                +22.2 ps
TNS, func, SS                  0                      0
WNS after the tree, layout     -101.5 ps              +37.6 ps
Hold cells after the tree      2,378                  1,584
Edges over capacity, first     43                     47
Edges over capacity, last      --                     46
Global-route wire              --                     893,154 um
Placed cells, no taps          57,961                 56,776
Standard-cell area             10,515.2 um2           10,354.1 um2
=============================  =====================  =====================

3 Reading
=========

The tree is back at release 1.1's length, and the functional mode meets setup
at global routing by 22 ps. Global routing, though, leaves 46 gcell edges over
their adjusted capacity against r22's 27 (32 after its first route), and the
plan allows no more than r22's before detailed routing. Twenty of them are on
M7 and sixteen on M3, and 27 lie in two windows of 20 um at x = 60 to 80 um
and 140 to 160 um, y = 80 to 100 um. These are the mouths of the pockets
beside the mask register files, which are narrower than the memories above
and below them, so that every wire into a pocket passes its mouth. A count of
the placed cells shows 1,389 cells in the west mouth window against 1,071 in
r22, and 223 of them belong to the error logs, which r22 had placed in the
south band (median y of 20 um there, 86 to 90 um here). Run g03 tries to put
the logs back, run g04 caps the density in the mouths.
