.. ============================================================================
.. release_1_2.rst   release 1.2 run on layout r24
.. ============================================================================

=========================================
Release 1.2: layout r24, commit 2ec7d93
=========================================

1 Run
=====

Release 1.2 is commit 2ec7d93. Its layout is run r24, the error log ECO on
the final database of release 1.1 (run r22), built from the flow files of
commit f2092a3 with the patches in ``eco/``. The commits from f2092a3 to
2ec7d93 add records, documents and the figures that the recorded run wrote
(``runs/signoff.csv``), and leave every file that builds or judges the
layouts unchanged. In a clean checkout of f2092a3 with an empty build
folder, on 8 threads:

1. ``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1's layout with
   a final DEF equal to r22's (SHA-256 42b5c2c31f274f50) and built the ECO,
   whose final DEF equals the working tree's r24 (c2e8689770168d78). The
   sign-off command ended with ``SIGNOFF PASS`` on release 1.1's layout (28
   passed) and with ``SIGNOFF OPEN`` on the ECO (28 passed, equivalence
   open on its pending row), and wrote ``runs/signoff.csv``, committed
   unchanged. The own checks passed on both layouts, the ECO's equivalence
   against the patched RTL included, and so did both views checks. The
   target exited 0 after 95 min.
2. ``signoff run signoff/buddleia_ecc_log_overflow.toml --release -j 8`` on
   the ECO ended with ``SIGNOFF FAIL`` in 33 min (29 passed, failed:
   equiv), since a release admits no open item, and its record check held
   the figures to the recorded run (22 of 22).
3. ``make views-compare LAYOUT=log_overflow`` held the ECO's views to
   release 1.1's, which ``make handoff`` built in a checkout of commit
   59d762d (section 3).

2 Results
=========

The recorded run of the ECO ended as below.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 292 s
   OPEN  equiv        5 of 6 items passed, 897 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF OPEN buddleia_ecc-log_overflow (not signed off): 28 passed; open: equiv;
     not applicable: antenna, rebuilt, levels, faults, record

The goals hold release 1.1's two targets, ``cell_power_mw`` 20.608 (at most
27.4) and ``placed_cells`` 57,028 (at most 58,300), and the ECO's bounds,
``cells_added`` 25 (100), ``cells_removed`` 16 (40) and ``nets_rerouted``
94 (400). The frozen table found no change beyond its except list: no start
cell moved, and pins, pin order, outline, ports, the clock tree and M8, V8
and M9 are those of r22. The figures beside r22's:

=============================  =====================  =====================
Figure                         r22 (1.1)              r24 (1.2)
=============================  =====================  =====================
WNS, SS, TT, FF                +44.9, --, -- ps       +44.8, +168.0, +227.9 ps
Hold, SS, TT, FF               --, --, +4.2 ps        +29.6, +16.4, +4.2 ps
Drop, VDD, VSS                 2.00%, 2.66%           2.00%, 2.66%
Power, workload                63.55 mW               63.55 mW
Cell power                     20.61 mW               20.61 mW
Memory power                   42.94 mW               42.94 mW
Routed wire                    740,849 um             741,700 um
DRC, router and deck           0 / 0                  0 / 0
Synthesized cells              47,241                 47,322
=============================  =====================  =====================

The equivalence check left encoder parity bits 66, 67, 74 and 75 of lanes 1
to 3 in both subchannels undecided against the patched RTL's netlist (run
r23 gives the cause). The project's equivalence proved the ECO netlist
equal to the patched RTL, and the sign-off rtl check, gate simulation of
every bench run on the routed netlist, and the scan shift and reset checks
passed on it.

3 Views
=======

``make handoff LAYOUT=log_overflow`` wrote the views below into
``build/handoff_log_overflow/``, and ``make views-check LAYOUT=log_overflow``
ended with ``check_views: 0 failed``. The views are not kept in the
repository. The first 16 hex digits of each file's SHA-256 are given.

=================================  ===========  ================
View                               Bytes        SHA-256, start
=================================  ===========  ================
``buddleia_ecc.gds``               100,356,962  e139e99afca2028e
``buddleia_ecc.lef``               436,759      59f3d69653515548
``buddleia_ecc_slow.lib``          6,978,721    728818195d04d292
``buddleia_ecc_fast.lib``          7,074,809    e4cfc8a9f4be8335
``buddleia_ecc.v``                 8,263,226    597cbf3a6100c6c1
``buddleia_ecc_slow.spef``         125,179,816  f1d105dae334dac9
``buddleia_ecc_fast.spef``         125,179,816  f1d105dae334dac9
``buddleia_ecc_func.sdc``          1,257,323    7a1a0cf5f09fb7d1
``buddleia_ecc_shift.sdc``         1,260,549    d1c960cd4d64b932
``buddleia_ecc_scan_chains.txt``   937,212      407456fb7de892fd
=================================  ===========  ================

