.. ============================================================================
.. r13_power_breakdown.rst   power, wire and repair breakdown of release 1.0
.. ============================================================================

=======================================
r13: power breakdown before release 1.1
=======================================

The breakdown was made with ``make power-breakdown POWER_RUN=<run>`` on the
r13 sign-off run of release 1.0 (a clean checkout of commit e2c12a1, ``make
signoff``) and its final DEF, before any change for release 1.1. The tables
below are cut from the generated report (``scripts/power_breakdown.py``).
All power is at the typical corner over the whole ``test=workload`` run, as
the sign-off computes it. Its sums equal the sign-off's ``power_mw``
(73.437 mW), ``macro_power_mw`` (42.947 mW) and ``wire_length_um``
(673,837 um) to the last digit shown.

1 Power by group
================

The register clock pins are the power of each flip-flop with every pin but
CLK at zero activity, from an openroad session loaded as the sign-off's
power run. They are counted in the registers' cells.

::

   group                               cells  internal mW  switching mW  leakage mW  total mW  of cells
   ----------------------------------------------------------------------------------------------------
   clock tree buffers and inverters      750        1.690         2.762       0.000     4.453     14.6%
   clock gates (ICG*)                    134        0.058         0.004       0.000     0.062      0.2%
   register clock pins                 16381        7.321         0.000       0.008     7.328     24.0%
   registers, less their clock pins    16381        5.393         2.414       0.000     7.807     25.6%
   combinational logic (synthesized)   30841        2.248         4.098       0.016     6.362     20.9%
   hold cells                           5600        0.698         0.515       0.000     1.214      4.0%
   repair buffers                       4907        0.259         1.996       0.021     2.275      7.5%
   port buffers                         2670        0.243         0.745       0.001     0.989      3.2%
   tie cells                               4        0.000         0.000       0.000     0.000      0.0%
   tap, fill and decap cells          104914        0.000         0.000       0.000     0.000      0.0%
   standard cells                     166201       17.911        12.534       0.045    30.490    100.0%
   macros, Liberty power                   6       22.904         0.270       0.773    23.947
   macros, stated figures                  6                                           19.000
   block                              166207                                           73.437

The free-running flip-flops carry most of the register power. The gated
ones hardly pay for their clock pins.

::

   clock         flops      mW  clock pins mW
   ------------------------------------------
   gated         10789   3.549          0.725
   free-running   5592  11.587          6.603
   all           16381  15.136          7.328

2 Power by unit
===============

Registers take their unit from their names, logic and added cells that of
their loads, as in the placement picture. Power in mW.

::

   unit      registers      mW  clock pins mW  gates     mW  logic     mW  added     mW  cells mW  macros      mW
   --------------------------------------------------------------------------------------------------------------
   maps a          997   2.277          1.176      0  0.000   4592  0.555   2280  1.447     4.279       0   0.000
   maps b          997   2.166          1.175      0  0.000   4662  0.860   2159  1.239     4.264       0   0.000
   decode a       1050   2.145          1.160      2  0.002   2691  0.890    484  0.804     3.841       0   0.000
   decode b       1050   2.144          1.160      2  0.002   2677  0.873    482  0.657     3.676       0   0.000
   fifo a         2144   0.847          0.148      8  0.004   1677  0.550    964  0.478     1.880       0   0.000
   fifo b         2144   0.844          0.147      8  0.004   1682  0.529    896  0.426     1.803       0   0.000
   merge a        1524   1.018          0.565      8  0.006   2220  0.524   2238  1.121     2.669       3  11.974
   merge b        1524   1.029          0.565      8  0.006   2217  0.570   1890  1.039     2.645       3  11.973
   encode a        321   0.618          0.384      0  0.000   1607  0.444    231  0.309     1.370       0   0.000
   encode b        321   0.633          0.383      0  0.000   1607  0.438    242  0.249     1.320       0   0.000
   expect a       1630   0.597          0.119     33  0.013    538  0.081    541  0.428     1.120       0   0.000
   expect b       1630   0.589          0.118     33  0.013    526  0.039    556  0.517     1.158       0   0.000
   log a           310   0.081          0.081     13  0.005   1612  0.003    203  0.113     0.201       0   0.000
   log b           310   0.081          0.081     13  0.005   1631  0.003    252  0.063     0.152       0   0.000
   log top         429   0.067          0.067      6  0.002    902  0.004    513  0.040     0.113       0   0.000
   all           16381  15.136          7.328    134  0.062  30841  6.362  13931  8.931    30.490       6  23.947

3 Routed wire by unit
=====================

Each routed net is counted with the unit of its driver.

