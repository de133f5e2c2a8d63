.. ============================================================================
.. r14_read_pipeline_gates.rst   gated read pipeline, regions, hold at tree
.. ============================================================================

===========================================================
r14: gated read pipeline, unit regions and hold at the tree
===========================================================

1 Run
=====

The first run for release 1.1 took three changes at once, each named after
a line of the r13 breakdown (``r13_power_breakdown.rst``). The RTL of commit
7e886fc gates the free-running read pipeline (line "register clock pins"):
18 clock gates, each a whole bank of one subchannel (the DFI input register,
the read map register and each decode stage across the four lanes). Inclusive
regions put each return FIFO in the north band and each expected queue on
its outer edge below it (the units' wire and the ten worst setup paths).
Global routing repaired setup only, and hold repair kept nothing in hand at
ends that met the margin (line "hold cells"). It ran to the ECO, and the
sign-off command checked placement, slack, electrical rules and power.

2 Results
=========

=============================  ===============  ===============
Figure                         r13              r14
=============================  ===============  ===============
Cell power, TT, workload       30.49 mW         21.01 mW
Placed cells (from the DEF)    61,293           60,220
Hold cells                     5,600            2,641
Clock buffers                  750              1,288
Repair buffers                 4,907            5,497
Tree skew, tree stage          20.7 ps          59.2 ps
Tree wire, tree stage          29.9 mm          41.7 mm
Setup, func, SS                +38.1 ps         -10.0 ps
Hold, FF                       +9.4 ps          met
=============================  ===============  ===============

Cell power is the sum of the sign-off's per-instance table; the run's
report was not written, because the run was stopped after its power check.
Drop, wire length and utilization were not measured.

3 Reading
=========

Power fell by a third, but six ends missed setup, all from ``fab_b_rd_ready``
to the clock gates of B's FIFO entries, by 10 ps at most. Each new gate
drives 250 to 360 flip-flops spread over much of its half, so the tree
builder hung a deep subtree under each and placed the gates 258 ps ahead of
their last register. The FIFO's entry gates sat as early, and the enable
from the pin arrived too late for them. The gates were split by locality
(r16). The repair buffers stayed at about 5,000, most of them fan-out trees
that global placement inserts (r15).