The LEF equals release 1.1's byte for byte, as do the two constraint
files. The GDS and SPEF carry the date of their writing, so they differ
from a second build in their headers.

``make views-compare LAYOUT=log_overflow VIEWS_BASE=build/views_1_1``, with
release 1.1's views that ``make handoff`` wrote in a clean checkout of
59d762d, passed (``compare_views: 0 failed``). Its summary at SS:

.. code-block:: text

   PASS  LEF size and pins: 0 differences
   PASS  slow pins: 2678 pins and 37 buses in the base, 0 differences
   LIST  slow figures worse than the base beyond the limit: 0
   Corner  Figure                 Ports  Worse  Better  Listed  Largest change
   slow    setup                  1412   43     703     0       +1.04 ps scan_in[3] fall
   slow    hold                   1410   721    45      0       -1.14 ps scan_in[3] fall
   slow    clock-to-output        1260   655    6       0       +0.65 ps sch_b_free_valid fall
   slow    minimum period         2      2      0       0       +0.06 ps clk_core rise

No arc moved by more than 1% of its clock's period (9.41 ps for clk_core),
at either corner, and no arc is listed. The insertion delays at the clock
pins moved by 0.01 ps at most, and the minimum period of clk_core by
0.06 ps. These small changes were not traced to their nets.

4 DRC beyond one draw
=====================

The drc check ran with seeds 1 to 8 on the ECO's layout, each in a run of
its own (``signoff run signoff/buddleia_ecc_log_overflow.toml --only drc
--seed N --out build/drc_eco/seedN -j 3``), beside the recorded run's own
draw. All nine passed. ``scripts/compare_wires.py --boxes`` wrote the boxes
of the ECO's new cells and of every rerouted wire segment, and
``scripts/drc_windows.py --targets`` counted the windows of 10 um that hold
them:

.. code-block:: text

   windows drawn: 257 distinct of the die's 374 of 10 um
   target windows: 76, drawn 50, never drawn 26

The nine draws reach the same 257 windows as release 1.1's nine. The 26
ECO windows never drawn lie in the south band from x = 50 to 180 um and y =
20 to 70 um, where the new cells stand, and two at the west edge (x = 0
and 10 um, y = 30 um). Five new cells stand in them (``eco12_5``,
``eco12_8``, ``eco12_16``, ``eco12_20``, ``eco12_21``); the others hold
rerouted wires. The eight seeds ran, so these windows are left unchecked
by the deck.

==========  ===========================================================
x, um       y of the windows never drawn, um
==========  ===========================================================
0, 10       30
50          40
70          30, 40, 50, 60
80, 90      30, 40
100         30, 40
110         30
120, 130    30, 40
130         60
140         20, 40
150         30, 40, 50, 60
170         40
==========  ===========================================================

After the release, ``make drc-clips`` (``scripts/drc_clips.py``) ran the
flow's KLayout deck on all 76 of these windows, each cut with 2 um around
it from the ECO's GDS and from release 1.1's, and compared the markers that
touch each window. The run below is that of the commit that adds the
target (34 minutes, six clips at a time). No marker is new under a rule
that release 1.1's clips of the same windows do not break. The new ones
all fall under the two run-length rules of wires on adjacent tracks, which
the router does not know and which release 1.1's clips break over 1,800
times:

.. code-block:: text

   drc_clips: 22 new markers, 20 gone, in 76 of 76 windows
   drc_clips: markers of the base by rule: M4.S.5 1418, M5.S.5 403, ACTIVE.LUP.1 52,
              GATE.S.1 44, M4.S.3 17, M4.S.4 7
   drc_clips: 18 new under M4.S.5, a rule that the base breaks too
   drc_clips: 4 new under M5.S.5, a rule that the base breaks too
   drc_clips: PASS

