.. ============================================================================
.. r18_leaf_slew_aim.rst   tree leaves aimed at a lower slew
.. ============================================================================

======================================
r18: tree leaves aimed at a lower slew
======================================

1 Run
=====

r17 with ``-max_sink_slew 60`` for the tree builder, which lowered its aim
at the registers from 37.5 to 33.1 ps. ``-max_sink_slew 45`` gave the same
tree to the bit, since the libraries' pace already set the aim below 36 ps.
The sign-off command checked slack and electrical rules; the slew was read
as in r17.

2 Results
=========

=============================  ===============  ===============
Figure                         r17              r18
=============================  ===============  ===============
Placed cells (from the DEF)    56,306           56,654
Clock buffers                  1,038            1,072
Setup, func, SS                +42.2 ps         +28.1 ps
Hold, FF                       +3.5 ps          +3.4 ps
Clock slew, SS, worst          76.0 ps          60.6 ps
Clock pins over 60 ps, SS      289              10
=============================  ===============  ===============

3 Reading
=========

The worst leaf still drove 40 FIFO flops over a span of 39 x 16 um from one
BUFx24 with 20 fF of wire, so the aim alone could not bring its far end
down. Its slew at the typical corner had read 95% of the SS figure in r16,
which left too little margin to the 60 ps limit.
