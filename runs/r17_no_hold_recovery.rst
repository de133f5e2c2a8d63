.. ============================================================================
.. r17_no_hold_recovery.rst   hold cells kept as the ECO leaves them
.. ============================================================================

===========================================
r17: hold cells kept as the ECO leaves them
===========================================

1 Run
=====

r16 without the ECO stage's hold recovery, which was not kept in the flow.
The sign-off command checked slack and electrical rules. The clock
slew was read with the sign-off's SS parasitics in a session of the router,
at every flip-flop clock pin.

2 Results
=========

=============================  ===============  ===============
Figure                         r16              r17
=============================  ===============  ===============
Placed cells (from the DEF)    56,175           56,306
Hold cells                     1,370            1,501
Setup, func, SS                +42.1 ps         +42.2 ps
Hold, FF                       -11.4 ps         +3.5 ps
Clock slew, SS, worst          --               76.0 ps
Clock pins over 60 ps, SS      --               289
=============================  ===============  ===============

3 Reading
=========

Slack passed in every mode and corner. The FIFOs' clock slew still stood
over the limit, so the tree's leaves were bounded next (r18, r19).
