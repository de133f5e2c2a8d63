.. ============================================================================
.. r13_die_ratio_reset_mux.rst   die of ratio 1.3, kept reset bypass
.. ============================================================================

====================================================
r13: die of ratio 1.3 and a kept reset bypass
====================================================

1 Run
=====

Two changes from r12. The core reset's scan bypass was mapped by synthesis
to an OA222 with the redundant term (pin or synchronized reset), which
``scan_mode`` at 0 does not cut, so the crossings check took ``rst_core_n``
as a crossing of scheme ``other`` and did not verify it. Each reset's bypass
is now ``ecc_reset_mux``, two inverters and an AO22 instantiated from the kit
as the clock gates are (RTL of commit 44dffc8). The first frozen outline
applied the ratio 1.3 to the core and added the margins, so its die was
1.292 times as wide as tall. ``scripts/outline.py`` now solves for the die
(commit 00e43d1). The layout was built from the flow files of that commit,
which later commits leave unchanged, from synthesis to the ECO in about five
minutes on 8 threads.

The netlist has 47,708 cells, 560 fewer than r12's. Only the two reset
bypasses changed in the RTL, so the difference lies in how synthesis
optimized around the old bypass and its reset net.

2 Results
=========

The table compares r13 with r12. Setup and hold come from the sign-off
command's timing (functional mode, setup at SS, hold at FF), the drop from
its static analysis, cells and area from the final DEF.

=============================  =====================  =====================
Figure                         r12                    r13
=============================  =====================  =====================
Die                            213.516 x 165.240 um   213.786 x 164.430 um
Die ratio                      1.2922                 1.3002
Die area                       35,281 um2             35,153 um2
Core area                      33,664 um2             33,538 um2
Utilization, floorplan         48.15% (r03)           48.19%
Synthesized cells              48,268                 47,708
Placed cells                   65,527                 64,961
Hold cells                     4,779                  5,600
Standard-cell area             10,673 um2             10,623 um2
WNS, SS                        +58.0 ps               +38.1 ps
TNS, SS                        0                      0
Hold, FF                       +9.2 ps                +9.4 ps
Drop, VDD                      2.00%                  1.99%
Drop, VSS                      2.65%                  2.65%
Power, TT, workload            73.6 mW                73.4 mW
Edges over capacity, routing   0                      7, each with free tracks
Router violations              0                      0
=============================  =====================  =====================

The worst setup paths now run from ``fab_a_rd_ready`` to the clock gates of
A's return FIFO, which lies on the west side below the error log, away from
the pin on the north edge. They keep 38 ps. The die is 0.81 um lower, and
hold repair added 821 more cells than in r12.

3 Worst paths
=============

``make worst-paths`` times the final layout in one session a corner, with
the hand-off parasitics (the extraction of the sign-off timing), and lists
the ten worst setup paths at SS and the five worst hold paths at FF in
functional mode. Cells count the gates on the data path, of them the
buffers and inverters, and the shares split the path's delay into cell and
wire delay.

=========  ================  =====================================  =====  =======  ========  ======  ======
Slack ps   Start             End                                    Cells  Buf/inv  Delay ps  Cell %  Wire %
=========  ================  =====================================  =====  =======  ========  ======  ======
+36.8      fab_a_rd_ready    A return FIFO, output clock gate       5      3        152.3     95      5
+38.7      fab_a_rd_ready    A return FIFO, entry 2 clock gate      4      2        148.2     94      6
+39.1      fab_a_rd_ready    A return FIFO, entry 3 clock gate      5      2        152.9     95      5
+40.2      fab_a_rd_ready    A return FIFO, entry 0 clock gate      4      2        147.7     93      7
+40.6      fab_a_rd_ready    A return FIFO, entry 1 clock gate      4      2        160.2     94      6
+42.9      fab_a_rd_ready    A return FIFO, entry 5 clock gate      4      2        145.8     94      6
+44.3      fab_a_rd_ready    A return FIFO, entry 6 clock gate      5      2        145.6     94      6
+48.2      fab_a_rd_ready    A return FIFO, entry 4 clock gate      5      2        150.8     94      6
+62.6      fab_a_rd_ready    A return FIFO, ``count[2]``            9      4        284.8     98      2
+66.2      fab_a_rd_ready    A return FIFO, ``store_count[3]``      12     5        282.6     98      2
=========  ================  =====================================  =====  =======  ========  ======  ======

All ten start at the fabric port of subchannel A, whose 470 ps external
delay leaves 471 ps in the block, and end in A's return FIFO, eight of them
at clock-gate enables. The first path from a register,
``u_sub_b.merged_q[174]`` to B's encode lane 2, has 11 gates and 57.7 ps of
slack in the flow's own timing.

