.. ============================================================================
.. s07_groups_off_mouths.rst   ECO-ready grade: spare groups off the mouths
.. ============================================================================

==========================================
s07: spare groups off the pocket mouths
==========================================

1 Run
=====

s06 with the spare groups kept 4 um clear of the placement blockages as well
as of the macros, so that none stands in the gaps beside the pocket mouths.
Group 01 moved to (52.9, 106.4) um. The run was built to global routing by
``make spare-grt`` and on to the final stage by ``make spare-eco``, and its
flow is that of commit b62aa25.

2 Results
=========

Timing, area and standard cells at global routing were read by ``make
spare-timing STAGE=5_1_grt`` (setup at SS, hold at FF). The farthest free
site is the spare check's (``make spare-check``) on the final DEF.

=================================  ==================  ==================
Figure                             s06                 s07
=================================  ==================  ==================
Edges over capacity, first         14                  6
Edges over capacity, last          13                  1
Setup at global routing, before    -18.0 ps            -9.9 ps
Setup at global routing, after     +41.9 ps            +34.6 ps
WNS, func, SS, global routing      --                  +10.7 ps
TNS, func, SS, global routing      --                  0
Hold, FF, global routing           --                  -5.8 ps
Standard-cell area                 --                  10,563.6 um2
Standard cells                     --                  60,702
Placed cells, global routing       60,866              60,708
Farthest free site, final          --                  35.9 to 37.4 um
=================================  ==================  ==================

3 Reading
=========

The first global route leaves 6 edges and the stage ends with 1. Setup
passes (-9.9 ps before the repair at ``u_sub_a.dfi_data_q[312]``), so the run
meets the criterion and went on to the final stage. Hold at FF reads -5.8 ps
at global routing, against g04's -7.2 ps at the same stage.

The spare check on the final DEF fails on distance. The free sites east of B's
lower macro, by (142.2, 49.5) um, lie 35.9 to 37.4 um from the nearest group,
over the plan's 25 um. ``flow/spare_cells.tcl`` gave the soft channels to
``scripts/spare_places.py`` as blockages, with the same 4 um of clearance, so
group 20, centred at (142.2, 52.8) um, could not be packed there and moved to
(134.4, 80.7) um. Run s08 opens the soft channels to the groups.

The other items of the spare check and the final layout's timing were not
read.
