.. ============================================================================
.. s06_high_effort.rst   ECO-ready grade: synthesis at high effort
.. ============================================================================

===============================
s06: synthesis at high effort
===============================

1 Run
=====

s05 with the eight units synthesized at high effort. The run stopped at
global routing.

2 Results
=========

Synthesis figures come from its log, the others from the flow's log.

=================================  ==================  ==================
Figure                             s05                 s06
=================================  ==================  ==================
Synthesized cells                  50,007              49,305
Synthesized area                   14,905.6 um2        14,828.0 um2
Slack on synthesis's estimate      5 ps                1 ps
Edges over capacity, first         4                   14
Edges over capacity, last          2                   13
Setup at global routing, before    -23.9 ps            -18.0 ps
Setup at global routing, after     +36.0 ps            +41.9 ps
Placed cells, global routing       61,247              60,866
Spare groups                       56                  56
=================================  ==================  ==================

3 Reading
=========

High effort saves 702 cells, and the layout holds 60,866 placed cells at
global routing, under the goal of 60,936. Setup passes (-18.0 ps before the
repair at ``u_sub_b.dfi_data_q[46]``), but the first global route leaves 14
edges. Two of the hot gcells, at (72.39, 95.76) and (142.5, 89.5 to 90.6),
lie beside spare groups 01 at (72.5, 89.5) and 02 at (139.7, 89.7), which
stood in the 3 um gaps beside the pocket mouths. The error logs' centres,
from which these groups are placed, fell inside the mouths' blockages, and
the groups came to stand in the gaps beside them. The other hot gcells lie
at the top-left corner of A's lower macro. Run s07 keeps the groups clear of
the blockages.

Maximum effort (49,368 cells) and four tries (49,313) gained nothing. The
comparison of ``make synth-perturb`` on this netlist fails all four cases,
and the threshold case adds 105 cells to ``ecc_subchannel``, removes 118 and
changes 1,432, with 2 changed in the top.