The five worst hold paths are all direct scan links from a flip-flop's
output to the next flip-flop's scan input, without cells between them, in
A's merge stage, the register crossing and A's decode lane 1.

=========  =============================================  ============================================  ========
Slack ps   Start                                          End (scan input)                              Delay ps
=========  =============================================  ============================================  ========
+9.4       ``u_sub_a.merged_q[165]``                      ``u_sub_a.merged_q[167]``                     25.4
+10.2      ``u_reg_cdc.access_addr[6]``                   ``u_reg_cdc.access_wdata[0]``                 27.2
+11.6      ``u_reg_cdc.host_wdata[24]``                   ``u_reg_cdc.host_wdata[2]``                   26.3
+11.9      A decode lane 1, ``syndrome_data_q[28]``       A decode lane 1, ``syndrome_data_q[11]``      35.1
+11.9      ``u_reg_cdc.host_wdata[9]``                    ``u_reg_cdc.host_wdata[29]``                  26.4
=========  =============================================  ============================================  ========

4 Sign-off
==========

The sign-off command ran whole on this layout in the working build
(``signoff run signoff/buddleia_ecc.toml -j 8``, 36 minutes). Every check
passed but the record, which compares with r12's figures and failed on the
two figures that the changes moved:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 374 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 3540, recorded as 6580 (within 0.02)
           fail setup_slack_ns: 0.038072, recorded as 0.057966 (within 0.0188)

The crossings check now verifies both reset pins as resets
(``reset/rst_core_n: 2 crossings``), and no crossing of scheme ``other`` is
listed. With ``scan_mode`` cutting the pin's term, 3,040 fewer endpoints are
reached from ``rst_core_n`` through the exceptions, which moved the count of
excepted endpoints. The goal ``die_area_um2`` reads 35,153 (at most 35,300).

5 Recorded sign-off
===================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
799f9dd, with an empty build folder, in 41 min 38 s on 8 threads. It rebuilt
every stage, and its final DEF equals the working build's line for line. The
sign-off command ended with ``SIGNOFF PASS`` and wrote the run's 17 figures
to ``runs/signoff.csv``, and the project's own checks and the views check
that follow it passed:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 415 s
   PASS  slack        42 of 42 items passed, 398 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  ir           2 of 2 items passed, 1681 s
   PASS  mutants      2 of 2 items passed, 1712 s
   PASS  sdc          23 of 23 items passed, 2206 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS buddleia_ecc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock_report: slow passes
   clock_report: fast passes
   check_floorplan: 0 failed
   equiv: 1 passed, 0 failed
   scan: 33 passed, 0 failed
   xcheck: 19 passed, 0 failed
   slvt: 1 passed, 0 failed
   check_views: 0 failed

The same checkout's bench is that of commit 09304ea, so the bench, coverage
and mutant figures of this run are those of the current testbench. CI
(``.ci/run`` with an empty environment and home) passed on commit 45d12c9 in
10 min 6 s.

6 Checks seen to fail
=====================

The floorplan check's die ratio failed on the earlier outline and passed on
the new one:

.. code-block:: text

   FAIL  die ratio (outline)    213.516 x 165.240 um, ratio 1.2922, width 1.296 um from 1.3 x height (at most 0.405)
   PASS  die ratio (outline)    213.786 x 164.430 um, ratio 1.3002, width 0.027 um from 1.3 x height (at most 0.405)

On this layout the floorplan check first reported chain 19 open and 354
flip-flops off the chains: a chain runs from ``u_reg_cdc.done`` through a
CKINVDCx20, which its trace did not follow. With clock inverters followed,
all 32 chains reach their outputs and hold all 16,377 scan flip-flops, as the
scan shift simulation of the routed netlist also shows.

The views check (``make views-check``) passed on the views of this layout
and failed on two bad inputs, made outside the repository. A copy of the LEF
with ``dfi_a_rddata[100]`` moved by 0.216 um along the south edge:

.. code-block:: text

   FAIL  LEF pin shapes         2679 of 2680 as in the DEF; 1 differ, first dfi_a_rddata[100]: DEF M5 (56.304 0) (56.328 0.084), view M5 (56.52 0) (56.544 0.084)

A fast view written in one session with both corners loaded, which took the
slow corner's minimum period:

.. code-block:: text

   FAIL  FF min period to SS    2 of 2 over 0.9 of SS, first clk_core; clk_core 866.6/866.6, clk_reg 803.7/803.7 ps (SS/FF)

7 Not checked
=============

The DRC deck ran on 75 of the die's 374 windows, as the sign-off command
draws them. Power and drop rest on the memories' typical-only views.
