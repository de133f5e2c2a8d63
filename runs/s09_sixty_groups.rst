.. ============================================================================
.. s09_sixty_groups.rst   ECO-ready grade: sixty compact groups
.. ============================================================================

===============================
s09: sixty compact spare groups
===============================

1 Run
=====

s08 with 60 spare groups in place of 56, each packed into four abutting rows
in place of two, and kept out of the soft channels beside the macro columns.
The placement script now tries six starts and keeps the best, and fails if a
sampled free site lies farther than 25 um from a spare of any kind. With 56
groups it failed at 25.1 um. Built by ``make spare-eco`` and judged by a whole
run of the sign-off command (``signoff run signoff/buddleia_ecc_1100_spare.toml
--record``).

2 Results
=========

Placement, routing and cells come from the flow's logs and the final DEF,
the rest from the sign-off run.

=================================  ==================  ==================
Figure                             g04 (1.3)           s09
=================================  ==================  ==================
Spare groups, cells                --                  60, 1,142
Farthest site from a group         --                  21.99 um
Edges over capacity, first, last   12, 2               5, 4
Setup at global routing, after     +17.2 ps            +27.5 ps
WNS, func, SS                      +29.4 ps            +71.6 ps
Hold, FF                           +4.3 ps             +3.3 ps
Placed cells, no taps              57,816              61,069
Placed-cell goal                   59,870              61,012
Standard-cell area                 10,412 um2          10,611 um2
Cell power, TT, workload           21.33 mW            21.59 mW
Routed wire                        753,033 um          724,210 um
=================================  ==================  ==================

The final cells are counted below by instance name.

=================================  ==================  ==================
Cells of the final layout          g04                 s09
=================================  ==================  ==================
Synthesized                        47,346              48,939
Clock buffers                      1,548               1,840
Hold                               2,189               2,171
Rebuffering                        2,389               2,897
Load and slew buffers              1,330               1,134
Remapped                           338                 270
Tie cells, spares aside            4                   93
Spare                              --                  1,142
=================================  ==================  ==================

3 Reading
=========

``make spare-check`` passed on the final DEF (401 checks), and ``make
spare-check-mutants`` saw it fail with group 05 deleted (the count, and 31.8
um from a site to the nearest spare) and with a spare gate's output
connected. The sign-off run passed 28 checks and failed one: the placed-cell
goal, by 57 cells. The synthesized cells are 1,593 above g04's and the tie
cells 89 above; the kept units take constants at their ports from tie cells
in the subchannel, on nets of up to 27 pins, and the floorplan gave each pin
a tie cell of its own. Run s10 skips that split.
