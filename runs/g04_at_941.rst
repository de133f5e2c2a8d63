.. ============================================================================
.. g04_at_941.rst   release 1.3's layout judged at 941 ps by the base limits
.. ============================================================================

=========================================================
g04 at 941 ps: the grade's layout against the base limits
=========================================================

1 Run
=====

Layout g04, the layout of release 1.3 (final DEF d85d88fdd6aba9e2), judged
as a block for a parent at 1.0625 GHz that would take it in release 1.1's
place. Two runs at commit daa32fe, in a checkout whose build folder ``make
eco log-eco grade-eco`` had rebuilt from empty; the final DEFs of r22 and
r24 matched ``runs/layouts.sha256`` and that of g04 its checksum above.

- ``signoff run signoff/buddleia_ecc_1100_at_941.toml -j 8 --record --out
  build/signoff/g04_at_941``. The configuration, named
  ``buddleia_ecc-1100``, includes the base limits, release 1.2's design file
  at 941 ps (the patched RTL and bench, every bench run at 941 ps) and the
  base's modes with the functional and shift constraints of release 1.1. It
  keeps the grade's frozen check against r22's final DEF (pins, pin order,
  outline, ports) and records cell power beside release 1.1's bound of
  27.4 mW. It ended ``SIGNOFF PASS buddleia_ecc-1100: 29 passed`` after
  32 minutes, with antenna, rebuilt, levels, faults and record not
  applicable; the record check wrote the configuration's 20 rows into
  ``signoff.csv``.
- ``make grade-views-941``: the grade's hand-off views written from the
  functional and shift constraints of release 1.1 into
  ``build/handoff_1100_941/``, checked by ``views-check`` (0 failed) and
  compared by ``views-compare`` with release 1.1's views, which ``make
  handoff`` rebuilt from r22 in the same checkout. The comparison passed the
  LEF (0 differences) and both models' pins and buses (2,678 pins, 37
  buses), and listed every figure worse than 1.1's by more than 1% of the
  941 ps period (9.41 ps): 3,892 at SS and 2,103 at FF.

The power by group below is ``scripts/power_breakdown.py`` on the first run,
given the base limits (``--run build/signoff/g04_at_941 --limits
signoff/buddleia_ecc.limits.toml``, with the grade's final DEF and
synthesis), since ``make grade-power-breakdown`` passes the grade's limits
and their memory figures. Its sums equal the run's power figures to 0.001
mW.

2 Results
=========

The g04 column at 909 ps is release 1.3's recorded sign-off run, and the
r22 column release 1.1's. Cells, wire, drop and the clock are those of the
same layout, and were not read again, except where the run gives them. The
port registers' clock-report rows come from ``make clock-report`` and
``make grade-clock-report``, and the sign-off rows from the command's clocks
check: at 909 ps and for r22 from release 1.4's recorded run, which rebuilt
both layouts unchanged, and at 941 ps from this run.

=============================  =====================  =====================  =====================
Figure                         r22 (941 ps)           g04 (909 ps)           g04 (941 ps)
=============================  =====================  =====================  =====================
Verdict                        PASS (28)              PASS (29)              PASS (29)
WNS, func, SS                  +44.9 ps               +29.4 ps               +61.4 ps
TNS, func, SS                  0                      0                      0
Hold, FF                       +4.2 ps                +4.3 ps                +4.3 ps
Edges over capacity, routing   32, 27                 12, 2                  12, 2
Placed cells, no taps          57,019                 57,816                 57,816
Standard-cell area             10,328 um2             10,412 um2             10,412 um2
Utilization, floorplan         48.16%                 48.21%                 48.21%
Cell power, TT, workload       20.61 mW               21.33 mW               20.70 mW
Clock tree and gates           3.55 mW                3.82 mW                3.70 mW
Register clock pins            4.96 mW                5.11 mW                4.96 mW
Registers, less clock pins     4.74 mW                4.96 mW                4.82 mW
Combinational logic            4.28 mW                4.42 mW                4.29 mW
Hold, repair, port buffers     3.08 mW                3.02 mW                2.93 mW
Memory power                   42.94 mW               44.48 mW               42.95 mW
Drop, VDD, VSS                 2.00%, 2.66%           2.06%, 2.74%           1.99%, 2.65%
Port registers, clock report   21.9 ps                22.6 ps                --
Port registers, sign-off       20.7 ps                22.2 ps                22.2 ps
Clock slew at registers, TT    25.4 ps                24.9 ps                24.9 ps
Bench, read and write          68,012 MB/s            70,407 MB/s            68,012 MB/s
=============================  =====================  =====================  =====================

