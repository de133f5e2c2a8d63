.. ============================================================================
.. design_review.rst   faults found in the plan and their fixes
.. ============================================================================

==========================
Buddleia-ECC design review
==========================

1 Block
=======

The plan was reviewed against the requirements before design work, and again where later work
changed it. The table below gives each fault found and the run that covers it. The testbench
runs are named as in the specification, section 11, and pass in both builds.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A WRITE read both data macros in one cycle and every fabric write waited, so a line took
       three cycles and the channel wrote at most 45.3 GB/s against 68 GB/s.
     - high
     - Each half is read from its own macro four cycles before its DFI write cycle, and a
       one-half holding register takes a fabric write whose macro is busy.
     - workload run, ``write_mbps`` 68,012
   * - R2
     - DFI read data cannot stall. A four-entry return FIFO filled under single-cycle fabric
       stalls and dropped data, and a six-cycle stall dropped data at once.
     - high
     - Eight half-lines, descriptors held off while two or more are queued, a stated stall rule
       and a reported overrun. A FIFO for the full round trip would exceed a third of the cells.
     - stalls run, mixed run
   * - R3
     - Merged write data came in cycle 8 (9 with three lanes), but the scheduler times the
       write by 10 cycles, so it collided with a WRITE placed at cycle 8.
     - high
     - MERGE latency exactly 10 in every build, padded before the merge. Exact WRITE latency, and
       slot collisions reported.
     - merges run, ``merge_latency_cycles`` 10 on every MERGE
   * - R4
     - Three lanes return at most 45.3 GB/s against 68 GB/s. Counting check bits let a
       design at 80% of the line rate pass, and a peak-rate figure failed on one lost line.
     - medium
     - Four lanes are the default build, which sign-off binds, and the 3-lane build runs the
       functional runs at DDR5-5600 spacing. Figures count payload bytes over at least 10,000
       cycles.
     - every run in the 3-lane build (``read_mbps`` 45,341), workload run figures
   * - R5
     - The macro column (121.6 um) left 4.4 um of a 151 um core for halos and the west ports.
     - high
     - Both macro columns stand back to back at the center line on the south band, pins facing
       their own half. Wires cross them on M5 to M7.
     - floorplan check of macros and pin sides in runs r01 to r03
   * - R6
     - 196 x 151 um is 29,596 um2, not 31,700 um2 (51.4% utilization).
     - low
     - The outline is set from the synthesized netlist: a die of 213.786 x 164.430 um
       (35,153 um2, ratio 1.3) around a core of 209.466 x 160.110 um at 48.15%.
     - floorplan check of the die ratio and of 48.19% utilization in run r13
   * - R7
     - With one device failed, a read misdirected by one address bit miscorrected two codewords
       to other devices in about 1 read in 800 and returned them without poison.
     - medium
     - A line whose corrected codewords name more than one device is uncorrectable. Erasure
       decoding was not adopted, because it needs two GF multipliers in every lane.
     - model tests of a failed device with misdirected reads, errors run
   * - R8
     - With ``rst_reg_n`` low a threshold write reached the core, and a core reset in mid-read
       dropped the acknowledge while ``reg_req`` was high.
     - medium
     - Port inputs registered under ``rst_reg_n``, a request passed to the core only after two
       samples of ``reg_req`` high, and a pending request served once after a core reset.
     - resets run, registers run
   * - R9
     - One poison constant gave all eight codewords the same syndromes, so after one device
       failed a poisoned line could be returned as corrected.
     - high
     - Per-codeword poison constants p_k = k+1.
     - model test over every device and error value, errors run
   * - R10
     - After a core reset, read data still in flight was matched to new reads.
     - high
     - A blackout of ``sch_<s>_cmd_ready`` and DFI read data after a core reset, and a PHY
       round-trip rule of 64 cycles.
     - resets run
   * - R11
     - Reset assertion reached synchronous-reset flip-flops unaligned to the clock, so outputs
       such as ``fab_<s>_rd_valid`` and ``fab_<s>_rd_poison`` could disagree for a cycle.
     - medium
     - Two ordinary flip-flops after each reset synchronizer. The scan bypass after them is a
       multiplexer of kit cells behind ``ecc_reset_mux``, which synthesis keeps, so that
       ``scan_mode`` at 0 cuts the pin from the reset tree.
     - resets run, four-state reset check of the routed netlist in runs r09 to r13, crossings
       check of run r13 (both reset pins verified as resets)
   * - R12
     - A core reset after the acknowledge could make the core repeat an acknowledged register
       access.
     - medium
     - ``clk_reg`` withdraws its request when it captures the acknowledge and holds ``reg_ack``
       until ``reg_req`` falls. The core starts no access for 63 cycles after its reset.
     - resets run, registers run

