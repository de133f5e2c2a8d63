.. ============================================================================
.. s02_queue_region_registers.rst   ECO-ready grade: queue regions on registers
.. ============================================================================

================================================
s02: queue regions on registers and clock gates
================================================

1 Run
=====

s01 with each expected-queue region holding only the queue's registers and
clock gates, as the flat netlists of the earlier releases gave it. The netlist
is s01's, and the run stopped at global routing.

2 Results
=========

The figures come from the flow's log, as in s01.

=================================  ==================  ==================
Figure                             s01                 s02
=================================  ==================  ==================
Edges over capacity, first         19 (20 tracks)      17 (18 tracks)
Edges over capacity, last          11                  14
Setup at global routing, before    -12.0 ps            -16.7 ps
Setup at global routing, after     +34.3 ps            +22.9 ps
Spare groups                       56                  56
Farthest free site from a group    22.41 um            --
=================================  ==================  ==================

3 Reading
=========

The error logs are back in the pockets, and setup passes, -16.7 ps before
the repair at ``wdata_in[58]`` of subchannel B's ``wbuf_mask``. The first
global route still leaves 17 edges. The hot gcells lie at the top of B's
mouth (x = 139.6 to 146.5 um, y = 100.3 to 102.0 um) and in A at (73.5, 57.6
to 59.3), (68.4, 59.3) and x = 74 to 84 um, y = 71 to 73 um. Spare group 01
stands at (72.5, 91.9) um in the 3 um gap between A's mouth blockage and the
macros, and group 00 at (66.2, 72.4) um. Run s03 keeps the groups clear of
the macros.

On this netlist the unit-by-unit comparison of ``make synth-perturb`` fails.
Every case that changes logic rebuilds the parent ``ecc_subchannel`` (216 to
422 cells changed) and, in 3 of the 4 cases, the top. The rename case, which
changes no logic, passes. Keeping the error log's port nets (dont_touch) did
not help, with 378 cells of the subchannel and 1 of the top changed.

The placed cells and the farthest free site were not read.
