.. ============================================================================
.. s03_spare_clearance.rst   ECO-ready grade: spare groups clear of the macros
.. ============================================================================

=========================================
s03: spare groups clear of the macros
=========================================

1 Run
=====

s02 with every spare group kept 4 um clear of the macros' halos
(``SPARE_CLEARANCE`` in ``flow/config_1100_spare.mk``). A control build of
the same netlist without spare cells went to global routing beside it.

2 Results
=========

The figures come from the flow's log, as in s01.

=================================  ============  ============  ============
Figure                             s02           s03           no spares
=================================  ============  ============  ============
Edges over capacity, first         17            16            16
Edges over capacity, last          14            9             9
Setup at global routing, before    -16.7 ps      -9.7 ps       --
Setup at global routing, after     +22.9 ps      +21.9 ps      --
Placed cells, global routing       --            61,418        --
Spare groups                       56            56            none
=================================  ============  ============  ============

3 Reading
=========

The groups left the macros' edges, and the stage ends with 9 edges over
capacity. The first pass leaves 16, above g04's 12, so detailed routing was
not started although setup passes (-9.7 ps before the repair). The control
without spare cells gives the same 16 and 9 edges, so the groups cost nothing
in congestion. The layout holds 61,418 placed cells at global routing against
g04's 57,734. Run s04 tries stronger caps at the pocket mouths, and run s05
keeps fewer units.

Where the edges lie and the farthest free site from a group were not read.
