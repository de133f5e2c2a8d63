.. ============================================================================
.. r21_late_port_buffers.rst   port buffers added after placement
.. ============================================================================

==============================================
r21: port buffers added after global placement
==============================================

1 Run
=====

r20 with the ports buffered after global placement instead of before it
(``DONT_BUFFER_PORTS`` and ``buffer_ports`` in a hook), so that each buffer
would start at its pin. It ran to the ECO; no sign-off check ran.

2 Results
=========

=============================  ===============  ===============
Figure                         r20              r21
=============================  ===============  ===============
Placed cells (from the DEF)    57,613           58,409
Setup, flow, after the ECO     +23.4 ps         -7.5 ps
=============================  ===============  ===============

3 Reading
=========

The buffers did not stay at their pins. Timing repair took them out and
buffered the nets again, so the buffer of ``fab_b_wr_data[129]`` stood
31 um south of its pin, and the run cost cells and setup. The router's own
setting that keeps input buffers at their pins replaced it (r22).
