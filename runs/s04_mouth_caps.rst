.. ============================================================================
.. s04_mouth_caps.rst   ECO-ready grade: stronger pocket mouth caps (dropped)
.. ============================================================================

==================================================
s04: stronger caps in the pocket mouths (dropped)
==================================================

1 Run
=====

s03 with a stronger density cap over the pocket mouths than g04's partial
blockage of 40% (``flow/unit_guides_1100.tcl``), in two tries. Run s04
extended the cap 16 um below each mouth, and run s04b capped the mouths at
30% density. Both stopped at global routing, and both changes were reverted.

2 Results
=========

The edges come from the flow's log, as in s01.

=================================  ============  ============  ============
Figure                             s03           s04           s04b
=================================  ============  ============  ============
Edges over capacity, first         16            23            36
Edges over capacity, last          9             12            26
Setup at global routing, before    -9.7 ps       --            --
Setup at global routing, after     +21.9 ps      --            --
Placed cells, global routing       61,418        --            --
=================================  ============  ============  ============

3 Reading
=========

Each try raised the count after the first global route, by 7 edges with the
longer cap and by 20 with the lower density, and ended the stage with more
edges than s03. The mouths are left as in g04, and run s05 takes the excess
from the netlist instead.

Setup, the placed cells and the place of the hot gcells were not read for
either try, so the cause of the rise was not found.