2 The 1,100 MHz grade
=====================

The plan of the 1,100 MHz grade (release 1.3, 909 ps on release 1.1's die and pins) was
reviewed before its layout runs. The table below gives each fault found, the test or run that
covers it, and what that test or run found.

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - ID
     - Failing case
     - Covered by
   * - D1
     - Run r22 itself entered detailed routing with 32 gcell edges over their adjusted capacity,
       so a rule of no overflow at global routing would block the grade.
     - the grade's global-route records (runs g02 and g04, specification section 13.4), which
       give each count beside r22's: 32 after r22's first global route and 27 at its end,
       against 12 and 2 for g04, the layout of release 1.3
   * - D2
     - The lock has grown by the grade's limits and the two ECO patches, and fails a checkout of
       release 1.1's or 1.2's commit.
     - ``make signoff`` at the commit of release 1.3, which rebuilds r22 and r24 with their final
       DEFs unchanged. In a clean checkout of commit 7202c81 both DEFs matched
       ``runs/layouts.sha256``, and the lock check passed on all three configurations
   * - D3
     - A sign-off run at 941 ps does not show the insertion delay to which the parent balanced
       the block.
     - the integration datasheet's account of what the parent must re-time (section 10.3),
       and both runs at 941 ps on layout g04 (record g04_at_941 of the runs folder): the
       configuration ``buddleia_ecc-1100`` with the base limits gave ``SIGNOFF PASS`` with cell
       power 20.70 mW recorded, and the views written at 941 ps, compared with 1.1's, list the
       ``clk_core`` insertion delays at SS and FF (2 to 5 ps below 1.1's) and the 3,892 and 2,103
       figures that moved by more than 9.41 ps
   * - D4
     - Run r22 lacks the error log logic that the patch changes, whose paths sit near -1 ps at
       909 ps.
     - the timing budget re-timed on r24 for the error log's class of paths (``make budget``,
       specification section 13.2): +44.8 ps at 941 ps and +12.8 ps at 909 ps with the
       hand-off parasitics, where the ECO's route step had read its changed paths at +30.8 ps
       (about -1.2 ps at 909 ps). The grade's layout meets them with +29.4 ps or more
   * - D5
     - The plan gave no end state for a target that the grade misses.
     - the fallback run and its records: a target missed after three different attempts stays
       in ``signoff/pending`` with its best figure, ``make signoff`` ends with ``SIGNOFF OPEN``
       on ``buddleia_ecc_1100`` with that row alone, and the ``--release`` run and its
       ``SIGNOFF FAIL`` are recorded
       (not needed: every target of the grade was met on run g04, its fourth run, and the
       grade ended with ``SIGNOFF PASS``)

3 The ECO-ready layout
======================

The plan of release 1.4 (a layout of the grade with unit-kept synthesis and spare cells) was
reviewed before the work began, and five faults were found. The rows give each failing case and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - ID
     - Failing case
     - Covered by
   * - S1
     - A spare flip-flop off the chains fails both scan checks on the base, and a plain flip-flop
       taken into use breaks full scan.
     - the spare flip-flops are ``SDFHx1`` scan flip-flops stitched into the chains by place
       (``flow/spare_cells.tcl`` before the stitch). On the final layout of run s10 the spare
       check traced all 32 chains, 16,501 scan flip-flops on them, the 122 spares among them,
       and the project's scan shift check passed through every chain (every flip-flop holds its bit after 594 edges)
   * - S2
     - The perturbation cases applied only to 1.1's text, and the target passed with 128 parity
       cones changed.
     - the cases rebased on the patched RTL (``tests/cases/synth_perturb``), and the unit-by-unit
       comparison of ``make synth-perturb``. ``make synth-perturb-flat`` sees it fail on the flat
       synthesis (23 units beside the error log changed). On the unit-kept synthesis it fails
       too: every logic case leaves the other kept units' netlists as they were, the encode
       lanes among them, but rebuilds the subchannel's own logic, which holds the error log, and
       one or two cells of the top level (section 14.6 of the specification). This stays open
   * - S3
     - A distance measured to a row is met by one column of groups, leaving the far edge 200 um
       from a spare.
     - the spare check's distance from every free site to the nearest spare of each kind, on the
       final DEF (at most 24.06 um against 25 um). ``make spare-check-mutants`` sees it fail
       with group 05 deleted (31.8 um, and its count)
   * - S4
     - The floorplan check allows about 265 um2 more synthesized cells, fewer than the cell
       goal's margin of 2,054.
     - the cost by unit (``make unit-cost``, specification section 14.2): the kept units add
       24.5 um2 and 1,683 cells to the flat synthesis, and the floorplan check passed
       (starting utilization 48.29%, within 1% of 48%). The cells, not the area, bound the plan: with all thirteen units kept the
       layout went over its cell goal, so five units were folded into the subchannel's own
       logic (run s05), and the layout of release 1.4 ends at 60,689 placed cells against the
       goal of 61,012
   * - S5
     - Kept boundaries still pass constants, and a module is rebuilt when its neighbours' port
       times move.
     - every kept unit built once with the ports of its text (``tools/synth_units.tcl``),
       against the base's port times in ``tools/synth_borders.txt``; constants at kept ports
       take tie cells in the parent. ``make synth-perturb`` shows that siblings keep their cells,
       and that the parent of a changed unit does not (S2)

4 The register port crossing of release 1.5
===========================================

The change of release 1.5 to the register port crossing was reviewed twice. Row C1 is the fault
that it mends. Rows C2 to C4 are faults of its first plan, found while it was planned. Its first
form (layout c01) was then reviewed against the interface specification with concrete pin
sequences in simulation, which found rows C5 to C8, and the final form (layout c03) answers them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - ID
     - Failing case
     - Covered by
   * - C1
     - A write raised during a core reset and held waits through the core's 63 cycles after
       it. A register reset in those cycles cleared the request and the address and data, so
       the write was lost, and one that came as they ended let the core sample the address and
       data while the reset cleared them.
     - the address, direction and data registers behind a clock gate open only while no request
       is with the core, and a register reset that leaves the request with the core
       (specification, section 6.6). The testbench run ``reset_wait`` fails on release 1.4's
       crossing in 12 of its 19 served cases and passes on release 1.5's in both builds, and
       the sign-off fault entry requires it to fail on release 1.4's crossing
   * - C2
     - A request kept through a register reset keeps the request flip-flop's power-up state
       too, and the core would serve an access of random address and data after its reset.
     - a register reset that meets a core reset withdraws the request, and both pins are low
       together at power-up (integration datasheet, section 6). Every testbench run passes on
       the synthesized and the final netlist from three random starts and from all ones, and
       the project's four-state reset check passes on the final layout
   * - C3
     - The core acknowledges a request kept through a register reset after the host has
       dropped it, and ``reg_ack`` would rise with no request.
     - the flag ``ack_unwanted``, which keeps ``reg_ack`` and ``reg_rdata`` from answering such
       a request. The testbench's register monitor fails a run in which ``reg_ack`` rises with
       no request, and ``reset_wait`` gives it that chance in every case
   * - C4
     - A host that drops ``reg_req`` with the reset may change ``reg_addr``, ``reg_write`` and
       ``reg_wdata`` while the kept request waits for the core.
     - the same clock gate as C1. ``reset_wait`` drives new values on those inputs as the
       register reset falls
   * - C5
     - high. At power-up both pins are low, ``rst_core_n`` rises after four core cycles and
       before the first ``clk_reg`` edge, and ``core_req`` comes up 1. The first form sampled
       ``rst_core_n`` at ``clk_reg`` edges, saw no meeting, and the core served the power-up
       request (5 of 24 random starts).
     - the OR of the two pins asserts two ``clk_reg`` flip-flops asynchronously, so both pins
       low at once, however briefly, withdraws the request. Two cases of ``reset_wait`` put a
       core reset of five or six core cycles between two ``clk_reg`` edges inside a register
       reset, and both fail on the first form. The review's power-up cases pass on the final
       form in four-state simulation and from 22 of 24 random starts in two-state simulation,
       where the two others see no falling edge of a pin that starts low, while the clear of
       the flip-flops acts on the level
   * - C6
     - medium. The host raises a write, ``reg_req`` is sampled high twice, and the host drops it
       with a register reset and drives another address and data before the next edge, at
       which the request to the core rises. The address and data registers loaded at every
       edge, so the core wrote the new inputs. Release 1.4 does the same.
     - the address, direction and data load only while ``reg_req`` is high. The last part of
       ``reset_wait`` drops the request 0.5 to 39.25 ns after it rises, with the core settled
       and in its wait, and fails in 17 of its 64 cases on release 1.4 and on the first form
   * - C7
     - low. With ``clk_reg`` slower than about 30 ns, a register reset that met a core reset
       was seen too late to withdraw the request, which the core then served.
     - the meeting withdraws the request at the next ``clk_reg`` edge. The review's cases at
       34 and 40 ns pass on the final form. The testbench runs ``clk_reg`` at 10 ns only
   * - C8
     - low, documents. The interface said that an access is served only while both domains
       are out of reset, and that ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are 0 while the
       synchronized reset is asserted, one cycle early.
     - the interface's sections 7.3 and 8.1 and the specification's section 6.4, corrected
