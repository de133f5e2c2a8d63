.. ============================================================================
.. r24_log_eco.rst   error log ECO of release 1.2
.. ============================================================================

===========================================
r24: error log ECO, the layout of release 1.2
===========================================

1 Run
=====

r23 with the search's sweep of copied gates that feed only dead cells
(commit a543876), and with the route step's check of the changed paths
against the flow's margins (commit f2092a3). This is the layout of release
1.2, built and signed off from a clean checkout of f2092a3 by ``make signoff
SIGNOFF_ARGS=--record`` (``runs/release_1_2.rst``). ``make log-eco`` took
3.6 minutes on 8 threads.

2 Edit
======

The search found the 116 changed endpoints and the eight cut points of r23,
and the sweep dropped the inverter without loads, so 23 gates are copied.
The edited netlist again equals the patched RTL's at all 19,161 endpoints
on 524,288 patterns. The edit by subchannel and by the logic that each gate
feeds:

======================================= ====== ======== ====== ========
Logic                                   A, in  A, out   B, in  B, out
======================================= ====== ======== ====== ========
Field capture select                    4      2        5      0
Capture, valid and enable together      0      2        0      4
Valid register data                     2      3        1      1
Clock-gate enable                       3      1        1      1
Overflow register and its data          1 + 3  --       1 + 2  --
Read data bit 25                        1      1        1      1
Total                                   14     9        11     7
======================================= ====== ======== ====== ========

No cell was resized and no start cell moved. The new registers stand in
chain 8 after ``u_sub_a.u_error_log.log_valid`` (position 119) and in chain
4 after ``u_sub_b.u_error_log.log_class[0]`` (position 24), each on the leaf
of that neighbour, so chains 4 and 8 hold 526 flip-flops.

3 Wires
=======

The edit changed the pins of 77 nets, 25 of them new. The wires of the 52
others were destroyed: ``_010775_``, ``_010862_``, ``_011132_``,
``_011197_``, ``_011198_``, ``_011249_``, ``_011250_``, ``_016279_``,
``_016281_``, ``_016283_``, ``_016288_``, ``_020109_``, ``_020212_``,
``_020216_``, ``_020221_``, ``_020243_``, ``_020319_``, ``_020320_``,
``_020321_``, ``_020322_``, ``_020323_``, ``_020324_``, ``_020325_``,
``_020326_``, ``_020327_``, ``_020329_``, ``_020347_``, ``_020393_``,
``_020394_``, ``_020395_``, ``_020396_``, ``_020398_``, ``_031432_``,
``_031608_``, ``_031940_``, ``_034486_``, ``_048700_``, ``_048703_``,
``clknet_leaf_0__017698_``, ``clknet_leaf_3__017711_``, ``net32511``,
``net32517``, ``net32601``, ``net32602``, ``net32614``, ``net34249``,
``net34274``, ``net34420``, ``net34627``, ``net34806``, ``net34961`` and
``net35897``. Detailed routing ended with no violation after four passes,
and stopped on no pin without access. Against the r22 DEF
(``scripts/compare_wires.py``), 25 nets are new, 52 have other pins and
were rerouted, and the router moved 17 more besides them:

.. code-block:: text

   compare_wires: 61305 nets in the start, 61330 in the ECO
   compare_wires: 25 new, 0 gone, 52 with other pins, 69 rerouted
   compare_wires: 52 rerouted nets were destroyed by the ECO, 17 moved by the router besides them

The router moved ``_010326_``, ``_010447_``, ``_011121_``, ``_011261_``,
``_016829_``, ``_021308_``, ``_021311_``, ``_031332_``, ``_031377_``,
``_032472_``, ``net1395``, ``net32106``, ``net32123``, ``net32250``,
``net33066``, ``net33114`` and ``net35077``. The frozen check counts 94
rerouted nets, the 25 new ones included.

4 Results
=========

The figures come from the recorded sign-off run of the release
(``runs/release_1_2.rst``) and the route step's own timing of the changed
paths.

=============================  =====================  =====================
Figure                         r22                    r24
=============================  =====================  =====================
Cells added, removed           --                     25, 16
Cells resized, moved           --                     0, 0
Nets rerouted                  --                     94
Placed cells, no taps          57,019                 57,028
Changed paths, setup SS        --                     +30.8 ps
Changed paths, hold FF         --                     +23.4 ps
WNS, SS, TT, FF                +44.9 ps               +44.8, +168.0, +227.9 ps
Hold, SS, TT, FF               --, --, +4.2 ps        +29.6, +16.4, +4.2 ps
Drop, VDD, VSS                 2.00%, 2.66%           2.00%, 2.66%
Power, workload                63.55 mW               63.55 mW
Cell power                     20.61 mW               20.61 mW
Routed wire                    740,849 um             741,700 um
DRC, router and deck           0 / 0                  0 / 0
=============================  =====================  =====================

The recorded run ended with ``SIGNOFF OPEN``: 28 checks passed, and the
equivalence item of r23 stays open on its row in ``signoff/pending``. The
frozen table passed with the 16 removed gates and the 2 new registers on
its except list, and the goals passed, among them the ECO's bounds.
