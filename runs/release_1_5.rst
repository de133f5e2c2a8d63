.. ============================================================================
.. release_1_5.rst   release 1.5 run on layout c03
.. ============================================================================

=====================================================
Release 1.5: the register port crossing mended, c03
=====================================================

1 Run
=====

Release 1.5 is the commit that adds this record. Its layout is run c03, release 1.4's plan on the
RTL of ``eco/reg_cdc.patch``, with the testbench run of ``eco/reg_cdc_bench.patch``. It is built
from the files of commit fdb00db. The commits after fdb00db add documents, records, the figures of
the recorded runs (``runs/signoff.csv``) and the text of the ECO's pending row, and leave every
file that builds or judges the layouts unchanged. In a clean checkout of fdb00db with an empty
build folder, on 8 threads:

1. ``make signoff SIGNOFF_ARGS=--record`` rebuilt every stage of the five layouts. The final
   DEFs of releases 1.1 to 1.4 equal those of runs r22, r24, g04 and s10
   (``runs/layouts.sha256``: 42b5c2c31f274f50, c2e8689770168d78, d85d88fdd6aba9e2 and
   7bebb9d81ddd5c46), and release 1.5's equals that of run c03 (c26796bdf7cae767). The sign-off
   command ended with ``SIGNOFF PASS`` on release 1.1's layout (28 passed), ``SIGNOFF OPEN`` on
   the ECO (28 passed, equivalence open on its pending row alone, the same 12 registers
   undecided, 665 s), ``SIGNOFF PASS`` on the grade (29 passed), on release 1.4 (29 passed) and
   on release 1.5 (30 passed, its faults check among them), and wrote release 1.5's 20
   figures to ``runs/signoff.csv``, equal to those of c03's run. The rows of the other four
   came out unchanged, and the file equals the one committed with this record. The own checks
   passed on all five layouts: the floorplan check, the clock report at SS and FF, equivalence
   against the RTL (the patched RTL for the ECO, the grade, 1.4 and 1.5), scan shift through 32
   chains, the four-state reset check, the SLVT share, and on 1.4 and 1.5 the spare check. The
   five views checks passed, the LEFs of 1.3, 1.4 and 1.5 equal release 1.1's byte for byte,
   and the views of 1.3 were compared with 1.1's, those of 1.4 with 1.3's and those of 1.5 with
   1.4's (section 3). The target exited 0 after 185 min, with the release run, CI and DRC runs
   beside it.
2. ``signoff run signoff/buddleia_ecc_1100_cdc.toml --release -j 4`` in the same checkout ended
   with ``SIGNOFF PASS`` as a release: 31 checks passed, nothing open or left out, its faults
   check among them, and its record check held the figures to release 1.5's rows, 22 of 22. It
   ran beside the recorded run, once the five layouts were built, so the rows that c03's whole
   run on the files of fdb00db had written were copied into the checkout's
   ``runs/signoff.csv`` first. Its figures equal that run's, and the final DEF of c03 in the
   checkout equals the working tree's (SHA-256 c26796bdf7cae767).

2 Results
=========

The release run ended as below.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 144 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS buddleia_ecc_1100-cdc: 31 passed; not applicable: antenna, rebuilt, levels

The goals hold the grade's limits and the layout's own targets:
``bench_read_mbps`` and ``bench_write_mbps`` 70,407 (at least 70,400), latencies 6 and 10
cycles, ``die_area_um2`` 35,153 (at most 35,300), ``cell_power_mw`` 21.31 (at most 27.4) and
``placed_cells`` 60,927 (at most 61,012), with ``memory_power_mw`` 44.48 recorded. The worst
setup path at SS runs from ``fab_a_rd_ready`` into the return FIFO's count (+29.2 ps), and the
worst hold at FF from ``sch_b_cmd_op[1]`` into its command register (+3.6 ps). The new
flip-flops that see both reset pins low meet recovery at SS by 690 ps. The other figures are
those of ``c03_reset_pins_met.rst``.

3 Views
=======

The make target wrote release 1.5's views into ``build/handoff_1100_cdc_eco/``, and its views
check ended with ``check_views: 0 failed``, as ``make cdc-views-check`` did on the working
tree's build of c03, whose final DEF equals the release checkout's. The checksums below are
those of the working tree's views. The views are not kept in the repository.
The first 16 hex digits of each file's SHA-256 are given.

=================================  ===========  ================
View                               Bytes        SHA-256, start
=================================  ===========  ================
``buddleia_ecc.gds``               109,823,526  f5013bc9d6447d57
``buddleia_ecc.lef``               436,759      59f3d69653515548
``buddleia_ecc_slow.lib``          6,938,670    eb71c77b2c998b86
``buddleia_ecc_fast.lib``          6,952,412    d96de253b7399db0
``buddleia_ecc.v``                 14,730,497   df3da1c3ccd6e816
``buddleia_ecc_slow.spef``         123,880,632  be82ad6f53d390a3
``buddleia_ecc_fast.spef``         123,880,632  be82ad6f53d390a3
``buddleia_ecc_func.sdc``          1,360,759    23534fcbf5128ac8
``buddleia_ecc_shift.sdc``         1,364,065    5c515f259562eac8
``buddleia_ecc_scan_chains.txt``   940,206      67aed4557576cd81
=================================  ===========  ================

The LEF equals release 1.1's byte for byte (the same checksum as in the records of releases 1.1
to 1.4). ``make cdc-views-compare`` against release 1.4's views passed the LEF and both models'
pins and buses and listed 3,614 figures at SS and 1,906 at FF worse than 1.4's by more than
9.09 ps, in the release checkout and on the working tree alike, among them the new setup arc of ``rst_core_n`` to ``clk_reg``. Section 10.5 of the
integration datasheet counts them by kind. The ``clk_reg`` tree, which now also reaches the clock
gate of the address, direction and data registers, is 27 to 33 ps longer at SS, and the register
port's figures moved most with it.

4 DRC beyond one draw
=====================

The drc check ran with seeds 1 to 8 on layout c03, each in a run of its own (``signoff run
signoff/buddleia_ecc_1100_cdc.toml --only drc --seed N --out build/drc_1100_cdc/seedN``),
beside the draw of c03's whole sign-off run, which the release run repeats. The seeds ran on the
working tree's build, whose final DEF equals the release checkout's. All nine passed; each left
between 34,474 and 37,229 markers in 13 to 15 rules that stock blocks break too, which the check
does not judge. ``scripts/drc_windows.py`` read their clips:

.. code-block:: text

   windows drawn: 265 distinct of the die's 374 of 10 um
   together: 42.6% of the die in squares of 2 um (3787 of 8881)

The 109 windows never drawn include every window over the macro columns in the center of the
die, and scattered windows in each half, as for releases 1.1, 1.3 and 1.4. The eight seeds
ran, so the rest of the die is left unchecked by the deck.

5 Not checked
=============

As in release 1.4: LVS traced metal and vias to the cells' pins without device extraction,
power and drop rest on the memories' typical-only views, and ``make synth-perturb`` fails on
release 1.4's error log cases. It was not run on release 1.5. The testbench runs ``clk_reg`` at
10 ns alone.
