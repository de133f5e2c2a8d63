.. ============================================================================
.. s01_first_spare_layout.rst   ECO-ready grade: first layout with spare cells
.. ============================================================================

==========================================
s01: the first layout with spare cells
==========================================

1 Run
=====

g04's flow on a netlist that keeps the boundaries of all thirteen units
(``tools/synth_units.tcl``), with 56 spare cell groups placed through the core
after the first placement (``flow/spare_cells.tcl``), built to global routing
by ``make spare-grt``. Synthesis holds ``scan_mode`` at 0 by case analysis.

2 Results
=========

Placement was read by ``make spare-timing STAGE=3_place`` (functional mode,
SS), on g04 too, and global routing from the flow's log.

=================================  ==================  ==================
Figure                             g04                 s01
=================================  ==================  ==================
Synthesized cells                  47,622 (flat)       50,617
Registers                          --                  16,399
Synthesized area                   14,803.8 um2        14,941.1 um2
WNS, func, SS, placement           -222.0 ps           -148.3 ps
TNS, func, SS, placement           -4,347.8 ps         -15,792.2 ps
Hold, placement                    +16.5 ps            +15.9 ps
Standard cells, placement          52,163              55,835
All cells, placement               55,837              59,509
Standard-cell area, placement      9,948.4 um2         10,214.5 um2
Edges over capacity, first         12                  19 (20 tracks)
Edges over capacity, last          2                   11
Setup at global routing, before    -11.2 ps            -12.0 ps
Setup at global routing, after     +17.2 ps            +34.3 ps
Spare groups                       none                56
Farthest free site from a group    --                  22.41 um
=================================  ==================  ==================

3 Reading
=========

Synthesis of the kept units with ``scan_mode`` free missed the clock by
402 ps, the error logs' counters coming out as chains of OR gates. With the
case analysis it meets 909 ps with 5 ps to spare on its estimate of the layout.

Detailed routing was to start from a run with no more first-pass edges than
g04's 12 and setup at SS within about 5% of the period. Setup passes (-12.0 ps
before the repair at ``u_sub_b.dfi_data_q[125]``), but the first global route
leaves 19 edges. Every cell's name now carries its unit's path, so the
expected-queue regions took the whole queue, not only its registers and clock
gates, and filled to their edges. The error logs moved to the north corners
among the return FIFOs, and the pockets took the return FIFO and merge logic.
The hot gcells lie at the lower corners of the upper macros (x = 70 to 79 um
at y = 101 to 103 um, and x = 139 to 146 um). Run s02 gives the regions the
registers and clock gates only. Hold at FF and the placed cells at global
routing were not read.
