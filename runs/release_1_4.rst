.. ============================================================================
.. release_1_4.rst   release 1.4 run on layout s10
.. ============================================================================

=====================================================
Release 1.4: the ECO-ready layout of the grade, s10
=====================================================

1 Run
=====

Release 1.4 is commit e72bf32, the commit that adds this record. Its layout is run s10, a
layout of the 1,100 MHz grade whose synthesis keeps eight units and whose core holds 60 groups of
spare cells, on release 1.1's die and pins. It is built from the flow files of commit 7f1019a. The
commits after 7f1019a add records, documents, the figures that the recorded run wrote
(``runs/signoff.csv``), the unit picture's spare colour, and the text of the ECO's pending row,
and leave every file that builds or judges the layouts unchanged. In a clean checkout of 7f1019a
with an empty build folder, on 8 threads:

1. ``make signoff SIGNOFF_ARGS=--record`` rebuilt every stage of the four layouts. The final
   DEFs of releases 1.1, 1.2 and 1.3 equal those of runs r22, r24 and g04
   (``runs/layouts.sha256``: 42b5c2c31f274f50, c2e8689770168d78 and d85d88fdd6aba9e2), and
   release 1.4's equals that of run s10 (7bebb9d81ddd5c46). The sign-off command ended with ``SIGNOFF PASS``
   on release 1.1's layout (28 passed), ``SIGNOFF OPEN`` on the ECO (28 passed, equivalence
   open on its pending row alone, the same 12 registers undecided), ``SIGNOFF PASS`` on the
   grade (29 passed) and ``SIGNOFF PASS`` on release 1.4 (29 passed), and wrote release 1.4's
   20 figures to ``runs/signoff.csv``, equal to those of s10's run; the rows of the other three
   came out unchanged. The own checks passed on all four layouts: the floorplan check, the clock
   report at SS and FF, equivalence against the RTL (the patched RTL for the ECO, the grade and
   1.4), scan shift through 32 chains, the four-state reset check, the SLVT share, and on 1.4
   the spare check. The four views checks passed, the LEFs of 1.3 and 1.4 equal release 1.1's
   byte for byte, and the views of 1.3 were compared with 1.1's and those of 1.4 with 1.3's
   (section 3). The target exited 0 after 180 min, with other runs beside it.
2. ``signoff run signoff/buddleia_ecc_1100_spare.toml --release -j 4`` in the same checkout
   ended with ``SIGNOFF PASS`` as a release: 30 checks passed, nothing open or left out, and
   its record check held the figures to release 1.4's rows, 22 of 22. It ran beside the
   recorded run, once its four layouts were built, so the rows that s10's whole run at commit
   7f1019a had written were copied into the checkout's ``runs/signoff.csv`` first; the
   recorded run then wrote the same 20 rows. A first start of it had been stopped when the
   machine ran out of memory with further runs beside it, and it was started again.

2 Results
=========

The recorded run of release 1.4 ended as below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS buddleia_ecc_1100-spare: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record

The goals hold the grade's limits and the layout's own targets:
``bench_read_mbps`` and ``bench_write_mbps`` 70,407 (at least 70,400),
latencies 6 and 10 cycles, ``die_area_um2`` 35,153 (at most 35,300),
``cell_power_mw`` 21.28 (at most 27.4) and ``placed_cells`` 60,689 (at most
61,012, the grade's 59,870 and the 1,142 spare cells), with
``memory_power_mw`` 44.48 recorded. The frozen check found release 1.1's
pins, pin order, outline and ports unchanged. The figures beside release
1.3's:

=============================  =====================  =====================
Figure                         g04 (1.3)              s10 (1.4)
=============================  =====================  =====================
Setup, func, SS                +29.4 ps               +55.6 ps
Hold, FF                       +4.3 ps                +4.4 ps
Drop, VDD, VSS                 2.06%, 2.74%           2.06%, 2.74%
Power, workload                65.81 mW               65.76 mW
Cell power                     21.33 mW               21.28 mW
Memory power                   44.48 mW               44.48 mW
Routed wire                    753,033 um             736,973 um
DRC, router and deck           0 / 0                  0 / 0
Synthesized cells              47,616                 49,299
Placed cells, no taps          57,816                 60,689
Spare cells                    --                     1,142
Port registers, sign-off       22.2 ps                23.0 ps
=============================  =====================  =====================

The worst setup path at SS runs from subchannel B's merge register to the
check symbols of encode lane 1 (+55.6 ps), and the worst hold at FF into the
scan input of an expected-queue register (+4.4 ps).
``make spare-check`` passed on the final DEF with 401 checks: 60 groups,
every kind within 24.06 um of every free site, every spare gate input tied
and output open, all 122 spare flip-flops with D tied, on the chains and on
their clocks. The sign-off command's clocks check reads 20.7 ps for r22 and
r24 and 22.2 ps for g04 in the same run, the figures that the README's
table now gives.

3 Views
=======

The make target wrote release 1.4's views into ``build/handoff_1100_spare_eco/``, and ``make
spare-views-check`` ended with ``check_views: 0 failed``. The views are not kept in the
repository. The first 16 hex digits of each file's SHA-256 are given.

=================================  ===========  ================
View                               Bytes        SHA-256, start
=================================  ===========  ================
``buddleia_ecc.gds``               110,108,766  4e0c7d8208f45787
``buddleia_ecc.lef``               436,759      59f3d69653515548
``buddleia_ecc_slow.lib``          6,773,836    a7638168964489c3
``buddleia_ecc_fast.lib``          6,753,610    6851812032a763e0
``buddleia_ecc.v``                 14,724,796   ffdbb89515c9b6b7
``buddleia_ecc_slow.spef``         124,336,293  4e887bcc93e0134f
``buddleia_ecc_fast.spef``         124,336,293  4e887bcc93e0134f
``buddleia_ecc_func.sdc``          1,360,431    5bc7dfb763756bbc
``buddleia_ecc_shift.sdc``         1,363,737    fdafbdf24770fed3
``buddleia_ecc_scan_chains.txt``   940,213      59154f883a23fb15
=================================  ===========  ================

The LEF equals release 1.1's byte for byte (the same checksum as in the records of releases 1.1
to 1.3). The GDS and SPEF carry the date of their writing, so they differ from a second build in
their headers.

