.. ============================================================================
.. runs.rst   table of the decisive layout runs
.. ============================================================================

=================
Buddleia-ECC runs
=================

1 Runs
======

Each run below was built from the full RTL with ``make flow-ci`` (synthesis,
floorplan, scan swap, power grid, scan stitch and timing-driven placement at
941 ps). Timing is the functional mode at the slow corner, read with
``make timing`` from the placed database: ideal clocks, placement-estimated
wires, 5% OCV, 10% on the memories and 28 ps of setup uncertainty. The
overflow column gives the global placement's density overflow, and in brackets
the gcell edges over their adjusted capacity in a trial global route (none was
short of tracks). No run has been routed yet, so no DRC count exists. Area is
the standard-cell area without taps, and cells count every instance (taps and
the six macros included).

=======================  ==========  =======  =======  ======  ===========  ====  =========  ======
Run                      Stage       WNS ps   TNS ps   Hold    Overflow     DRC   Area um2   Cells
=======================  ==========  =======  =======  ======  ===========  ====  =========  ======
r01_first_placement      placement   -24.0    -24.0    +27.9   0.099 (22)   --    10,053     59,942
r02_soft_channels        placement   -23.2    -79.4    +12.7   0.100 (13)   --    10,070     60,032
r03_split_power_vias     placement   +38.5    0        +26.5   0.099 (2)    --    10,083     59,724
=======================  ==========  =======  =======  ======  ===========  ====  =========  ======

2 Synthesis
===========

Runs r01 and r02 share the first full-size synthesis (RTL of commit ff8430e),
from which the outline of ``flow/outline.mk`` was computed. Run r03 takes the
RTL of commit 08abac7, which registers the error logs' read data. The cell
counts of both netlists follow, with the flip-flops counted before the scan
swap and areas from the cells' LEF sizes.

======================  ==================  ==================
Kind                    r01, r02            r03
======================  ==================  ==================
Flip-flops              16,315 (4,757.8)    16,381 (4,777.1)
Clock gates             134 (35.2)          134 (35.2)
Tie cells               33 (1.4)            33 (1.4)
Buffers and inverters   9,574 (422.6)       9,178 (404.9)
Other logic             22,683 (3,082.0)    22,681 (3,090.8)
Macros                  6 (6,692.6)         6 (6,692.6)
Logic cells             32,257              31,859
All cells               48,745 (14,991.6)   48,413 (15,001.9)
======================  ==================  ==================
