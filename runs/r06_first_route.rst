.. ============================================================================
.. r06_first_route.rst   first routed layout and first sign-off run
.. ============================================================================

======================================
r06: first route and sign-off run
======================================

1 Run
=====

The tree of r05 was routed with ``make route``, finished with ``make final``
(extraction, final report, GDS merge) and passed through ``make eco``, which
extracted the routed wires and repaired the layout on them. Global routing
left 2 gcell edges over their adjusted capacity, each with free tracks, and
detailed routing ended with no violation after its fifth iteration, in 18 s.
The sign-off command then ran the timing, layout, deck and logic groups on
the ECO's DEF and GDS.

2 Results
=========

Timing was read with ``make timing`` on the final databases, with the
extracted parasitics of the final report, one corner a session.

====================  ==========  ==========
Figure                final       ECO
====================  ==========  ==========
WNS, func, SS         +43.9 ps    +43.9 ps
TNS, func, SS         0 ps        0 ps
Hold, func, SS        +20.9 ps    +28.0 ps
Hold, func, FF        +8.3 ps     +11.0 ps
Hold, shift, FF       +8.3 ps     +11.0 ps
Router violations     0           0
Standard-cell area    11,427 um2  11,509 um2
Cells                 74,053      75,847
====================  ==========  ==========

The ECO found 20 endpoints under the 10 ps hold margin, by less than 1 ps
each, and added 1,794 hold buffers for them. The clock report read a spread
of 73.9 ps over all ``clk_core`` registers at the slow corner, and 20.6 ps
between the port registers' farthest arrival and the mean, against a limit
of 47 ps.

The sign-off run gave these verdicts before it was stopped (section 4):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 578 s
   PASS  routing      6 of 6 items passed, 1406 s
   PASS  lvs          7 of 7 items passed, 477 s
   FAIL  structure    5 of 6 items passed, 96 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   FAIL  electrical   12 of 13 items passed, 573 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n
   FAIL  crossings    1 of 2 items passed, 413 s
           fail unlisted/func: 1602 crossings with no [[crossing]] entry
   FAIL  drc          3 of 4 items passed, 1813 s
           fail rule/M7.W.5: 686 of 'Min. vertical width of M7 : 44nm' at (165.32, 13.84) ...
   ERROR power        the bench does not build: tb/buddleia_ecc_tb.sv:176:3: Reference to 'line_t' before declaration
   ERROR ir           (the same)

Placement, size, grid, equiv, parasitics, corners, macros and rtl passed
too.

3 Causes and fixes
==================

**M7.W.5.** The grid's split M6 to M8 stacks took the platform's wide power
via from M6 to M7, whose cut is a bar of 0.288 by 0.032 um with no M7
enclosure. Each stack's M7 landing was then 32 nm tall, under M7's 44 nm,
and the markers stand every 1.92 um along the M6 straps. The connect now
leaves out the wide power vias (``-dont_use_vias {.*widePWR.*}`` in
``flow/pdn.tcl``), so the stacks use square cuts whose M7 landing is 32 by
54 nm.

**rst_reg_n.** The repair after the clock tree took out the buffer behind
``rst_reg_n``, which fed the reset synchronizer and the scan bypass. The ECO
now puts a buffer behind each port that meets logic directly, after its
own repair.

**Unread inputs.** ``reg_addr[1:0]`` are not read, since the register port
takes byte addresses of 32-bit registers. They are listed under
``[[allow]]``.

**Crossings.** The register port's synchronizers, its qualified address,
write data and read data, and the two resets were listed under
``[[crossing]]``. Most of the 1,602 crossings (about 1,500) run from
``rst_core_n`` into the functional flip-flops of ``clk_core``. Synthesis builds the reset's scan
bypass (``scan_mode ? ~rst_n_pin : reset_align[1]``) as one OA222 with the
consensus term ``(~rst_n_pin | ~reset_align[1])``, which ``scan_mode = 0``
does not cut, so the raw reset reaches every flop with a synchronous reset
through it. Synthesis of ``ecc_reset_sync`` alone gives the same gate. The
entry for them is ``other``, with this reason, until synthesis can be kept
from the consensus term.

**Power and IR drop.** Both need the testbench's workload, which did not
build. They were not judged.

4 Not checked
=============

The run was stopped after 43 minutes, in its audit of the constraints, once
the DRC failure had required a new layout: the clocks, sdc, exceptions and
constrained checks gave no verdict. Run r07 repeats them on the mended
layout. IR drop was read only in the flow's own analysis, 6.7% on VDD with
the flow's default activity and the grid fed at its M9 straps.