At 941 ps the port-register offset is held to 47.05 ps (5% of the period),
and the worst ``clk_core`` port register lies 22.2 ps off the mean arrival
at SS. The bench's workload gives 68,012 MB/s, as release 1.1 and 1.2 do at
941 ps, and the latencies stay at 6 and 10 cycles. Mutants: 30 of 30 and 20
of 20 caught. DRC ran on the 75 windows of the command's own draw.

3 Views at 941 ps against release 1.1's
=======================================

The insertion delays of ``clk_core`` in the models, as ``views-compare``
reads them from the tables at 0 ps slew, are those of the grade's views at
909 ps, since the layout and its parasitics are the same.

=========================================  ==========  ==========  ==========  ==========
``clk_core`` insertion, ps                 SS, 1.1     SS, g04     FF, 1.1     FF, g04
=========================================  ==========  ==========  ==========  ==========
``max_clock_tree_path``, rise              269.74      267.44      175.68      172.25
``max_clock_tree_path``, fall              279.11      276.10      183.80      181.26
``min_clock_tree_path``, rise              211.36      206.96      136.13      131.47
``min_clock_tree_path``, fall              216.78      211.84      141.41      136.71
=========================================  ==========  ==========  ==========  ==========

The figures beyond 9.41 ps are counted below by bus, each edge of a port
apart as in the release record's table at 909 ps, at SS and, after the
slash, at FF, with the largest change at SS. The counts were taken from the
list in ``build/views_1100_941/compare.txt``, and their totals equal the
list's 3,892 and 2,103 lines.

========================  ========  ========  =========  =========  ========  ==========================================
Buses                     Setup     Hold      Late out   Early out  Cap       Largest change, SS
========================  ========  ========  =========  =========  ========  ==========================================
DFI read data             335/209   429/113   --         --         217/211   setup +83.7 ps ``dfi_a_rddata[194]``
DFI write data            --        --        90/33      887/536    --        early out -128.2 ps ``dfi_a_wrdata[240]``
Fabric write              503/85    61/8      --         2/2        178/175   setup +90.0 ps ``fab_b_wr_be[24]``
Fabric read return        1/0       2/2       276/172    552/346    --        early out -114.1 ps ``fab_b_rd_data[82]``
Scheduler                 30/20     62/11     12/11      16/11      21/22     setup +89.2 ps ``sch_b_cmd_op[1]``
Register port             27/0      17/9      16/8       48/48      4/4       early out -163.2 ps ``reg_rdata[27]``
Scan                      33/18     9/1       28/26      26/12      7/7       late out +87.3 ps ``scan_out[15]``
DFI read valid            --        2/2       --         --         1/1       hold +25.6 ps ``dfi_b_rddata_valid``
All                       929/332   582/146   422/250    1531/955   428/420
========================  ========  ========  =========  =========  ========  ==========================================

The reasons are those of the views at 909 ps (release record 1.3, section
3): the layout is new, and its port paths were placed, routed and repaired
anew. The lists at 941 ps are shorter than those at 909 ps (3,955 and
2,202), because the bound of 1% of the period is 0.32 ps wider. The
figures themselves are those of the 909 ps views: of the 24,216 figures that
the comparison reads from each set (``compare_figures.tsv`` of ``make
grade-views-compare`` and of ``make grade-views-941``, both run at commit
daa32fe), none differ by more than 0.005 ps or fF. The views' arcs come
from the layout and its parasitics, and the constraints' period changes
none of them. The table above gives each bus's largest change of either
sign, so the fabric read return shows its early clock-to-output, where the
release record at 909 ps gave the late one (+103.0 ps at
``fab_a_rd_tag[6]``, the same at 941 ps).

4 Decision
==========

The grade's layout meets the base limits at 941 ps in every group, with the
1.2 function, and its cell power there is 20.70 mW against the bound of
27.4 mW. The integration datasheet (section 10.3) may therefore say that
release 1.3's layout also serves a 1.0625 GHz parent. Its models are not
1.1's, so such a parent takes the grade's views written at 941 ps (``make
grade-views-941``), balances its tree to their insertion delays, 2 to 5 ps
below 1.1's, and times every path into and out of the block again. The
run's figures are recorded in ``signoff.csv`` under ``buddleia_ecc-1100``.

Not run on this layout at 941 ps: the project's own checks (scan shift,
reset, floorplan, SLVT share), which do not depend on the clock's period and
passed on g04 in release 1.3's run, DRC beyond the command's own draw, and
toggle coverage.
