.. ============================================================================
.. c03_reset_pins_met.rst   release 1.5: both reset pins seen low at once
.. ============================================================================

===================================================
c03: the layout of release 1.5's crossing
===================================================

1 Run
=====

c02 with the meeting of the resets taken from the pins. The OR of
``rst_reg_n`` and ``rst_core_n`` asserts two ``clk_reg`` flip-flops
asynchronously, and their release is synchronized, so both pins low at
once, however briefly, withdraws the request at the next ``clk_reg`` edge
(design review, section 4, rows C5 and C7). The testbench run ``reset_wait``
gained two cases with a core reset of five or six core cycles between two
``clk_reg`` edges inside the register reset, which fail on c02's form.
Built by ``make cdc-eco`` and judged by a whole run of the sign-off command
(``signoff run signoff/buddleia_ecc_1100_cdc.toml --record``), whose rows of
``buddleia_ecc_1100-cdc`` replace c01's in ``signoff.csv``. The spare places
took the first start.

The unit-kept synthesis again left every kept unit but the crossing as
s10's netlist has it:

.. code-block:: text

   buddleia_ecc          59      59  2 changed (a flip-flop's flavour, the two reset pins of u_reg_cdc)
   ecc_reg_cdc          523     543  154 added, 134 removed, 142 changed, ports differ
   every other kept unit           same

2 Results
=========

Placement and routing come from the flow's logs, the clock from ``make
cdc-clock-report``, the spare figures from ``make cdc-spare-check`` and the
rest from the sign-off run.

=================================  ==================  ==================  ==================
Figure                             s10 (1.4)           c01                 c03 (1.5)
=================================  ==================  ==================  ==================
Verdict                            PASS (29)           PASS (29)           PASS (30)
Edges over capacity, first, last   7, 4                2, 1                19, 16
Setup at global routing, after     +33.5 ps            +27.0 ps            +17.4 ps
WNS, func, SS                      +55.6 ps            +32.7 ps            +29.2 ps
Hold, FF                           +4.4 ps             +4.5 ps             +3.6 ps
Placed cells, no taps              60,689              60,679              60,927
Placed-cell goal                   61,012              61,012              61,012
Standard-cell area                 10,562 um2          10,543 um2          10,580 um2
Cell power, TT, workload           21.28 mW            21.28 mW            21.31 mW
Memory power, TT, workload         44.48 mW            44.48 mW            44.48 mW
Drop, VDD, VSS                     2.06%, 2.74%        2.06%, 2.74%        2.06%, 2.74%
Port registers off the mean, SS    23.0 ps             22.2 ps             22.7 ps
Clock slew at registers, TT        25.6 ps             25.2 ps             24.4 ps
Routed wire                        736,973 um          724,303 um          730,840 um
Farthest site from a spare         24.06 um            24.11 um            22.30 um
SLVT share                         8.46%               7.53%               6.94%
Starting utilization               48.29%              48.30%              48.30%
Scan flip-flops on 32 chains       16,501              16,504              16,502
=================================  ==================  ==================  ==================

The final cells by kind, from ``make cdc-size-report``:

=================================  ==================  ==================
Cells of the final layout          s10                 c03
=================================  ==================  ==================
Synthesized logic kept             48,931              48,856
Clock tree                         1,689               1,673
Port buffers                       2,674               2,674
Repair                             4,318               4,451
Hold                               1,853               2,048
Tie cells                          88                  89
Spare cells                        1,142               1,142
=================================  ==================  ==================

3 Reading
=========

Every figure meets its limit, but three margins are smaller than s10's.
The layout ends 85 cells under its placed-cell goal, with 195 more hold
cells than s10, and 16 gcell edges stayed over their adjusted capacity at
global routing, each with free tracks, against s10's 4. The hold slack at FF
is 3.6 ps against 4.4. The placement came out otherwise than s10's from a
netlist that differs only in the crossing, and the run was not tuned
further. The scan chains hold 16,502 flip-flops: ``ack_unwanted`` joins
them, and the two new flip-flops with asynchronous reset stay off them, as
the reset synchronizers' do.

The sign-off run passed 30 checks, its faults check among them: release
1.4's crossing, put back into the patched sources, makes ``reset_wait``
fail. Its crossings check found the two new flip-flops under their reset
entry, and its gate-level simulation ran every testbench run, ``reset_wait``
included, on the synthesized and the final netlist from three random starts
and from all ones. The RTL check left 173 encoder parity registers to 64
random runs, which found no difference. Mutants: 30 of 30, and 20 of 20 in
the control logic. Coverage: 99.69% of lines (633 of 635) and 95.29% of
branches (243 of 255). The crossing's closed arms behind its clock gates
account for the new uncovered branches.

The project's own checks passed on the final layout: the spare check (401
checks, every kind within 22.30 um of every free site), scan shift through
32 chains, the four-state reset check, equivalence with the patched RTL, the
floorplan check, the SLVT share, and ``make cdc-bench-sim``, which runs
``reset_wait``, ``resets`` and ``registers`` in the four-state simulator in
both builds. The sign-off DRC check passed with the run's own draw and with
seeds 1 to 8, each in a run of its own (``release_1_5.rst``).
