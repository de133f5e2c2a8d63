.. ============================================================================
.. release_1_1.rst   release 1.1 run on layout r22
.. ============================================================================

=========================================
Release 1.1: layout r22, commit 59d762d
=========================================

1 Run
=====

Release 1.1 is commit 59d762d. Its layout is run r22 (flow files of commit
b4c66c1, RTL of commit 664f303), at the die, pins, clocks and modes of
release 1.0. The commits from b4c66c1 to 59d762d add records, documents, two
report scripts and the figures that the recorded run wrote
(``runs/signoff.csv``), and leave every file that builds or judges the layout
unchanged. In a clean checkout of b4c66c1 with an empty build folder, on
8 threads:

1. ``make signoff SIGNOFF_ARGS=--record`` rebuilt every stage, with a final
   DEF equal to that of run r22 on the working tree (SHA-256 42b5c2c31f274f50),
   in 44 min. The sign-off command ended with ``SIGNOFF PASS`` (28 passed,
   nothing open) and wrote ``runs/signoff.csv``, committed unchanged in
   f6d658a. The own checks (equivalence, scan shift, four-state reset,
   SLVT share, clock report, floorplan) and the views check passed, and the
   target exited 0.
2. ``signoff run signoff/buddleia_ecc.toml --release -j 8`` on that layout,
   with the recorded figures in place, ended with ``SIGNOFF PASS`` as a
   release (``"release": true`` in its report) in 40 min, with nothing open.
3. ``make handoff views-check`` found the views up to date and passed, and
   ``make views-compare`` held them to release 1.0's, built by ``make
   handoff`` from commit e2c12a1 (section 3).

2 Results
=========

The release run's verdict and the checks that took longest follow.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1927 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2094 s
   PASS  clocks       16 of 16 items passed, 2370 s
   PASS  sdc          23 of 23 items passed, 2373 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS buddleia_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the two targets of release 1.1: ``cell_power_mw`` 20.606
(at most 27.4) and ``placed_cells`` 57,019 (at most 58,300).

The figures are those of the recorded run (``runs/r22_queue_region_pins.rst``):
against release 1.0 (r13), cell power 20.61 mW (30.49), placed cells 57,019
(61,287), setup +44.9 ps at SS (+38.1), hold +4.2 ps at FF (+9.4), drop 2.00%
on VDD and 2.66% on VSS (1.99%, 2.65%), 63.5 mW (73.4), die 35,153 um2.

3 Views
=======

``make handoff`` wrote the views below into ``build/handoff/``, and
``make views-check`` ended with ``check_views: 0 failed``. The views are not
kept in the repository. The first 16 hex digits of each file's SHA-256 are
given, so that a copy can be matched to this release.

=================================  ===========  ================
View                               Bytes        SHA-256, start
=================================  ===========  ================
``buddleia_ecc.gds``               100,297,696  d9e3044010b97036
``buddleia_ecc.lef``               436,759      59f3d69653515548
``buddleia_ecc_slow.lib``          6,978,060    26fba8a6e0dcda73
``buddleia_ecc_fast.lib``          7,073,434    4f36bf4bbc878341
``buddleia_ecc.v``                 8,261,154    330ebb5beae63873
``buddleia_ecc_slow.spef``         125,079,539  4b93282a2228dd7c
``buddleia_ecc_fast.spef``         125,079,539  4b93282a2228dd7c
``buddleia_ecc_func.sdc``          1,257,323    7a1a0cf5f09fb7d1
``buddleia_ecc_shift.sdc``         1,260,549    d1c960cd4d64b932
``buddleia_ecc_scan_chains.txt``   937,108      6b91b433f404e49f
=================================  ===========  ================

The LEF is the same file as release 1.0's, byte for byte. ``make
views-compare`` found no difference in the macro's size or in any pin, and
both timing models have 1.0's 2,678 pins and 37 buses. The insertion delay
of the models at the ``clk_core`` pin (``max_clock_tree_path``, the latest
sink without derates) is given below beside 1.0's (ps).