``make spare-views-compare``, with release 1.3's views that the same make target rebuilt from
g04, passed the LEF and both models' pins and buses and listed every figure worse than 1.3's by
more than 1% of the period (9.09 ps): 4,531 at SS and 2,234 at FF, the same list as on the
working tree's build of s10. They are counted by bus below at SS, with the largest change.

========================  ======  ======  =========  =========  ======  ==========================================
Buses                     Setup   Hold    Late out   Early out  Cap     Largest change
========================  ======  ======  =========  =========  ======  ==========================================
DFI read data             176     793     --         --         183     hold +82.3 ps ``dfi_a_rddata[273]``
Fabric write              65      787     3          --         193     hold +89.4 ps ``fab_b_wr_be[23]``
DFI write data            --      --      943        84         --      late out +117.9 ps ``dfi_b_wrdata[61]``
Fabric read return        --      1       466        338        1       late out +93.2 ps ``fab_b_rd_data[241]``
Scheduler                 14      119     23         3          43      hold +108.2 ps ``sch_b_cmd_op[1]``
Register port             --      88      6          60         17      early out -140.5 ps ``reg_rdata[0]``
Scan                      6       44      35         20         9       late out +128.3 ps ``scan_out[14]``
DFI read valid            4       --      --         --         --      setup +53.0 ps ``dfi_a_rddata_valid``
Reset                     2       --      --         --         1       setup +76.0 ps ``rst_core_n``
========================  ======  ======  =========  =========  ======  ==========================================

Four further figures are the ``clk_core`` insertion delays of the slow model, which grew by 16.2
to 19.3 ps. The reasons, by bus, as read from the layout:

- The clock tree also reaches the 120 spare flip-flops of ``clk_core``, and its insertion
  delays at the ``clk_core`` pin grew by 16 to 19 ps at SS and 6 to 9 ps at FF; the cause was
  not traced further. Hold at the inputs and the late clock-to-output grow with it: the listed
  hold and late-output figures moved by a median of 18.5 and 18.1 ps, and 79% and 77% of them
  by at most 30 ps.
- The layout is new, so every input and output path was placed and repaired anew, and hold
  repair padded the inputs at new places. The setup figures and the early clock-to-output moved
  both ways.
- The input capacitance grew by more than 10% at 447 pins, by 1.2 fF at most
  (``fab_b_rd_ready``), where input buffers were sized anew. The change was not traced pin by
  pin.

Section 10.4 of the integration datasheet gives what the parent must time again.

4 DRC beyond one draw
=====================

The drc check ran with seeds 1 to 8 on layout s10, each in a run of its own
(``signoff run signoff/buddleia_ecc_1100_spare.toml --only drc --seed N --out
build/drc_1100_spare/seedN``), beside the draw of s10's whole sign-off run,
which the release run repeats. Seeds 1 and 2 ran on the GDS of the same
layout built in a scratch folder, whose final DEF equals the release's, and
seeds 5 to 8 after the release. All nine passed; each left between 35,224
and 37,540 markers in 12 to 15 rules that stock blocks break too, which the
check does not judge. ``scripts/drc_windows.py`` read their clips:

.. code-block:: text

   windows drawn: 264 distinct of the die's 374 of 10 um
   together: 42.3% of the die in squares of 2 um (3756 of 8881)

The 110 windows never drawn include every window over the macro columns in
the center of the die, and scattered windows in each half, as for releases
1.1 and 1.3. The eight seeds ran, so the rest of the die is left unchecked
by the deck. A first start of seeds 5 and 6 was stopped when the machine ran
short of memory beside the release run; they were run again afterwards.

5 Not checked
=============

As in release 1.3: LVS traced metal and vias to the cells' pins without
device extraction, and power and drop rest on the memories' typical-only
views. ``make synth-perturb`` fails (specification, section 14.6): a change
of the error log's logic, built again with the units kept, leaves the other
kept units' netlists as they were but rebuilds the subchannel's own logic,
which holds the error log. After the release, ``.ci/run`` passed on commit
e72bf32 from a fresh clone with an empty home folder in 25 minutes, with
sign-off DRC runs beside it.

Run s10 at 941 ps (``s10_at_941.rst``) judged the same layout by the base's
limits, and the views at 941 ps were compared with 1.1's. Those runs, not
this record, ground the integration datasheet's statement that the layout
also serves a 1.0625 GHz parent.
