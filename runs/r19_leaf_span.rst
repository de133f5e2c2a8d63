.. ============================================================================
.. r19_leaf_span.rst   tree leaves of at most 25 um span
.. ============================================================================

======================================
r19: tree leaves of at most 25 um span
======================================

1 Run
=====

r18 with ``-sink_clustering_max_diameter 25`` for the tree builder. The
sign-off command checked slack and electrical rules; the slew was read as in
r17, at the memories' clock pins too.

2 Results
=========

=============================  ===============  ===============
Figure                         r18              r19
=============================  ===============  ===============
Placed cells (from the DEF)    56,654           56,965
Clock buffers                  1,072            1,369
Hold cells                     1,644            1,486
Tree skew, tree stage          44.1 ps          39.0 ps
Setup, func, SS                +28.1 ps         +34.3 ps
Hold, FF                       +3.4 ps          +2.6 ps
Clock slew, SS, flip-flops     60.6 ps          57.1 ps
Clock slew, SS, memories       --               102.7 ps
=============================  ===============  ===============

3 Reading
=========

The flip-flops' slew came under the limit at the slow corner. The smaller
leaves made the copied memory clock buffers smaller too (BUFx2 and BUFx4),
and one memory clock pin read 102.7 ps. The copy is now at least BUFx8
(r20).