======================  ==========  ==========
Corner, edge            1.0         1.1
======================  ==========  ==========
SS, rise                371.5       269.7
SS, fall                385.3       279.1
FF, rise                205.2       175.7
FF, fall                212.0       183.8
======================  ==========  ==========

The tree of SLVT buffers clocks the registers about 100 ps sooner at SS and
35 ps sooner at FF, seen from the pin. The ports whose setup, hold or
clock-to-output figure is worse than 1.0's by more than 1% of the period
(9.41 ps, for ``clk_reg`` ports too) are listed below by bus, as
``scripts/list_ports.py`` gives them from the figure table of ``make
views-compare``. Figures are read at 0 ps slew and the constraints' 5 fF
load. Most of the setup entries are the shift of the tree; the integration
datasheet, section 10, gives the causes of the largest.

::

   slow setup: 1302 ports worse by more than 9.41 ps
     dfi_a_rddata[0:9,11:125,127:129,131:167,169:207,209:210,212:214,216:247,249:252,254:284,286:318]  (at most +122.0 ps)
     dfi_a_rddata_valid  (at most +199.3 ps)
     dfi_b_rddata[0:27,29:31,33,35,37:71,73:74,76:89,91:112,114:150,152:155,159:235,237:315,317:319]  (at most +129.7 ps)
     dfi_b_rddata_valid  (at most +190.0 ps)
     fab_a_rd_ready  (at most +78.0 ps)
     fab_a_wr_be[0:26,28:31]  (at most +117.1 ps)
     fab_a_wr_data[0:2,4:10,13:27,29:48,50:55,57:58,60:62,64:65,68:74,76:79,81,84,87:90,92,94:97,99:104,106:111,114:121,129,132,137,144,146:147,150,153:155,157:161,163:179,181,183:184,187:188,190:197,199:202,204:208,210:214,216:221,223:230,232:239,241:243,245:247,249:250,252]  (at most +56.6 ps)
     fab_a_wr_half  (at most +116.5 ps)
     fab_a_wr_slot[0:5]  (at most +69.6 ps)
     fab_a_wr_valid  (at most +94.0 ps)
     fab_b_rd_ready  (at most +111.6 ps)
     fab_b_wr_be[0:31]  (at most +120.8 ps)
     fab_b_wr_data[0:255]  (at most +90.9 ps)
     fab_b_wr_half  (at most +101.9 ps)
     fab_b_wr_slot[0:5]  (at most +73.8 ps)
     fab_b_wr_valid  (at most +117.4 ps)
     reg_addr[2:11]  (at most +82.3 ps)
     reg_req  (at most +48.0 ps)
     reg_wdata[0:31]  (at most +98.6 ps)
     reg_write  (at most +76.7 ps)
     rst_core_n  (at most +148.8 ps)
     rst_reg_n  (at most +189.3 ps)
     scan_in[0,2:31]  (at most +92.5 ps)
     sch_a_cmd_bank[0]  (at most +28.4 ps)
     sch_a_cmd_bg[0:1]  (at most +18.1 ps)
     sch_a_cmd_col[0:1,3:6]  (at most +18.9 ps)
     sch_a_cmd_op[0:1]  (at most +43.7 ps)
     sch_a_cmd_row[5,8,10:12,14,16:17]  (at most +21.3 ps)
     sch_a_cmd_slot[0,2:5]  (at most +32.5 ps)
     sch_a_cmd_tag[0:7]  (at most +38.3 ps)
     sch_a_cmd_valid  (at most +192.8 ps)
     sch_b_cmd_bank[0:1]  (at most +117.3 ps)
     sch_b_cmd_bg[0:2]  (at most +93.7 ps)
     sch_b_cmd_col[0:2,4:6]  (at most +109.9 ps)
     sch_b_cmd_op[0:1]  (at most +76.4 ps)
     sch_b_cmd_rank[0:1]  (at most +95.8 ps)
     sch_b_cmd_row[0:17]  (at most +125.0 ps)
     sch_b_cmd_slot[0:5]  (at most +91.5 ps)
     sch_b_cmd_tag[0:7]  (at most +114.6 ps)
     sch_b_cmd_valid  (at most +134.5 ps)
   slow hold: 5 ports worse by more than 9.41 ps
     sch_a_cmd_row[6:7,9,15]  (at most +29.0 ps)
     sch_b_cmd_col[3]  (at most +10.9 ps)
   slow clock-to-output: 44 ports worse by more than 9.41 ps
     dfi_a_wrdata[240]  (at most +15.1 ps)
     fab_a_rd_data[54,91,94,185]  (at most +59.1 ps)
     fab_b_rd_data[20,23,29,81,172]  (at most +24.5 ps)
     reg_ack  (at most +89.6 ps)
     reg_irq  (at most +64.1 ps)
     reg_rdata[0:21,23:31]  (at most +313.5 ps)
     sch_a_free_valid  (at most +29.1 ps)
   fast setup: 771 ports worse by more than 9.41 ps
     dfi_a_rddata[3:4,6,14,16:39,41:43,52:55,57:80,83,87,93:107,109:117,120,122,132:133,136:150,152:158,161,163:164,172,176:186,188:200,202,205,207,216:233,235:239,245,249,256:276,284,296:305,307:315,318]  (at most +39.6 ps)
     dfi_a_rddata_valid  (at most +98.1 ps)
     dfi_b_rddata[0,2:5,7,10,13:20,22:24,29,40:43,46:49,51:58,60:62,68,80:87,89,92:95,97:99,101:103,112,120:134,136:144,150,160:173,175:183,187,189,198,200:217,219:223,225,238,240,242:243,245:263,265:266,269:270,278,280:294,296:303,307:308]  (at most +46.5 ps)
     dfi_b_rddata_valid  (at most +73.5 ps)
     fab_a_rd_ready  (at most +32.4 ps)
     fab_a_wr_be[0:5,8,10:14,18:19]  (at most +34.5 ps)
     fab_a_wr_data[2,13,21,30:31,54]  (at most +15.7 ps)
     fab_a_wr_half  (at most +48.2 ps)
     fab_a_wr_slot[3:4]  (at most +19.8 ps)
     fab_a_wr_valid  (at most +34.0 ps)
     fab_b_rd_ready  (at most +44.6 ps)
     fab_b_wr_be[0:3,5,7:10,12:17,19:24,26:31]  (at most +34.0 ps)
     fab_b_wr_data[5:10,12:33,35:67,69:74,76,78:90,93:97,100:125,128,130:131,134:138,145:154,156:157,160:164,166,170:174,176:201,204,206,209:216,218:221,223:226,229:242,245:252,254:255]  (at most +30.6 ps)
     fab_b_wr_half  (at most +41.1 ps)
     fab_b_wr_slot[1:5]  (at most +22.2 ps)
     fab_b_wr_valid  (at most +44.7 ps)
     reg_addr[2:11]  (at most +38.1 ps)
     reg_req  (at most +22.4 ps)
     reg_wdata[0:31]  (at most +44.8 ps)
     reg_write  (at most +33.8 ps)
     rst_core_n  (at most +65.0 ps)
     rst_reg_n  (at most +84.4 ps)
     scan_in[2:3,10,12:18,21,24,26,28:29,31]  (at most +27.0 ps)
     sch_a_cmd_op[1]  (at most +12.4 ps)
     sch_a_cmd_tag[0,2]  (at most +11.2 ps)
     sch_a_cmd_valid  (at most +94.9 ps)
     sch_b_cmd_bank[0:1]  (at most +30.9 ps)
     sch_b_cmd_bg[0:1]  (at most +22.9 ps)
     sch_b_cmd_col[0:2,4]  (at most +24.2 ps)
     sch_b_cmd_op[0:1]  (at most +17.7 ps)
     sch_b_cmd_rank[0:1]  (at most +33.0 ps)
     sch_b_cmd_row[0:3,5:6,8,10,13:14]  (at most +30.8 ps)
     sch_b_cmd_slot[1:5]  (at most +40.8 ps)
     sch_b_cmd_tag[0:7]  (at most +49.2 ps)
     sch_b_cmd_valid  (at most +56.2 ps)
   fast hold: 2 ports worse by more than 9.41 ps
     sch_a_cmd_row[6:7]  (at most +16.5 ps)
   fast clock-to-output: 41 ports worse by more than 9.41 ps
     fab_a_rd_data[91,94,185]  (at most +19.5 ps)
     fab_b_rd_data[8,20,29,81]  (at most +13.5 ps)
     reg_ack  (at most +39.3 ps)
     reg_irq  (at most +40.9 ps)
     reg_rdata[0:3,5:21,23:31]  (at most +134.2 ps)
     sch_a_free_valid  (at most +36.3 ps)
     sch_b_free_valid  (at most +11.5 ps)

