.. ============================================================================
.. r23_log_eco_first.rst   first error log ECO on the 1.1 database
.. ============================================================================

====================================================
r23: error log ECO, first build on the 1.1 database
====================================================

1 Run
=====

First build of the error log change (release 1.2) as an ECO, at commit
9056484. ``make log-eco`` synthesized the patched RTL with the frozen script,
searched the edit (``scripts/eco_patch.py``), applied it to the final
database of the eco variant (run r22, release 1.1) with
``flow/log_eco_edit.tcl``, and routed, filled and wrote the log_overflow
variant with ``flow/log_eco_route.tcl``. The three steps took 3 minutes on
8 threads. The sign-off command then ran on the ECO's configuration in one
whole run (``--out build/signoff/eco_r23``, 35 minutes).

2 Edit
======

The search compared 650 endpoints of the two error logs and found 116
changed: in each subchannel the 55 field registers of the log, the valid
register, bit 25 of the read data register and the log's clock-gate enable.
Eight cut points fixed them all. The edited netlist was simulated against
the patched RTL's netlist at all 19,161 endpoints of the block on 524,288
patterns, with none differing. The edit by subchannel and by the logic that
each gate feeds (a gate that feeds several is counted once):

======================================= ====== ======== ====== ========
Logic                                   A, in  A, out   B, in  B, out
======================================= ====== ======== ====== ========
Field capture select                    4      2        5      0
Capture, valid and enable together      0      2        0      4
Valid register data                     2      3        1      1
Clock-gate enable                       3      1        1      1
Overflow register and its data          1 + 3  --       1 + 2  --
Read data bit 25                        1      1        1      1
Inverter without loads (fault)          1      --       --     --
Total                                   15     9        11     7
======================================= ====== ======== ====== ========

The removed gates include the hold buffer on subchannel A's valid register
(``rebuffer34484``), whose path now starts at a new gate. No cell was resized. The new registers went on the
clock-tree leaf of a register of their log's gate branch and into that
branch's scan hop: subchannel A's after ``log_valid`` in chain 8, and
subchannel B's after ``log_class[0]`` in chain 4.

3 Wires
=======

The edit changed the pins of 78 nets, 26 of them new. The wires of the 52
others were destroyed, the same nets as in r24, which lists them, among
them the two clock leaves and the scan enable net of the new registers.
Global routing ran incrementally, and detailed routing took 3 seconds, with
26 violations after the first pass and none after the fourth. Against the
r22 DEF (``scripts/compare_wires.py``), 26 nets are new, 52 have other pins
and were destroyed, and 13 more were moved by the router.

4 Results
=========

=============================  =====================  =====================
Figure                         r22                    r23
=============================  =====================  =====================
Cells added, removed           --                     26, 16
Cells resized, moved           --                     0, 0
Nets rerouted                  --                     90
Placed cells, no taps          57,019                 57,029
WNS, SS, TT, FF                +44.9 ps               +44.8, +168.5, +227.6 ps
Hold, SS, TT, FF               --, --, +4.2 ps        +29.7, +16.4, +4.2 ps
Drop, VDD, VSS                 2.00%, 2.66%           2.00%, 2.66%
Power, workload                63.55 mW               63.55 mW
Cell power                     20.61 mW               20.61 mW
Routed wire                    740,849 um             741,699 um
DRC, router and deck           0 / 0                  0 / 0
=============================  =====================  =====================

The changed paths kept at least 30.3 ps of setup (an enable of the device
counters' gates behind the register write decode) and 26.5 ps of hold at
FF on the flow's own extraction, above the 5 and 6 ps margins, so no repair
round ran.

5 Failures
==========

The run ended ``SIGNOFF FAIL`` on four checks. The frozen check stopped on
its start: the command's reader does not take the router's database
revision (``incompatible database schema revision 0.139 > 0.129``). It was
run again on the DEF of the same database and then listed the 16 removed
gates and the 2 new registers, which the table's except list now names.
The goals check lacked the frozen figures, and the record check found no
recorded row for the configuration, as expected before the first recorded
run.

The equivalence check left 12 of 16,383 registers undecided: encoder parity
bits 66, 67, 74 and 75 of lanes 1 to 3 in both subchannels. It stops at a
fixed limit of 50,000 conflicts, and a run with patience 10 ended the same.
The patched RTL synthesizes to a netlist that differs from release 1.1's
far from the change (139 of 640 encoder registers have other cones), since
synthesis is deterministic but global. For lane 2's bit 66 of subchannel
A, the 1.1 cone reads three data registers that the new one does not,
whose terms cancel. Later measurement (``runs/r24_equiv_attempts.rst``,
sections 3 and 5) found that about three quarters of the two cones' gate
functions do match, and that inputs which cancel are common among the
registers that the check proves too: the 12 registers differ from those
in how far the two trees group their inputs otherwise. The
project's equivalence proved the ECO netlist equal to the patched RTL, and
the scan shift through all 32 chains (16,379 flops), the four-state reset
check and the SLVT check passed on it. The item stays open as a tool limit
in ``signoff/pending``.

Reading the edit list showed one copied inverter without loads: it drove
the complement of subchannel A's new valid data into an inverter that the
edit removed. The search now drops such gates (run r24).
