.. ============================================================================
.. s08_channels_open.rst   ECO-ready grade: soft channels open (dropped)
.. ============================================================================

=====================================================
s08: soft channels open to the spare groups (dropped)
=====================================================

1 Run
=====

s07 with the soft channels open to the spare groups. The groups keep 4 um
clear of the hard blockages and the macros only, and each group's centre is
snapped to a placeable sample. The run was built by ``make spare-eco``, and
only its global routing was read.

2 Results
=========

The farthest free site is that of the group placement for s08 and of the
spare check on the final DEF for s07.

=================================  ==================  ==================
Figure                             s07                 s08
=================================  ==================  ==================
Edges over capacity, first         6                   13
Edges over capacity, last          1                   7
Setup at global routing, before    -9.9 ps             -14.2 ps
Setup at global routing, after     +34.6 ps            +26.6 ps
Spare groups                       56                  56
Farthest free site from a group    35.9 to 37.4 um     22.26 um
=================================  ==================  ==================

3 Reading
=========

Every free site lies within 22.26 um of a group, under the plan's 25 um,
but the first global route leaves 13 edges, over g04's 12. The hot gcells
lie at the corner of A's lower macro (x = 73.5 to 79 um, y = 69 to 73 um),
near group 00 at (63.5, 69.2) um, and at x = 171.6 to 177.3 um, y = 111 to
112 um among subchannel B's logic.

The group placement was then run alone with other settings, and gave the
distances below, at the group centres or cell by cell where stated. Run s09
takes the last line, keeping the groups out of the channels without the
clearance.

============================================  ============================
Trial                                         Farthest free site
============================================  ============================
Channels kept 4 um clear, 56 and 60 groups    26.18 um, 26.18 um
Channels kept 4 um clear, 64 and 72 groups    27.26 um, 24.29 um
Channels excluded, no clearance, 56 groups    23.8 um, 26.62 um by cell
Four-row groups, six restarts, 56 groups      fails at 25.14 um
Four-row groups, six restarts, 60 groups      21.99 um, 22.78 um by cell
============================================  ============================

The four-row trials also check every cell in the script, sampled at 0.25 um.
Setup after detailed routing and the spare check of this run were not read.
