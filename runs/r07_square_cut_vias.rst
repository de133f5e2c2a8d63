.. ============================================================================
.. r07_square_cut_vias.rst   square-cut power stacks, first IR drop figure
.. ============================================================================

==========================================
r07: square-cut power stacks
==========================================

1 Run
=====

The flow was run again from synthesis with the fixes of r06: the M6 to M8
stacks leave out the wide power vias, the ECO buffers bare ports, and the
sign-off configuration lists the crossings and the unread address bits. The
RTL was that of commit 0737707. The grid's M6 to M7 vias are now the square
``M7_M6`` cut with a 32 by 54 nm M7 landing.

2 Results
=========

Global routing ended with no gcell edge over its capacity, and detailed
routing with no violation. The ECO added 1,880 hold buffers and no port
buffer, since ``rst_reg_n`` kept its own this time.

====================  ==========  ==========
Figure                r06 (ECO)   r07 (ECO)
====================  ==========  ==========
WNS, func, SS         +43.9 ps    +39.1 ps
Hold, func, SS        +28.0 ps    +27.7 ps
Hold, func, FF        +11.0 ps    +11.1 ps
Edges over capacity   2           0
Router violations     0           0
Standard-cell area    11,509 um2  11,517 um2
Cells                 75,847      77,296
====================  ==========  ==========

The sign-off run passed structure, crossings, electrical, power, placement,
grid, lvs, parasitics, macros, corners, slack, equiv and routing. Two checks
failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1683 s
           fail registers: 532 of 16381 registers' next states differ from the RTL: u_sub_a.u_return_fifo.rd_data[0], ...
   FAIL  ir           0 of 2 items passed, 2272 s
           fail drop/VDD: 4.2273 % (at most 3), 29.6 mV at u_sub_b.u_write_buffer.u_wbuf_mask.u_macro (110.938, 88.032)
           fail drop/VSS: 4.4706 % (at most 3), 31.3 mV at u_sub_b.u_write_buffer.u_wbuf_mask.u_macro (110.938, 88.032)

3 Causes
========

**rtl.** Commit 5ef52d6 changed the return FIFO's read select while this
layout was being built, so the layout was older than the RTL. Run r08 is
built from the new RTL.

**ir.** This is the first IR figure, since the testbench did not build in
r06. The worst drop lies on subchannel B's mask register file, in the middle
of the macro column. The memories draw their supply from M4 pins through the
0.12 um M5 straps, and the M6 straps reach the M8 mesh only under every
fourth M6 strap of each net (M8 pitch 21.6 um), so the column's current runs
up to 10.8 um along M5 before it finds a stack. The flow's own analysis with
the grid fed over the M9 straps and the memories at their stated power read
4.5% on VDD and 4.9% on VSS, with its worst drop in the standard cells
midway between two M8 straps (158.2, 43.5).

A mesh of twice the density on M8 (pitch 10.8 um) was first tried as one
strap set starting on ground, and as one set for each net. The grid
generator then left the whole VDD grid below M8 cut off from the M9 pins and
stopped. A second copy of the proven strap set, two M6 pitches
further, built cleanly, and on the placed design of r08 it lowered the
flow's drop from 4.37% to 2.97% on VDD and from 4.98% to 2.54% on VSS. Run
r09 takes that grid.

4 Not checked
=============

The run was stopped during its audit of the constraints and its DRC, once
the RTL had moved: the clocks, sdc, exceptions, constrained and drc checks
gave no verdict. The cause of the IR drop is inferred from the grid's
structure and the place of the worst drop, not measured layer by layer.
