.. ============================================================================
.. r15_no_placer_buffers.rst   timing-driven placement without buffering
.. ============================================================================

==============================================
r15: timing-driven placement without buffering
==============================================

1 Run
=====

r14 with ``GPL_KEEP_OVERFLOW`` at 0, so that timing-driven placement weights
nets by slack but inserts none of its fan-out buffers (line "repair buffers"
of the r13 breakdown), and with a trial hold recovery in the ECO stage that
took out hold cells whose ends met hold, on the session's own extraction,
by more than the cell's delay plus the 6 ps margin and a 3 ps guard.

2 Results
=========

=============================  ===============  ===============
Figure                         r14              r15
=============================  ===============  ===============
Placed cells (from the DEF)    60,220           57,739
Repair buffers                 5,497            4,058
Hold cells                     2,641            1,836
Clock buffers                  1,288            947
Tree latency, tree stage       375 to 434 ps    245 to 294 ps
Standard-cell area             --               10,421 um2
Setup, func, SS                -10.0 ps         met
Hold, FF                       met              -17.2 ps
=============================  ===============  ===============

3 Reading
=========

Placement now left 10 repair buffers instead of 4,990, and the resize step
and the tree stage added back 3,486, so 2,481 fewer cells reached the end.
The tree came out 130 ps shorter. Hold failed at five inputs of A's upper
write-buffer memory: the recovery had taken the hold cell off
``wd_in[95]``, whose path sign-off read 23 ps worse than the ECO session.
The recovery saved 109 cells in this run and was dropped after r16 failed
the same way.
