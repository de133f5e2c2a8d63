.. ============================================================================
.. r09_double_m8_mesh.rst   second M8 strap set, full sign-off run
.. ============================================================================

==================================
r09: double M8 mesh
==================================

1 Run
=====

The floorplan of r08 was given a second set of M8 straps, two M6 pitches
from the first, so that an M8 strap of each net lies over every second M6
pair and the M6 to M8 stacks stand every 10.8 um instead of 21.6 um
(``flow/pdn.tcl``). The flow then ran again from the floorplan through the
ECO, and the sign-off command ran the timing, layout, deck and logic groups
on the ECO's DEF and GDS. Synthesis, the RTL (commit 5ef52d6) and every other
setting are those of r08.

2 Results
=========

Global routing left one gcell edge at the south edge (56.4, 2.3 um), under
the DFI pins, one track over its adjusted capacity with free tracks, and
detailed routing ended with no violation after its fifth iteration. The
tree of ``clk_core`` has a latency of 332.4 to 355.2 ps and a skew of 22.9 ps
as built. Hold repair added 9,611 buffers after the tree, 2,201 at global
routing and 1,875 in the ECO.

The table compares the two runs. Timing comes from ``make timing`` on the
ECO's database, and the drop from the sign-off run (r08's from the flow's
own analysis on its placement, with the memories at their stated power).

====================  ==========  ==========
Figure                r08 (ECO)   r09 (ECO)
====================  ==========  ==========
WNS, func, SS         +56.6 ps    +37.9 ps
Hold, func, SS        +28.0 ps    +26.0 ps
Hold, func, FF        +11.8 ps    +10.0 ps
Hold, shift, FF       +11.8 ps    +10.0 ps
Edges over capacity   0           1
Router violations     0           0
IR drop, VDD          4.37%       3.20%
IR drop, VSS          4.98%       3.29%
Standard-cell area    11,427 um2  11,438 um2
Cells                 74,919      74,779
====================  ==========  ==========

The clock report (``make clock-report``) read these arrivals at the register
clock pins, late, with the final parasitics:

=========  ==========  ===========  ==========  =================
Corner     Registers   Mean ps      Spread ps   Ports off mean ps
=========  ==========  ===========  ==========  =================
slow       16,300      356.2        50.0        28.2
fast       16,300      191.9        32.1        14.0
=========  ==========  ===========  ==========  =================

The project's own checks passed on the final netlist: 32 scan chains of
16,377 flops shifted, equivalence with the RTL in functional mode, the
four-state reset check and an SLVT share of 5.5%.

3 Sign-off
==========

The sign-off run passed placement, size, structure, grid, equiv, crossings,
lvs, parasitics, electrical, slack (42 of 42), corners, rtl, routing,
macros, power and drc. DRC found no marker beyond the rules that stock
blocks break. IR drop failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1994 s
           fail drop/VDD: 3.202 % (at most 3), 22.4 mV at u_sub_b.u_write_buffer.u_wbuf_mask.u_macro (110.938, 88.032)
           fail drop/VSS: 3.2914 % (at most 3), 23 mV at u_sub_b.u_write_buffer.u_wbuf_mask.u_macro (110.938, 88.032)

The second M8 set took 1.0 and 1.2 points off the drop, and its worst still
lies on subchannel B's mask register file, in the middle of the macro
column. The memories take their supply from their M4 pins through the
0.12 um M5 straps over them, so the next step is a denser M5 grid over the
memories. The miss stands in ``signoff/pending``.

4 Not checked
=============

The run's audit of the constraints (the clocks, sdc, exceptions and
constrained checks, with the port-register skew) had not ended after 50
minutes, when this record was written, so those checks have no verdict
here. DRC ran on 75 of the die's 374 windows, as the command draws them.
Power and IR drop rest on the memories' stated power and on typical-only
memory views, so both are estimates.

The constraint audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``)
was run again alone on this layout. Its audit script had run for more than
25 minutes a mode at the slow corner without a verdict when the record was
written, so those four checks have no verdict on the routed layout. They
passed on the placed layout in the early run of CI. The bench, coverage and
mutation checks ran in CI, and the gate-level runs (18 of 18) in a separate
run on this layout.

