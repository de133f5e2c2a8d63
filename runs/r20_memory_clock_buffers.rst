.. ============================================================================
.. r20_memory_clock_buffers.rst   memory clock buffers of x8 or more
.. ============================================================================

=======================================
r20: memory clock buffers of x8 or more
=======================================

1 Run
=====

r19 with each memory clock pin behind a buffer of at least BUFx8, at commit
bec8ba6. The sign-off command ran every check but lock, design, bench,
coverage, mutants and drc (``--only``), and ``make size-report``,
``make handoff``, ``make port-hold``, ``make clock-report`` and ``make
views-compare`` ran on the layout.

2 Results
=========

=============================  ===============  ===============
Figure                         r13              r20
=============================  ===============  ===============
Placed cells                   61,287           57,607
Cell power, TT, workload       30.49 mW         22.09 mW
Memory power                   42.95 mW         43.02 mW
Sequential power               15.14 mW         10.02 mW
Clock power                    4.51 mW          3.59 mW
Combinational power            10.84 mW         8.49 mW
Setup, func, SS                +38.1 ps         +41.6 ps
Hold, FF                       +9.4 ps          +2.7 ps
Clock slew, TT                 --               52.6 ps
Port registers off the mean    15.7 ps          25.9 ps
Drop, worse supply             2.65%            2.66%
Utilization                    51.9%            51.5%
Routed wire                    673,837 um       1,139,146 um
Edges over capacity, routing   7                5,535, each with free tracks
=============================  ===============  ===============

Every check that ran passed but goals, which failed only because the bench
figures that two goals bound come from the bench check, which did not run.

3 Reading
=========

Power and size met their targets, but the routed wire rose by 69%. The
half-perimeter wire of global placement was 861,080 um against 623,001 um
in r13. Placements of the same netlist without regions gave 596,228 um,
with the queue region alone 637,526 um and with the FIFO region alone
740,618 um, so the FIFO region was dropped (r22). The views comparison
showed 1,219 inputs with more capacitance than 1.0's, up to 33 fF: the
placer had pulled their buffers toward their loads, up to 77 um south of
their pins.
