.. ============================================================================
.. r11_memory_grid_delay_cells.rst   M5 grid over the memories, delay cells
.. ============================================================================

=====================================================
r11: M5 grid over the memories, delay cells for hold
=====================================================

1 Run
=====

Two changes to r09, judged together in a build folder of their own:

* The memories' macro grid lays a pair of M5 straps every 1.08 um over each
  memory (0.12 um wide, starting 0.6 um inside the edge), joined to every M4
  supply pin and to the core grid's M6 straps (``flow/pdn.tcl``). On r09 the
  8.36 um wide register files were crossed by one core M5 strap of each net,
  so that the whole current of a register file ran along one 0.12 um strap.
* Hold repair may use the delay cells HB1xp67 to HB4xp67 after the tree, at
  global routing and in the ECO (``flow/cts_repair.tcl``,
  ``flow/global_route.tcl``), and the hold margin is 6 ps instead of 10
  (``flow/config.mk``).

The flow ran from the floorplan through the ECO (4 min 41 s on 8 threads).
Synthesis, the RTL (commit 5ef52d6) and every other setting are those of r09.

2 Results
=========

The drop was read with a copy of the sign-off command's drop script, run on
the ECO's DEF with the instance powers of the sign-off run on r09 (the new
hold cells have no power there, about 0.1% of the total). The same script on
r09's DEF gave r09's sign-off figures exactly (3.20% and 3.29%). Timing is the
ECO stage's own last report (both corners, the routed wires extracted before
the ECO).

====================  ==========  ==========
Figure                r09         r11
====================  ==========  ==========
Drop, VDD             3.20%       2.00%
Drop, VSS             3.29%       2.65%
WNS, ECO report       +34.3 ps    +38.9 ps
Hold, ECO report      +10.0 ps    +9.0 ps
Hold cells            13,687      10,105
Cells                 74,779      70,782
Standard-cell area    11,438 um2  11,016 um2
Router violations     0           0
====================  ==========  ==========

The worst drop on both nets still lies on the register files, 14.0 mV on VDD
and 18.2 mV on VSS. Of the hold cells, 8,509 are delay cells (5,315
HB1xp67, 1,557 HB2xp67, 793 HB3xp67, 844 HB4xp67) and 1,596 buffers. Hold
repair still padded 4,986 ends after the tree; the paths read on this layout
showed scan inputs fed from flops behind another clock gate, whose branch of
the tree arrived up to 30 ps later.

3 Decision
==========

Both changes stand. Run r12 orders the scan chains by clock group.
