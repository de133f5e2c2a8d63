.. ============================================================================
.. release_1_0.rst   release 1.0 run on layout r13
.. ============================================================================

==================================
Release 1.0: layout r13, e2c12a1
==================================

1 Run
=====

Release 1.0 is commit e2c12a1. Its layout is run r13 (flow files of commit
00e43d1, RTL of commit 44dffc8). Later commits up to e2c12a1
added the hand-off scripts (``flow/abstract.tcl``, ``flow/extract.tcl``,
``flow/handoff_sdc.tcl``), reports, checks, documents and testbench runs,
and left every file that builds the layout unchanged. From a clean checkout
of e2c12a1 with an empty build folder, on 8 threads:

1. ``make signoff`` rebuilt every stage in 38 min, with a final DEF equal
   line for line to that of the recorded r13 run. The sign-off command ended
   with ``SIGNOFF PASS``, its record check comparing with
   ``runs/signoff.csv``, and the own checks and the views check passed. The
   target exited 0.
2. ``signoff run signoff/buddleia_ecc.toml --release -j 8`` on that layout
   ended with ``SIGNOFF PASS`` as a release (``"release": true`` in its
   report), in 39 min, with nothing open.
3. ``make handoff views-check`` found the views up to date and passed again.

2 Results
=========

The release run's verdict and the checks that took longest follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  mutants      2 of 2 items passed, 1555 s
   PASS  clocks       16 of 16 items passed, 2335 s
   PASS  sdc          23 of 23 items passed, 2337 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS buddleia_ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recorded r13 run: setup +38.1 ps at SS, hold
+9.4 ps at FF, drop 1.99% on VDD and 2.65% on VSS, 73.4 mW, die 35,153 um2.

3 Views
=======

``make handoff`` wrote the views below into ``build/handoff/``, and
``make views-check`` ended with ``check_views: 0 failed``. The views are not
kept in the repository. The first 16 hex digits of each file's SHA-256 are
given, so that a copy can be matched to this release.

=================================  ===========  ================
View                               Bytes        SHA-256, start
=================================  ===========  ================
``buddleia_ecc.gds``               97,808,670   4bf169d453992e79
``buddleia_ecc.lef``               436,759      59f3d69653515548
``buddleia_ecc_slow.lib``          6,975,493    ce1c52b4cb7d5eb7
``buddleia_ecc_fast.lib``          6,916,037    8825fcd9226aa9d8
``buddleia_ecc.v``                 8,491,154    f9d111f7f8e92832
``buddleia_ecc_slow.spef``         118,822,387  a40f23ddc93a7460
``buddleia_ecc_fast.spef``         118,822,387  a40f23ddc93a7460
``buddleia_ecc_func.sdc``          1,247,291    56eb787058724afc
``buddleia_ecc_shift.sdc``         1,250,509    a381e721b36fdc59
``buddleia_ecc_scan_chains.txt``   937,228      88dddd2148428618
=================================  ===========  ================

4 Not checked
=============

As in r13: the DRC deck ran on 75 of the die's 374 windows, LVS traced
metal and vias to the cells' pins without device extraction, and power and
drop rest on the memories' typical-only views.