::

   unit          nets   wire um   share  clock nets  clock wire um
   ---------------------------------------------------------------
   maps a        7869   57250.4    8.5%          50         1110.0
   maps b        7818   59148.6    8.8%          58         1661.0
   decode a      4587   25891.9    3.8%          67         1869.7
   decode b      4561   27717.6    4.1%          62         1464.4
   fifo a        4793   60557.7    9.0%          75         5549.6
   fifo b        4730   60163.3    8.9%          76         5352.9
   merge a       6566  102889.3   15.3%          74         2637.3
   merge b       6215  109883.5   16.3%          68         2582.1
   encode a      2666   20395.6    3.0%          19          590.1
   encode b      2687   18942.6    2.8%          15          340.0
   expect a      2743   19732.2    2.9%         108         3073.3
   expect b      2746   22473.7    3.3%         103         3171.7
   log a         2138   13904.4    2.1%          36          642.7
   log b         2206   16906.2    2.5%          35          490.8
   log top       1850   32477.0    4.8%          38          944.5
   input ports   1418   25502.5    3.8%           2          175.6
   all          65593  673836.6  100.0%         886        31655.9

4 Repair and port buffers
=========================

Repair buffers by the unit that drives them, with those that load other
units and those whose net crosses the centre line (x = 106.893 um).

::

   driven from                   buffers     mW  loading other units  driving across the centre
   --------------------------------------------------------------------------------------------
   merge b                           515  0.477                  229                         23
   maps a                            477  0.384                   49                          0
   merge a                           503  0.349                  172                         14
   decode a                          175  0.197                  127                          2
   expect a                           92  0.183                   39                          0
   expect b                          129  0.172                   78                         13
   decode b                          207  0.132                  101                          5
   encode a                          321  0.127                  256                          4
   encode b                          232  0.088                  176                          4
   maps b                            364  0.067                   96                         30
   fifo a                            161  0.051                   15                          1
   input ports                       790  0.023                  790                         14
   fifo b                             80  0.010                   12                          3
   expect b, merge b                   6  0.005                    0                          2
   log top                           425  0.003                  233                         57
   fifo b, log top                    68  0.002                    0                          0
   fifo a, log top                    49  0.001                    0                          0
   expect a, maps a                    2  0.001                    0                          0
   log b                             141  0.000                   82                         19
   fifo b, input ports                26  0.000                    0                          0
   log a                              93  0.000                   32                          2
   log a, log top                     20  0.000                    2                          0
   log b, log top                      8  0.000                    1                          1
   log a, log b, log top              19  0.000                    0                          3
   fifo b, input ports, log top        2  0.000                    0                          0
   fifo a, log b                       2  0.000                    0                          0
   all                              4907  2.275                 2490                        197

Longest nets across the centre driven by repair buffers:

::

   net      driver        master      loads  wire um  driven from  loads in
   -------------------------------------------------------------------------------------
   net4728  rebuffer4792  BUFx6f          9    162.0  log top      log top, maps b
   net8645  rebuffer8709  BUFx5           9    130.0  log top      log top, maps b
   net4046  rebuffer4110  BUFx3           4    129.9  merge a      encode a, merge b
   net4755  rebuffer4819  INVx4           3    125.0  log top      log top, output ports
   net8640  rebuffer8704  BUFx10          1    122.8  log top      log top
   net7561  rebuffer7625  BUFx3           6    119.9  merge a      encode a, merge b
   net5215  rebuffer5279  INVx3           3    119.6  merge a      fifo b, merge a
   net5056  rebuffer5120  BUFx4           4    117.2  log b        log top
   net2764  rebuffer2828  CKINVDCx20      2    115.8  merge b      expect b, merge b
   net4810  rebuffer4874  BUFx4           9    113.3  log top      log top, maps b

Port buffers by the units that they join:

::

   driven from     loads in      buffers     mW  driving across the centre
   -----------------------------------------------------------------------
   fifo b          output ports      275  0.185                          0
   fifo a          output ports      266  0.149                          0
   maps b          output ports      323  0.111                          0
   maps a          output ports      321  0.109                          0
   input ports     maps b            311  0.106                          0
   input ports     maps a            314  0.102                          0
   input ports     merge b           299  0.088                          0
   input ports     merge a           293  0.080                          0
   input ports     expect b           55  0.018                          8
   input ports     expect a           49  0.013                          0
   maps b          maps b             12  0.009                          0
   merge b         output ports       14  0.006                          6
   merge a         output ports        8  0.004                          0
   decode b        output ports        5  0.003                          0
   maps a          maps a              6  0.003                          0
   11 other pairs                    119  0.003                          1

5 Register groups
=================

The 30 register groups that draw the most, clock pins included:

