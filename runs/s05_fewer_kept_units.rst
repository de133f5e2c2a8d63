.. ============================================================================
.. s05_fewer_kept_units.rst   ECO-ready grade: eight kept units
.. ============================================================================

===========================
s05: eight kept units
===========================

1 Run
=====

s03 on a netlist that keeps eight units instead of thirteen: the maps,
decode, line class, encode, error log, register, clock crossing and
subchannel units. The run stopped at global routing.

2 Results
=========

Synthesis figures come from its log, the others from the flow's log.

=================================  ==================  ==================
Figure                             s03                 s05
=================================  ==================  ==================
Kept units                         13                  8
Synthesized cells                  50,617              50,007
Synthesized area                   14,941.1 um2        14,905.6 um2
Slack on synthesis's estimate      5 ps                5 ps
Edges over capacity, first         16                  4
Edges over capacity, last          9                   2
Setup at global routing, before    -9.7 ps             -23.9 ps
Setup at global routing, after     +21.9 ps            +36.0 ps
Placed cells, global routing       61,418              61,247
=================================  ==================  ==================

The cells at global routing are counted below by instance name against g04.

=================================  ==================  ==================
Cells at global routing            g04                 s05
=================================  ==================  ==================
Synthesized                        48,894              51,198
Hold buffers                       2,101               2,069
Load and slew buffers              1,330               1,400
Rebuffering                        2,389               2,280
Input and output buffers           1,414, 1,260        1,414, 1,260
Remapped                           338                 552
Spare                              none                1,066
=================================  ==================  ==================

3 Reading
=========

The first global route leaves 4 edges and setup passes (-23.9 ps before the
repair, at subchannel B's ``wbuf_mask`` write data). The layout holds 61,247
placed cells, though, over the goal of 60,936 (the grade's cap of 59,870 and
1,066 spare cells). Repair stays near g04's, and the excess lies in the
synthesized cells, 2,304 more than in g04.

On the eight units high effort gives 49,305 cells (14,828.0 um2, 1 ps to
spare), an area goal 49,913, and the option that evens out the text's spellings
leaves 50,007. Run s06 takes high effort. The comparison of ``make synth-perturb`` was not read here.
