.. ============================================================================
.. r01_first_placement.rst   first full synthesis and placement
.. ============================================================================

==========================
r01: first full placement
==========================

1 Run
=====

The full RTL was synthesized at 941 ps (48,745 cells, 16,315 flip-flops) and
the outline was computed from it: a core of 209.196 x 160.920 um (33,664 um2)
at 48.07% utilization, measured at 48.10% on the floorplan after the scan swap.
The floorplan placed both write-buffer columns back to back at the centre
line, swapped 16,311 flip-flops for scan flip-flops (the four asynchronous
reset-synchronizer stages stay plain), built the grid and stitched 31 chains of
523 or 524 flops in clk_core and one of 85 in clk_reg. Three synchronizer
pairs were kept together in their chains, and 78 flops that sample the other
clock end no chain. Floorplan and placement took 1 min 51 s on 8 threads.

2 Results
=========

Timing after placement met the step's limit of -47 ps with one endpoint
short. Global placement ended at a density overflow of 0.099, and a trial
global route left 22 gcell edges over their adjusted capacity, each with free
tracks.

====================  =========
Figure                Value
====================  =========
WNS, func, SS         -24.0 ps
TNS, func, SS         -24.0 ps
Hold, func, SS        +27.9 ps
Standard-cell area    10,053 um2
Cells                 59,942
====================  =========

The one failing path is the register read (report of ``make timing``):

.. code-block:: text

   u_reg_cdc.access_addr[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     71.2   at ( 36.6, 102.3)
   _053986_/Y (AND2x2_ASAP7_75t_L)                               242.8   at ( 53.5,  88.6)
   _065506_/Y (AO32x1_ASAP7_75t_R)                               470.4   at (122.3,  85.9)
   _065507_/Y (AO221x1_ASAP7_75t_R)                              617.2   at (117.3,  24.8)
   _065510_/Y (AO221x1_ASAP7_75t_R)                              849.0   at ( 47.9,  87.5)
   u_regs.access_rdata[17]$_DFFE_PP_/D                           895.1
                                                                 -24.0   slack (VIOLATED)

3 Cause and fix
===============

The register read runs from ``access_addr`` through the address decode, out
to the error log of subchannel B east of the macro columns, through its
combinational read mux, and back to the read mux of ``ecc_regs`` at the west
edge: 11 cells and about 300 um of wire in one cycle. It is a path of the RTL
and is reported to its authors. The placement was not changed for it.

``make flow-ci`` failed on the floorplan check, whose chain tracer stopped at
the first buffer tree that placement repair had put on a scan net
(``chain 0 does not reach scan_out[0]``, 13,251 of 16,311 flops found). The
tracer now searches through trees of buffers and inverters. After the fix the
check found 32 chains holding all 16,311 scan flops.

===========================  ===============  ==============
Check                        Before           After
===========================  ===============  ==============
Chains reaching scan_out     31 of 32         32 of 32
Scan flops on chains         13,251           16,311
===========================  ===============  ==============

4 Checks seen to fail
=====================

The placed-design gate (``flow/check_place.tcl``) was run on this database
with a copy of the flow SDC that lacked the DFI output delays and named a port
that does not exist. It failed with ``constraint matches nothing: get_ports
no_such_port`` and ``642 unconstrained endpoints``. The floorplan check failed
on a copy of the placed DEF with subchannel B's ``u_wbuf_lo`` turned to R0
(``macro orientation ... N (want FN)``), on a configuration with signals up
to M8, and on a missing input file.

5 Not checked
=============

The run stops at placement: no clock tree, hold repair, routing or DRC. Clocks
are ideal in every figure above.