4 DRC beyond one draw
=====================

Each sign-off run checks the kit's DRC deck on 75 of the die's 374 windows
of 10 um, which it draws. On the layout of release 1.1 the drc check ran
with seeds 1 to 8, each in a run of its own (``signoff run
signoff/buddleia_ecc.toml --only drc --seed N --out build/drc/seedN -j 4``),
beside the recorded run's own draw. All nine passed; each left between
34,370 and 37,409 markers in the 12 to 15 rules that stock blocks break too,
which the check does not judge. ``scripts/drc_windows.py`` reads the window
clips that the nine runs wrote:

.. code-block:: text

   windows drawn: 257 distinct of the die's 374 of 10 um
   together: 43.1% of the die in squares of 2 um (3826 of 8881)

The 117 windows never drawn include the center of the die, where the macro
columns stand and no window was drawn by any seed, and scattered windows in
each half. The second figure counts the die in squares of 2 um inside each
clip less 1 um of overhang, and so underrates what the windows cover. The
windows drawn did not cover the die, and the eight seeds ran, so the rest of
the die is left unchecked by the deck.

5 Not checked
=============

As in r13: LVS traced metal and vias to the cells' pins without device
extraction, and power and drop rest on the memories' typical-only views.
The release run and the recorded run draw the same 75 DRC windows; the
seeds of section 4 add others.

