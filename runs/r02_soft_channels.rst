.. ============================================================================
.. r02_soft_channels.rst   pin-side channels as soft blockages
.. ============================================================================

==============================
r02: soft pin-side channels
==============================

1 Run
=====

The sign-off command's early run could not read the placed DEF of r01's
flow. The channels on the macros' pin side had been made soft blockages with a
maximum density, and the DEF then carried both keywords, which the DEF reader
refuses:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 2 s
           error run: openroad exited with 1: [WARNING ODB-0003] ERROR (DEFPARS-6543):
           The defined BLOCKAGES PLACEMENT statement has either COMPONENT, PUSHDOWN,
           SOFT or PARTIAL defined.

A partial blockage alone had been tried first, on an earlier floorplan trial,
and the detailed placer refused the endcaps of the rows that end under it. The
channels are now soft blockages only: global placement keeps the logic out of
them, and repair and legalizing may still put buffers there. The floorplan
check now looks for a soft blockage on each macro's pin side.

2 Results
=========

Timing stays within the step's limit of -47 ps. Five endpoints fail, all in
subchannel A. Global placement ended at a density overflow of 0.100. A trial
global route on M2 to M7 left 13 gcell edges over their adjusted capacity, each
with free tracks; the tightest area, at 98%, is A's part of the south band
under the DFI read map (70.7, 11.4 um). With global-route wires the flow SDC
read -8.9 ps.

====================  ==========  ==========
Figure                r01         r02
====================  ==========  ==========
WNS, func, SS         -24.0 ps    -23.2 ps
TNS, func, SS         -24.0 ps    -79.4 ps
Hold, func, SS        +27.9 ps    +12.7 ps
WNS, shift, SS        --          +257.1 ps
Standard-cell area    10,053 um2  10,070 um2
Cells                 59,942      60,032
====================  ==========  ==========

Of the standard cells, 92.0% are RVT, 6.5% LVT and 1.5% SLVT. The two
failing paths follow.

.. code-block:: text

   fab_a_rd_ready (in)                                  480.0   input delay 470
   _053843_/Y (OR2x2_ASAP7_75t_SL)                      535.0   at ( 20.1, 155.0)
   _082031_/Y (OA211x2_ASAP7_75t_SL)                    827.4   at ( 23.4, 152.6)
   u_sub_a.u_return_fifo.store_count[2]$_DFFE_PP_/D     893.9   8 cells
                                                        -23.2   slack (VIOLATED)

   u_sub_a.g_four_lanes.g_lane[1].u_lane.syndrome0_q[1]$_DFF_P_/QN    148.6
   _082294_/Y (OR5x1_ASAP7_75t_L)                                     828.4
   u_sub_a.g_four_lanes.g_lane[1].u_lane.uncorrectable_q$_DFF_P_/D    887.9   13 cells
                                                                      -15.1   slack (VIOLATED)

3 Cause
=======

The first path starts at ``fab_a_rd_ready``, which arrives at half the period
under the fabric budget of 470 ps and feeds the return FIFO's occupancy count
through eight cells. The second is the decode lane's locate and classify
logic, whose 13 cells lie within 5 um of each other, so it is logic depth and
not wire. The register read path of r01 passes here with 28 ps to spare. All
three are reported to the RTL's authors. The layout was not changed for them.

4 Early sign-off
================

On this run's DEF the early run passes lock, taps, exceptions and the
constrained check. Its sdc check fails in the functional mode on the ports that
the locked limits give no entry there: the scan ports carry delays, and
clocks, resets and scan ports carry a driver. A trial configuration with three
more ``[[timing.port]]`` entries for the functional mode (``scan_*`` with
``input_ns`` and ``output_ns`` of [0.0, 0.282], driver and 5 fF; ``clk_*`` and
``rst_*`` with the driver) passed all five checks, ending SIGNOFF PARTIAL.
Without delays on the scan ports the constrained check fails instead, so the
constraints keep them.

5 Not checked
=============

No clock tree, hold repair, routing or DRC. Clocks are ideal. Hold reads
-13.2 ps in the flow SDC with both corners loaded, before any hold repair.