Of the 26 windows that no draw reached, three changed: x = 70 um, y = 30
um gained four markers and lost two, x = 150 um, y = 50 um gained two,
and x = 50 um, y = 40 um lost two. This compares the ECO with release 1.1
and does not judge the windows on their own, since release 1.1's draws
never reached them either. ``make test-drc-clips`` (in ``make ci``) shows
the script passing a legal added wire and a narrow wire where the base
has one too, and failing on a wire too narrow for M2, on a bad targets
line and on a deck that can't run.

5 Not checked
=============

As in release 1.1: LVS traced metal and vias to the cells' pins without
device extraction, and power and drop rest on the memories' typical-only
views. Toggle coverage was not measured on the patched RTL at the release
(section 6 gives the later run).

6 Rebuilds and checks after the release
=======================================

The ECO changes the error log of both subchannels. LOG_STATUS gains an
overflow bit, and a line that meets a clearing write is logged where release
1.1 lost it. Runs r23 and r24 record the ECO's layout runs.

The sign-off equivalence leaves 12 encoder parity registers undecided at its
fixed conflict limit, because the patched RTL's synthesis regroups their XOR
trees far from the change, and the ECO keeps release 1.1's trees. Proved
alone, the two cones of each of these registers need 235,732 to 11,824,655
conflicts of ABC's SAT solver, while each of the 116 parity registers that
the check proves needs at most 83,239 (``make equiv-conflicts``, section 5 of
the attempts at r24's equivalence item). The project's own equivalence
proves the whole ECO netlist equal to the patched RTL and stands in for that
item. Release 1.2 is therefore not signed off, and release 1.1 stays the
signed-off release.

Four more attempts at the equivalence item failed alike after the release,
the last on commit cc88abb (attempts 4 to 7 of the same record). ``make
equiv-cones`` measured the route of rebuilding the 12 cones in the ECO: 247
cells added and 135 removed, against the ECO's bounds of 100 and 40. ``make
synth-perturb`` shows why no formulation of the RTL patch avoids the item.
Any change of the error log's logic, down to one bit of LOG_STATUS, makes the
synthesis rebuild the cones of all 128 parity registers of the encoder, while
a rename alone gives release 1.1's netlist byte for byte.

Also after the release, at commit 34e4021, the ECO's scripts gained repair
rounds for the paths that the edit changes (section 12.3 of the
specification). ``make log-eco-repair-test`` tries them on raised margins
(run r25). On the flow's margins they need no round and rebuild r24's final
DEF unchanged.

``make signoff`` in clean checkouts of two later commits rebuilt the final
DEFs of r22 and r24 unchanged (42b5c2c31f274f50 and c2e8689770168d78) and
ended as the release run did, with the verdicts below.

==========  ======  ====================================  ==========================================
Commit      Time    Release 1.1's layout                  ECO
==========  ======  ====================================  ==========================================
34e4021     84 min  ``SIGNOFF PASS``, 29 passed, record   ``SIGNOFF OPEN``, 29 passed, open: equiv,
                    check 21 of 21                        record check 22 of 22
098f6ce     85 min  ``SIGNOFF PASS``, 29 passed, record   ``SIGNOFF OPEN``, 29 passed, open: equiv,
                    check 21 of 21                        record check 22 of 22
==========  ======  ====================================  ==========================================

The own checks and both views checks passed in each. In the checkout of
098f6ce, the sign-off equivalence left the same 12 registers undecided
(906 s), and ``make equiv-cones`` gave the figures above again.

CI, which also runs the ECO's function groups on the patched copy, passed
on the commits below from an empty build folder and an empty home.

==========  ======  ==============================================
Commit      Time    Note
==========  ======  ==============================================
2984e27     10 min
34e4021     11 min
fa11cf3     12 min
056a347     11 min
4ec4a81     11 min
55ad9c2     12 min
a8107fd     10 min  with the cone miter and window DRC cases
==========  ======  ==============================================

``make toggle-coverage-eco`` measured the toggle coverage of the patched RTL
and bench at commit e139417: 50,960 of 51,206 rises and falls (99.5%).
Release 1.1's RTL gives 50,958 of 51,204.

The sign-off command's lock has grown since commit 2ec7d93. It now also
holds the limits of the 1,100 MHz grade and the two ECO patches
(``eco/rtl.patch`` and ``eco/bench.patch``), so a checkout of 2ec7d93, or of
f2092a3 that made the recorded run, passes the lock check only against the
lock as it stood at that commit. ``make signoff`` at the commit of release
1.3 rebuilds the layouts of r22 and r24, and must find their final DEFs
unchanged.