6 Changes and later rebuilds
============================

Release 1.1 gates the read pipeline, which loaded every cycle in release
1.0, and holds the expected queues to the outer edges, so that the return
FIFOs settle by the fabric pins. Hold is padded only behind the clock tree
and after routing, and the placer no longer buffers nets on its own. Against
release 1.0 (run r13), the standard-cell power falls from 30.49 to 20.61 mW
and the placed cells from 61,287 to 57,019. The specification derives the
changes, runs r14 to r22 led to them, and the power breakdown of r13 gives
the figures that they act on.

The die is 213.786 x 164.430 um (35,153 um2, 1.3 times as wide as tall), and
the core 209.466 x 160.110 um. The outline was frozen with the RTL of release
1.0 and is kept. The netlist of release 1.1 fills it to 48.16% on the
floorplan.

The sign-off runs of release 1.2 rebuilt r22 in clean checkouts of later
commits, as the first stage of ``make signoff``. Each rebuilt final DEF
equals that of r22 (42b5c2c31f274f50), and the verdicts on release 1.1's
layout are given below. The times are those of the whole target, the ECO's
layout included.

==========  =================================  ======  ====================================
Commit      Run                                Time    Verdict on r22
==========  =================================  ======  ====================================
f2092a3     ``make signoff                     95 min  ``SIGNOFF PASS``, 28 passed
            SIGNOFF_ARGS=--record``
34e4021     ``make signoff``                   84 min  ``SIGNOFF PASS``, 29 passed, record
                                                       check 21 of 21
098f6ce     ``make signoff``                   85 min  ``SIGNOFF PASS``, 29 passed, record
                                                       check 21 of 21
==========  =================================  ======  ====================================

In each of these runs the own checks and both views checks passed. The
record of release 1.2 gives the ECO's side.

The sign-off command's lock has grown since commit 59d762d. It now also
holds the limits of the 1,100 MHz grade and the two ECO patches
(``eco/rtl.patch`` and ``eco/bench.patch``), so a checkout of 59d762d, or of
b4c66c1 that built r22, passes the lock check only against the lock as it
stood at that commit. ``make signoff`` at the commit of release 1.3 rebuilds
the layouts of r22 and r24, and must find their final DEFs unchanged.
