.. ============================================================================
.. r12_clock_group_chains.rst   scan chains by clock group, sign-off run
.. ============================================================================

===============================================
r12: scan chains by clock group, sign-off run
===============================================

1 Run
=====

Run r11's settings, with the scan chains stitched clock group by clock
group: in each half band of a chain, the flops behind one clock gate (or on
the domain's own net) follow one another west to east, and the groups come
in the order of their mean x (``flow/scan_stitch.tcl``). The flow ran from
placement through the ECO in a build folder of its own, and again from the
floorplan in the project's build folder from the committed files (4 min 19 s
on 8 threads); the two final DEFs are equal line for line. The sign-off
command then ran whole on that layout, with ``--record``.

2 Results
=========

====================  ==========  ==========  ==========
Figure                r09         r11         r12
====================  ==========  ==========  ==========
Ends padded, tree     5,690       4,986       2,008
Hold cells, tree      9,611       6,642       2,551
Hold cells, routing   2,201       1,639       1,468
Hold cells, ECO       1,875       1,824       760
Cells                 74,779      70,782      65,527
Standard-cell area    11,438 um2  11,016 um2  10,673 um2
Drop, VDD             3.20%       2.00%       2.00%
Drop, VSS             3.29%       2.65%       2.64%
WNS, ECO report       +34.3 ps    +38.9 ps    +32.0 ps
Hold, ECO report      +10.0 ps    +9.0 ps     +9.2 ps
Edges over capacity   1           3           0
Router violations     0           0           0
====================  ==========  ==========  ==========

The layout picture ``doc/layout.png`` is drawn from this run's final DEF
(``make picture``), and ``make handoff`` wrote its views.

The drop figures of r11 and r12 come from the copy of the sign-off drop
script described in r11's record, and the timing from the ECO stage's last
report; the sign-off run's own figures follow in section 3.

3 Sign-off
==========

``signoff run signoff/buddleia_ecc.toml -j 8 --record`` ran whole on the
layout built from the flow files of commit 8a51725 (RTL of commit 5ef52d6)
and ended with ``SIGNOFF PASS`` after 55 min 50 s. It wrote the run's
figures to ``runs/signoff.csv``. Excerpts of its output:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 690 s
   PASS  ir           2 of 2 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  mutants      2 of 2 items passed, 2179 s
   PASS  exceptions   3 of 3 items passed, 3330 s
   PASS  clocks       16 of 16 items passed, 3332 s
   PASS  constrained  19 of 19 items passed, 3332 s
   PASS  sdc          23 of 23 items passed, 3337 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS buddleia_ecc: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

Its timing reports give these worst slacks (ps); the shift mode's are the
same at hold and larger at setup.

=======  ==========  ==========
Corner   Setup func  Hold func
=======  ==========  ==========
SS       +58.0       +25.6
TT       +167.9      +14.7
FF       +232.7      +9.2
=======  ==========  ==========

The drop analysis read 2.00% (14.0 mV) on VDD, at subchannel B's mask
register file, and 2.65% (18.5 mV) on VSS, at subchannel A's, with 73.6 mW
in all. The constraint audit, which had no verdict on r09 after 50 minutes,
ended in 56 minutes of this run.

The project's own checks ran on the same layout (``make checks`` with the
final-stage settings of ``make signoff``, ``make clock-report`` and
``make check-floorplan``): equivalence with the RTL in functional mode, the
scan shift through 32 chains of 16,377 flops, the four-state reset check (19
of 19), an SLVT share of 4.52% and the floorplan checks passed. The clock
report read these arrivals at the register clock pins of ``clk_core``:

=========  ==========  ===========  ==========  =================
Corner     Registers   Mean ps      Spread ps   Ports off mean ps
=========  ==========  ===========  ==========  =================
slow       16,300      386.0        43.7        21.6
fast       16,300      209.4        21.5        11.4
=========  ==========  ===========  ==========  =================

A ``make signoff`` from a fresh clone of commit 22372e4, whose bench holds
one more check than the run above (the returned-data outputs in a core
reset), rebuilt every stage from synthesis to the ECO, gave a final DEF equal
to r12's line for line, and ended with ``SIGNOFF PASS`` (lock not
applicable there, record 19 of 19 items within 2% of ``runs/signoff.csv``)
and every project check passed; the target exited 0 after 61 min 48 s.

4 Not checked
=============

What the command's notes say it left out: DRC ran on 75 of the die's 374
windows; LVS traced metal and vias to the cells' pins without extracting
devices, with the memories as their LEF pins; timing through the memories
and their power rest on typical-only views and the stated power; equivalence
and the rtl check compare functional mode only (``scan_en`` = 0), and 174 of
51,719 compare points of the rtl check rest on random cycles; the crossings
check does not search the shift mode, and takes the reset bypass of
``rst_core_n`` as listed, not verified. The two surviving mutants of this run
are answered in the specification's verification section.
