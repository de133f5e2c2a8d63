.. ============================================================================
.. g04_pocket_mouths.rst   1,100 MHz grade: density cap in the pocket mouths
.. ============================================================================

================================================
g04: density cap in the pocket mouths (1.3)
================================================

1 Run
=====

g02 with a partial placement blockage of 40% density over the mouth of each
mask register file's pocket, 14 um wide and 3 um clear of the macro column,
over the register file's height (``flow/unit_guides_1100.tcl``). This is the
layout of release 1.3, built by ``make grade-eco`` at commit 079a2f3. The
whole sign-off run at commit 079a2f3 (``signoff run
signoff/buddleia_ecc_1100.toml``) passed 28 checks and failed two: sdc, on the
shift mode's max-delays of 941 ps against the grade's bound of 909 ps, and
record, which had no row for the grade yet. With the grade's own shift
constraints (commit 2b26e5a) the checks sdc, slack, constrained, exceptions
and clocks pass on the same layout.

2 Results
=========

Setup, hold, power, drop and wire come from the whole sign-off run, cells
from ``make grade-size-report``, power by group from ``make
grade-power-breakdown`` on that run, and the clock from ``make
grade-clock-report``. The r22 column is release 1.1's recorded run at 941 ps,
but for the clock rows, which come from ``make clock-report`` on r22. The
sign-off check's port-register figures of both layouts come from release
1.4's recorded run, which rebuilt them unchanged (``release_1_4.rst``).

=============================  =====================  =====================
Figure                         r22 (941 ps)           g04 (909 ps)
=============================  =====================  =====================
WNS, func, SS                  +44.9 ps               +29.4 ps
TNS, func, SS                  0                      0
Hold, FF                       +4.2 ps                +4.3 ps
Edges over capacity, routing   32, 27                 12, 2
Placed wire, legalized         665,406 um             676,659 um
Routed wire                    740,849 um             753,033 um
Placed cells, no taps          57,019                 57,816
Logic, ports, repair           47,111, 2,674, 3,736   47,342, 2,674, 4,057
Clock buffers                  1,521                  1,556
Hold cells                     1,979                  2,189
Standard-cell area             10,328 um2             10,412 um2
Utilization, floorplan         48.16%                 48.21%
Cell power, TT, workload       20.61 mW               21.33 mW
Clock tree and gates           3.55 mW                3.82 mW
Register clock pins            4.96 mW                5.11 mW
Registers, less clock pins     4.74 mW                4.96 mW
Combinational logic            4.28 mW                4.42 mW
Hold, repair, port buffers     3.08 mW                3.02 mW
Memory power                   42.94 mW               44.48 mW
Drop, VDD, VSS                 2.00%, 2.66%           2.06%, 2.74%
Clock mean arrival, SS, FF     276.0, 171.8 ps        268.1, 168.1 ps
Port registers off the mean    21.9 ps                22.6 ps
The same, sign-off check        20.7 ps                22.2 ps
Clock slew at registers, TT    25.4 ps                24.9 ps
SLVT share                     6.41%                  5.86%
=============================  =====================  =====================

3 Reading
=========

The mouths hold 601 and 308 cells of the placed layout in the windows that
held 1,389 and 1,061 in g02, and global routing ends with 2 edges over the
adjusted capacity. The error logs moved into the pockets behind the mouths,
beside the register files. At global routing one input path missed setup by
11.2 ps (``fab_b_wr_half`` through a hold buffer and an input buffer driving
15 fF), within 5% of the period, and the routed layout meets setup at SS by
29.4 ps with no repair in the ECO stage, which added 88 hold cells at FF.

Against release 1.1 the grade has 797 more placed cells (321 repair, 210
hold, 35 clock buffers, 231 logic), 2,054 under the cap of 59,870. Its cell
power is 0.72 mW higher, 3.5% for a clock 3.5% faster, and 6.1 mW under the
bound of 27.4 mW. The memories draw 1.54 mW more, from their Liberty power
at the faster clock (0.82 mW) and the stated figures scaled with it
(0.72 mW). Hold at FF is 4.3 ps, as in release 1.1, with the same margin of
6 ps in the flow.

Not read in this record: the scan shift, reset and equivalence checks of
the project, which ``make grade-final-checks`` ran on this layout and which
passed (equivalence against the patched RTL, scan shift through 32 chains of
16,379 flip-flops, four-state reset check, SLVT share).
