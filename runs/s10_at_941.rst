.. ============================================================================
.. s10_at_941.rst   release 1.4's layout judged at 941 ps
.. ============================================================================

==========================================
s10 at 941 ps: release 1.4 in 1.1's place
==========================================

1 Run
=====

Layout s10, release 1.4's, judged by the base's limits at 941 ps with
release 1.2's function, as a parent at 1.0625 GHz would take it in place of
release 1.1: ``signoff run signoff/buddleia_ecc_spare_at_941.toml --record``
(configuration ``buddleia_ecc-spare``) at commit 7f1019a, with the working
tree's documents ahead of it. Its views were then written with the base's
constraints at 941 ps and compared with release 1.1's (``make
spare-views-941``).

2 Results
=========

The s10 column at 909 ps is its own whole run at commit 7f1019a, and the g04
column at 941 ps is ``g04_at_941.rst``.

=============================  =====================  =====================  =====================
Figure                         g04 (941 ps)           s10 (909 ps)           s10 (941 ps)
=============================  =====================  =====================  =====================
Verdict                        PASS (29)              PASS (29)              PASS (29)
WNS, func, SS                  +61.4 ps               +55.6 ps               +87.6 ps
Hold, FF                       +4.3 ps                +4.4 ps                +4.4 ps
Cell power, TT, workload       20.70 mW               21.28 mW               20.65 mW
Memory power                   42.95 mW               44.48 mW               42.95 mW
Drop, VDD, VSS                 1.99%, 2.65%           2.06%, 2.74%           1.99%, 2.64%
Port registers, sign-off       22.2 ps                23.0 ps                23.0 ps
Clock slew at registers, TT    24.9 ps                25.6 ps                25.6 ps
Bench, read and write          68,012 MB/s            70,407 MB/s            68,012 MB/s
=============================  =====================  =====================  =====================

3 Reading
=========

At 941 ps release 1.4's layout meets the base's limits with 87.6 ps of
setup and the same hold as at 909 ps, and draws 20.65 mW of cell power
against the bound of 27.4 mW. ``make spare-views-941`` wrote the views at 941 ps
into ``build/handoff_1100_spare_941/``, and ``views-check`` passed on them.
Their LEF equals release 1.1's byte for byte, and ``views-compare`` against
1.1's views passed the LEF and both models' pins and buses and listed 3,623
figures at SS and 1,949 at FF worse than 1.1's by more than 1% of the
period (9.41 ps). The largest at SS are an early clock-to-output of
``reg_rdata[29]`` (``clk_reg``) shorter by 221.3 ps, a late clock-to-output
of ``sch_b_free_slot[4]`` longer by 121.0 ps, and a hold of
``dfi_a_rddata[304]`` longer by 76.4 ps. The models' insertion delays at the
``clk_core`` pin lie 12.3 to 17.0 ps above 1.1's at SS.
