.. ============================================================================
.. r25_log_eco_repair_test.rst   the ECO's repair rounds on raised margins
.. ============================================================================

==============================================
r25: the error log ECO's repair rounds, tested
==============================================

1 Run
=====

The ECO's scripts of release 1.2 timed the changed paths after routing and
stopped the build where one missed the flow's margins. From the commit
that adds this record they repair such paths in rounds (section 12.3 of
the specification): on placement estimates after the global route of the
changed nets, and on extracted wires after detailed routing. On the flow's
margins (5 ps of setup, 6 ps of hold) the changed paths need no round, and
``make log-eco`` rebuilds r24's final DEF unchanged (SHA-256
c2e8689770168d78).

``make log-eco-repair-test`` tries the rounds on margins raised above what
the changed paths have, in three flow variants of their own, from the same
start database (r22) and edit list as r24. None of them is a release
layout. The whole target took 1.5 to 2 minutes on 8 threads.

=====================  =====================  =====================  ==============================
Variant                Edit step margins      Route step margins     Outcome
=====================  =====================  =====================  ==============================
log_overflow_repair    35 ps setup, 30 hold   35 ps setup, 30 hold   one round at the edit step
log_overflow_route     5 ps setup, 6 hold     35 ps setup, 30 hold   one round at the route step
log_overflow_stop      60 ps setup, 6 hold    --                     stopped after three rounds
=====================  =====================  =====================  ==============================

2 Repair at the edit step
=========================

On estimates, the changed paths had 22.11 ps of setup at SS and 23.50 ps
of hold at FF. The round found 3 setup and 7 hold endpoints below the
raised margins, and:

- resized 7 cells on the setup paths: the ECO's own ``eco12_12`` (OA21x2
  from RVT to LVT), and six start cells, each where the larger cell fits
  the free sites beside it (``u_core_reset_sync.u_bypass.u_select_n``
  INVx1 to INVx2, ``rebuffer34931`` INVx6 to INVx11, ``rebuffer34932``
  INVx5 to INVx8, ``rebuffer34937`` INVx4 to INVx8, ``load_slew32575``
  BUFx3 to BUFx4f, ``rebuffer35054`` BUFx2 to BUFx3, all SLVT);
- put one HB1xp67 hold cell in front of each of 7 scan inputs of
  subchannel B's log and line class registers, each raising the hold slack
  by 13 to 16 ps.

After the round the estimates read 37.05 ps of setup and 32.98 ps of hold,
and on extracted wires after routing 41.06 ps and 33.12 ps, so the route
step needed no round. The hold cells were legalized with every start cell
and the edit's own cells locked, so that only they moved; a first version
of the round, which left the edit's cells free, moved subchannel B's new
register by 0.2 um and did not count its clock net as changed. The layout has 32 new cells (the edit's 25 and 7 hold
cells) and 96 nets with new wires.

``make log-eco-repair-signoff`` ran the sign-off command's layout checks
on this variant's final DEF (SHA-256 6727b25a71eff7a9), with the ECO's
configuration and ``-D layout=log_overflow_repair``, in 17 minutes on 8
threads:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 34 s
   PASS  frozen       10 of 10 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 331 s
   PASS  slack        42 of 42 items passed, 334 s
   PASS  routing      6 of 6 items passed, 617 s
   PASS  drc          3 of 3 items passed, 876 s

The frozen check counted 32 cells added, 16 removed, 6 resized, none moved
and 110 nets rerouted (r24: 25, 16, 0, 0 and 94), within the ECO's bounds,
and took the six resized start cells as allowed. The block's worst slacks
are those of r24, on paths that the ECO does not touch: setup +44.8,
+167.7 and +228.0 ps at SS, TT and FF, and hold +29.7, +16.4 and +4.2 ps.
The deck ran on its own draw of 75 windows, and no other seed was run.

3 Repair at the route step
==========================

With the edit on the flow's margins, the routed changed paths had 30.76 ps
of setup at SS and 23.37 ps of hold at FF, as in r24. The route step's
round resized 3 start cells on the setup path (``u_core_reset_sync.u_bypass.
u_select_n`` INVx1 to INVx2, ``rebuffer34932`` INVx5 to INVx8,
``rebuffer34937`` INVx4 to INVx5), put 6 hold cells in front of scan inputs,
destroyed the wires of the 17 nets that the round changed, routed them
again, and read 35.55 ps of setup and 32.81 ps of hold.

4 Stop
======

At 60 ps of setup the first round raised the changed paths from 22.11 to
46.37 ps on estimates, and the second and third found no larger or faster
cell that helps the last endpoint (``u_sub_a.u_error_log.events[0]``). The
edit step then stopped with ``eco: changed paths miss the margins after
three repair rounds on placement estimates``, and the target checks for
that message.

5 What it shows
===============

The rounds act only on endpoints of changed paths, reach margins 12 and 7
ps above what the routed changed paths have, and stop with an error where
they can't. On the release's changed paths the estimates of step 5 read
8.7 ps of setup below the extracted wires, and hold within 0.2 ps of them.
The setup endpoints were the clock-gate enables of subchannel A's log and
of subchannel B's device 7 counter, and one return-FIFO register of B, all
behind nets that the edit changed; no register or clock cell was resized.

6 Speed
=======

A trial of the edit step alone at 100 ps of setup margin, run by hand as
the stop case of the target with ``SETUP_SLACK_MARGIN=100``, made 564
resizes in three rounds and stopped with the same error after 4.5 minutes.
Its first run, with a free-site test that read every cell of the block for
each candidate size, still ran after 9 minutes in its second round (1,462
endpoints) and was stopped; the test now reads the cells of the row alone.
No layout of these trials was kept.
