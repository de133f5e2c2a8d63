.. ============================================================================
.. r16_local_clock_gates.rst   read pipeline gates split by locality
.. ============================================================================

==========================================
r16: read pipeline gates split by locality
==========================================

1 Run
=====

r15 with the RTL of commit 664f303, which copies each wide gate of r14 once
for each physical group with the same enable: ten gates a subchannel for the
DFI register (one a device), four for the map register (one a codeword) and
one a lane for each decode stage, 60 in place of 18. The sign-off command
checked placement, slack, electrical rules, clocks and power.

2 Results
=========

=============================  ===============  ===============
Figure                         r13              r16
=============================  ===============  ===============
Synthesized cells              47,708           47,247
Placed cells                   61,287           56,169
Cell power, TT, workload       30.49 mW         21.09 mW
Sequential power               15.14 mW         9.93 mW
Clock power                    4.51 mW          3.51 mW
Combinational power            10.84 mW         7.65 mW
Standard-cell area             10,623 um2       10,334 um2
Utilization                    51.9%            51.1%
Setup, func, SS                +38.1 ps         +42.1 ps
Hold, FF                       +9.4 ps          -11.4 ps
Clock slew, TT                 --               72.6 ps (limit 60)
Port registers off the mean    15.7 ps          26.8 ps (limit 30)
=============================  ===============  ===============

3 Reading
=========

Both targets were met, and setup passed again. Hold failed at 17 inputs of
A's upper memory, all behind cells that the ECO's hold recovery took out, so
the recovery was dropped (r17). The clocks check failed on slew: 129 flip-flop
clock pins of the return FIFOs read up to 72.6 ps at the typical corner. An
entry's 266 flops are interleaved with the other entries across the FIFO
region, and a leaf of 40 of them spanned 39 x 16 um behind one BUFx24.
