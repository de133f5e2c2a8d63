.. ============================================================================
.. release_1_3.rst   release 1.3 run on layout g04
.. ============================================================================

================================================
Release 1.3: the 1,100 MHz grade, layout g04
================================================

1 Run
=====

Release 1.3 is commit 86b5ffe, the commit that adds this record.
Its layout is run g04, the grade's own layout at 909 ps of release 1.2's
function, on release 1.1's die and pins. It is built from the flow files of
commit 7202c81. The commits after 7202c81 add records, documents, the
figures that the recorded run wrote (``runs/signoff.csv``) and the unit
picture's target for the grade, and leave every file that builds or judges
the layouts unchanged but the text of the ECO's pending row. In a clean checkout of 7202c81 with an empty
build folder, on 8 threads:

1. ``make signoff SIGNOFF_ARGS=--record`` rebuilt every stage of the three
   layouts. The final DEFs of releases 1.1 and 1.2 equal those of runs r22
   and r24 (``runs/layouts.sha256``: 42b5c2c31f274f50 and
   c2e8689770168d78), and the grade's equals that of run g04 in the working
   tree (d85d88fdd6aba9e2). The sign-off command ended with ``SIGNOFF
   PASS`` on release 1.1's layout (28 passed), ``SIGNOFF OPEN`` on the ECO
   (28 passed, equivalence open on its pending row alone) and ``SIGNOFF
   PASS`` on the grade (29 passed), and wrote the grade's 20 figures to
   ``runs/signoff.csv``, committed unchanged; the rows of 1.1 and 1.2 came
   out unchanged. The own checks passed on all three layouts: the floorplan
   check, the clock report at SS and FF, equivalence against the RTL (the
   patched RTL for the ECO and the grade), scan shift through 32 chains,
   the four-state reset check and the SLVT share. The three views checks
   passed, the grade's LEF equals release 1.1's byte for byte, and the
   grade's views were compared with 1.1's (section 3). The target exited 0
   after 127 min.
2. ``signoff run signoff/buddleia_ecc_1100.toml --release -j 8`` in the same
   checkout, with the recorded figures in its working tree, ended with
   ``SIGNOFF PASS`` as a release in 30 min: 30 checks passed, nothing open
   or left out, and its record check held the figures to the recorded run
   (22 of 22).

2 Results
=========

The recorded run of the grade ended as below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  slack        42 of 42 items passed, 336 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS buddleia_ecc_1100: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record

The goals hold the grade's limits and targets: ``bench_read_mbps`` and
``bench_write_mbps`` 70,407 (at least 70,400), latencies 6 and 10 cycles,
``die_area_um2`` 35,153 (at most 35,300), ``cell_power_mw`` 21.33 (at most
27.4) and ``placed_cells`` 57,816 (at most 59,870), with
``memory_power_mw`` 44.48 recorded. The frozen check found release 1.1's
pins, pin order, outline and ports unchanged. The equivalence proved all
16,383 registers, 1,228 outputs and 1,348 macro inputs of the routed netlist
equal to the grade's synthesis. The figures beside release 1.1's:

=============================  =====================  =====================
Figure                         r22 (1.1, 941 ps)      g04 (1.3, 909 ps)
=============================  =====================  =====================
Setup, func, SS                +44.9 ps               +29.4 ps
Hold, FF                       +4.2 ps                +4.3 ps
Drop, VDD, VSS                 2.00%, 2.66%           2.06%, 2.74%
Power, workload                63.55 mW               65.81 mW
Cell power                     20.61 mW               21.33 mW
Memory power                   42.94 mW               44.48 mW
Routed wire                    740,849 um             753,033 um
DRC, router and deck           0 / 0                  0 / 0
Synthesized cells              47,241                 47,616
Placed cells, no taps          57,019                 57,816
=============================  =====================  =====================

The worst setup path at SS runs from subchannel A's merge register to the
check symbols of encode lane 1 (+29.4 ps), where release 1.1's ran inside
an error log, and the worst hold at FF into the scan input of a decode
lane's register (+4.3 ps), where release 1.1's ended at a write-buffer
memory's data input. Runs g01 to g04 record how the layout came
about, and section 13 of the specification gives its budget and plan.

3 Views
=======

The make target wrote the grade's views into ``build/handoff_1100_eco/``,
and ``make grade-views-check`` ended with ``check_views: 0 failed``. The
views are not kept in the repository. The first 16 hex digits of each
file's SHA-256 are given.

=================================  ===========  ================
View                               Bytes        SHA-256, start
=================================  ===========  ================
``buddleia_ecc.gds``               100,619,270  1d2ce305e08b68e8
``buddleia_ecc.lef``               436,759      59f3d69653515548
``buddleia_ecc_slow.lib``          6,959,843    a00eedde20bb770b
``buddleia_ecc_fast.lib``          7,053,177    1d6cf227ce747093
``buddleia_ecc.v``                 8,324,924    840ea122b67f39e1
``buddleia_ecc_slow.spef``         125,647,692  f3cfe179eb540d25
``buddleia_ecc_fast.spef``         125,647,692  f3cfe179eb540d25
``buddleia_ecc_func.sdc``          1,360,923    7820ae058b5886a9
``buddleia_ecc_shift.sdc``         1,364,229    e0444121407c1bd5
``buddleia_ecc_scan_chains.txt``   937,213      2201ed44b735d455
=================================  ===========  ================

