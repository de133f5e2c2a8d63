.. ============================================================================
.. r04_first_clock_tree.rst   first clock tree, memories on leaf nets
.. ============================================================================

=============================
r04: first clock tree
=============================

1 Run
=====

The placement of r03 was given its clock trees with ``make cts``. The tree
builder was bounded to 30 ps of skew, clock wires were estimated on M5, and
the memories' eight clock pins were taken off ``clk_core`` before the tree
was built. After the tree each pin was joined to the leaf net of the nearest
flip-flop that had shared its clock net. The constraints were then read again
with propagated clocks, and setup and hold were repaired with both corners
loaded and a hold margin of 10 ps.

The tree of ``clk_core`` has 1,725 buffers over 16,294 sinks, in 6 to 8
levels, with a latency of 363.8 to 378.3 ps, a skew of 14.4 ps and a largest
clock slew at a register of 37.7 ps, all as built. ``clk_reg`` got a tree of
14 buffers over 87 sinks (latency 144.1 to 147.1 ps, skew 3.0 ps), so no
buffer had to be added by hand.

2 Results
=========

Timing was read with ``make timing STAGE=4_cts`` in the functional mode,
with placement-estimated wires. Hold repair inserted 12,303 buffers, and
utilization rose from 51.1% to 54.1%.

====================  ==========  ==========
Figure                r03         r04
====================  ==========  ==========
WNS, func, SS         +38.5 ps    -5.4 ps
TNS, func, SS         0 ps        -17.1 ps
Hold, func, SS        +26.5 ps    +15.0 ps
Hold, shift, FF       --          +8.5 ps
Hold buffers          --          12,303
Standard-cell area    10,083 um2  11,371 um2
Cells                 59,724      73,880
====================  ==========  ==========

The four failing endpoints are data pins of ``u_sub_a``'s upper write-buffer
macro, behind a chain of eight hold buffers:

.. code-block:: text

   u_sub_a.u_write_buffer.hold_half$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)      521.6
   rebuffer7358/Y (BUFx3_ASAP7_75t_R)                                   936.2   fanout 36
   _052974_/Y (AO32x1_ASAP7_75t_R)                                     1037.9
   hold11141/Y ... hold11148/Y (8 x BUFx2_ASAP7_75t_R)                 1310.8
   u_sub_a.u_write_buffer.u_wbuf_hi.u_macro/wd_in[222]                 1312.9
   clock network delay at the macro                                     422.2
                                                                         -5.4   slack (VIOLATED)

3 Cause
=======

A memory clock pin loads 25 fF, against about 0.5 fF for a flip-flop. Each
leaf net that took one, or two for a register file, slowed down with all its
flip-flops, and the memories were clocked up to 100 ps after the rest of the
tree (latest arrival 504.8 ps at ``u_wbuf_mask`` against about 400 ps for the
flip-flops). The memories' inputs then needed more hold buffers than their own
50 ps of hold time asks for, and those buffers cost setup on the paths into
the macros.

4 Fix
=====

Each memory clock pin now gets a buffer of its own, a copy of the nearest
flip-flop's leaf buffer, driven from the same net as that leaf buffer
(``flow/cts_repair.tcl``). Run r05 has the result.

5 Not checked
=============

No routing. The flow's own constraints leave ``scan_mode`` free, and read a
path from ``scan_mode`` to the read-data gate of ``u_reg_cdc`` at -36.9 ps.
``scan_mode`` is held constant in both modes of sign-off, so that path exists
only in the flow and was not pursued.
