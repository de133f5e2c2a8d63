.. ============================================================================
.. s10_tie_nets_whole.rst   ECO-ready grade: tie nets left whole at the floorplan
.. ============================================================================

===========================================
s10: tie nets left whole at the floorplan
===========================================

1 Run
=====

s09 with the floorplan's split of tie nets skipped (``SKIP_REPAIR_TIE_FANOUT``
in ``flow/config_1100_spare.mk``). The kept units take constants at their
ports from tie cells in the subchannel, on nets of up to 27 pins, and the
split had given each pin a tie cell. This is the layout of release 1.4,
built by ``make spare-eco`` at commit 7f1019a and judged by a whole run of
the sign-off command (``signoff run signoff/buddleia_ecc_1100_spare.toml
--record``). The same layout, built first in a scratch folder, gave the
same final DEF (SHA-256 7bebb9d81ddd5c46...).

2 Results
=========

Placement, routing and cells come from the flow's logs and the final DEF,
the clock from ``make spare-clock-report``, and the rest from the sign-off
run.

=================================  ==================  ==================
Figure                             s09                 s10
=================================  ==================  ==================
Verdict                            FAIL (28, goals)    PASS (29)
Edges over capacity, first, last   5, 4                7, 4
Setup at global routing, after     +27.5 ps            +33.5 ps
WNS, func, SS                      +71.6 ps            +55.6 ps
Hold, FF                           +3.3 ps             +4.4 ps
Placed cells, no taps              61,069              60,689
Placed-cell goal                   61,012              61,012
Standard-cell area                 10,611 um2          10,562 um2
Cell power, TT, workload           21.59 mW            21.28 mW
Memory power, TT, workload         44.48 mW            44.48 mW
Drop, VDD, VSS                     --                  2.06%, 2.74%
Port registers off the mean, SS    --                  23.0 ps
Clock slew at registers, TT        --                  25.6 ps
Routed wire                        724,210 um          736,973 um
Farthest site from a spare         --                  24.06 um
SLVT share                         --                  8.46%
=================================  ==================  ==================

The final cells are counted below by instance name.

=================================  ==================  ==================
Cells of the final layout          s09                 s10
=================================  ==================  ==================
Synthesized                        48,939              49,013
Clock buffers                      1,840               1,681
Hold                               2,171               1,853
Rebuffering                        2,897               3,106
Load and slew buffers              1,134               1,057
Remapped                           270                 155
Tie cells, spares aside            93                  91
=================================  ==================  ==================

3 Reading
=========

Placement's repair split the tie nets again (88 tie cells added), so the
tie cells stayed as they were, 91 against s09's 93. The placement came out
otherwise, though: the clock tree has 159 fewer buffers and hold repair 318
fewer cells, and the layout ends at 60,689 placed cells, 323 under the goal
of 61,012, where s09 ended 57 over it. The change itself does not account
for the margin, which is of the size by which the count moves between runs
that differ in little.

The project's own checks passed on the final layout: the spare check (401
checks, every kind within 24.06 um of every free site), its two failing
copies, scan shift through 32 chains of 16,501 flip-flops, the four-state
reset check, equivalence with the patched RTL, the floorplan check (starting
utilization 48.29%), the SLVT share, and the views check, whose LEF equals
release 1.1's byte for byte. ``make spare-clock-report`` reads the port
registers 25.6 ps off the mean at SS, where the sign-off run reads 23.0 ps.
DRC ran with seeds beside the run's own draw (``release_1_4.rst``).