::

   register group is an instance name with its indices and cell suffix stripped. A flip-flop
   is gated when its CLK net leads back through the clock tree to an ICG, and free-running when
   it leads to a clock port. Power in mW, clock pins included in the total.

   The 30 register groups that draw the most

   register group                                      flops     mW  clock pins mW  clock         gates
   ----------------------------------------------------------------------------------------------------
   u_sub_a.dfi_data_q                                    320  0.921          0.374  free-running      0
   u_sub_b.dfi_data_q                                    320  0.811          0.374  free-running      0
   u_sub_a.map_q                                         320  0.781          0.374  free-running      0
   u_sub_b.map_q                                         320  0.780          0.374  free-running      0
   u_sub_b.g_four_lanes.g_lane.u_lane.corrected_q        256  0.671          0.299  free-running      0
   u_sub_a.g_four_lanes.g_lane.u_lane.corrected_q        256  0.661          0.299  free-running      0
   u_sub_b.g_encode.u_lane.codeword                      320  0.631          0.382  free-running      0
   u_sub_a.g_encode.u_lane.codeword                      320  0.616          0.383  free-running      0
   u_sub_a.g_four_lanes.g_lane.u_lane.located_data_q     256  0.571          0.299  free-running      0
   u_sub_b.g_four_lanes.g_lane.u_lane.located_data_q     256  0.564          0.299  free-running      0
   u_sub_a.g_four_lanes.g_lane.u_lane.syndrome_data_q    256  0.533          0.299  free-running      0
   u_sub_b.g_four_lanes.g_lane.u_lane.syndrome_data_q    256  0.531          0.299  free-running      0
   u_sub_a.dfi_wrdata_q                                  320  0.511          0.383  free-running      0
   u_sub_b.dfi_wrdata_q                                  320  0.510          0.382  free-running      0
   u_sub_b.u_return_fifo.g_entry.value                  1862  0.482          0.001  gated             7
   u_sub_a.u_return_fifo.g_entry.value                  1862  0.482          0.001  gated             7
   u_sub_b.merged_q                                      256  0.463          0.312  free-running      0
   u_sub_a.merged_q                                      256  0.451          0.311  free-running      0
   u_sub_b.u_expect_queue.g_entry.value                 1504  0.411          0.012  gated            32
   u_sub_a.u_expect_queue.g_entry.value                 1504  0.411          0.012  gated            32
   u_sub_a.u_return_fifo.rd_data                         256  0.338          0.122  gated             1
   u_sub_b.u_return_fifo.rd_data                         256  0.334          0.121  gated             1
   u_sub_b.u_write_buffer.input_data                     256  0.265          0.124  gated             1
   u_sub_a.u_write_buffer.input_data                     256  0.265          0.124  gated             1
   u_sub_a.command_address_q                              32  0.077          0.037  free-running      0
   u_sub_b.g_four_lanes.delay1_q                         256  0.076          0.005  gated             1
   u_sub_a.g_four_lanes.delay1_q                         256  0.076          0.005  gated             1
   u_sub_b.command_address_q                              32  0.075          0.037  free-running      0
   u_sub_a.g_four_lanes.g_lane.u_lane.magnitude_q         32  0.070          0.038  free-running      0
   u_sub_b.g_four_lanes.g_lane.u_lane.magnitude_q         32  0.069          0.038  free-running      0

6 Reading
=========

Cell power is 30.49 mW. Registers take half of it (15.14 mW), and 7.33 mW
of that is the clock pins of flip-flops. The 5,592 free-running flip-flops
draw 11.59 mW, against 3.55 mW for the 10,789 behind clock gates. The DFI
input registers, the read map registers and the decode lanes' stage
registers load every cycle although the DFI carries read data in 41% of the
workload's cycles, so these are the first target (line "register clock
pins" and "registers, less their clock pins"). The clock tree adds 4.45 mW,
3.5 mW of it in the leaf buffers that drive those pins.

The layout adds 13,931 cells for 8.93 mW. Hold cells (5,600, 1.21 mW) come
next after the tree; their padding is read in run r14. The 4,907 repair
buffers (2.28 mW) mostly stay inside one unit: fan-out trees inside the
nibble maps and the merge logic, and the encode lanes' loads in the maps.
Only 197 drive a net across the centre, most from the register block in
the middle of the die to B's map and log. The longest port nets are B's
command-ready and slot-release outputs, which run 200 um from B's logic to
the west edge.

The return FIFOs draw 3.7 mW and carry 18% of the wire, and the expected
queues 2.3 mW. Both sit away from the regions of the plan: the FIFOs along
the outer edges at mid height and the queues in the north corners.