The LEF equals release 1.1's byte for byte (the same checksum as in the
records of releases 1.1 and 1.2). The GDS and SPEF carry the date of their
writing, so they differ from a second build in their headers; the GDS of
the release checkout holds the same layout as that of run g04, on which the
DRC seeds of section 4 ran (KLayout's layout comparison found no
difference).

``make grade-views-compare``, with release 1.1's views that the same make
target rebuilt from r22, passed the LEF and both models' pins and buses and
listed every figure worse than 1.1's by more than 1% of the period
(9.09 ps): 3,955 at SS and 2,202 at FF. They are counted by bus below at
SS, with the largest change. Clock-to-output, early, counts outputs whose
shortest arc became shorter, which matters for hold behind them.

========================  ======  ======  =========  =========  ======  ==========================================
Buses                     Setup   Hold    Late out   Early out  Cap     Largest change
========================  ======  ======  =========  =========  ======  ==========================================
DFI read data             340     439     --         --         217     setup +83.7 ps ``dfi_a_rddata[194]``
DFI write data            --      --      91         903        --      early out -128.2 ps ``dfi_a_wrdata[240]``
Fabric write              524     64      --         2          178     setup +90.0 ps ``fab_b_wr_be[24]``
Fabric read return        1       2       277        554        --      late out +103.0 ps ``fab_a_rd_tag[6]``
Scheduler                 32      62      12         16         21      setup +89.2 ps ``sch_b_cmd_op[1]``
Register port             28      18      16         48         4       early out -163.2 ps ``reg_rdata[27]``
Scan                      33      9       28         26         7       late out +87.3 ps ``scan_out[15]``
DFI read valid            --      2       --         --         1       hold +25.6 ps ``dfi_b_rddata_valid``
========================  ======  ======  =========  =========  ======  ==========================================

The grade is a new layout, so every port's path inside the block is placed,
routed and repaired anew at 909 ps. The reasons, by bus, as read from the
layout:

- DFI read data and fabric write data enter input buffers and port
  registers at new places, and hold repair pads them anew at FF. Their
  setup figures (the time that the block needs after the clock) and hold
  figures moved both ways, and the ones listed moved by up to 90 ps, all
  within the port budgets that the sign-off run holds.
- The DFI write data and the fabric read return leave from output
  registers that the faster clock's repair sized and placed anew, and their
  output buffers are of other sizes (255 of the LVT HB1xp67 against 91 in
  release 1.1). Their shortest clock-to-output fell by up to 128 ps and
  their longest grew by up to 103 ps.
- The register port's read data leaves from ``u_reg_cdc``, whose median
  register the placer put 16 um further north, and the scan outputs from
  the chains' last flip-flops, whose places follow the new placement.
- The input capacitance grew by more than 10% at 428 pins, by 1.1 fF at
  most. The input buffers were sized anew (127 are BUFx2 of RVT against 61
  in release 1.1), and the change was not traced pin by pin.

The clock tree is built from the SLVT buffers as in release 1.1, and the
insertion delays of the models at the ``clk_core`` pin moved by 2 to 5 ps
(section 10.3 of the integration datasheet gives them).

4 DRC beyond one draw
=====================

The drc check ran with seeds 1 to 8 on layout g04, each in a run of its own
(``signoff run signoff/buddleia_ecc_1100.toml --only drc --seed N --out
build/drc_1100/seedN -j 4``), beside the draw of g04's whole sign-off run,
which the release run repeats. All nine passed; each left between 36,106
and 38,084 markers in the 15 rules that stock blocks break too, which the
check does not judge. ``scripts/drc_windows.py`` read their clips:

.. code-block:: text

   windows drawn: 260 distinct of the die's 374 of 10 um
   together: 41.4% of the die in squares of 2 um (3678 of 8881)

The 114 windows never drawn include every window over the macro columns in
the center of the die, and scattered windows in each half, as for release
1.1, whose nine draws reached 257. The eight seeds ran, so the rest of the
die is left unchecked by the deck.

5 Not checked
=============

As in release 1.1: LVS traced metal and vias to the cells' pins without
device extraction, and power and drop rest on the memories' typical-only
views. Toggle coverage was not measured at 909 ps.

After the release, at commit daa32fe, a whole sign-off run judged layout
g04 at 941 ps by the base limits and passed, and the grade's views were
written at 941 ps and compared with 1.1's (``g04_at_941.rst``). Those runs,
not this record, ground the integration datasheet's statement that the
layout also serves a 1.0625 GHz parent.

CI (``.ci/run`` from a fresh clone with an empty home folder, which now also
runs the grade's function groups and its early run) passed on commit
c75963a in 22 minutes, while the release's sign-off run of the ECO ran
beside it.
