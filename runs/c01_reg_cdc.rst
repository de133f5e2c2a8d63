.. ============================================================================
.. c01_reg_cdc.rst   first form of release 1.5's register port crossing
.. ============================================================================

====================================================
c01: first form of the mended register port crossing
====================================================

1 Run
=====

Release 1.4's plan (run s10) on the first form of ``eco/reg_cdc.patch``
(commit c0da7b5), which keeps a request passed to the core, with its
address, direction and data, through a register reset, and withdraws it
when ``rst_core_n``, sampled by a plain two-stage synchronizer in
``clk_reg``, is low while the synchronized register reset acts. Built by ``make cdc-eco`` into
``build/flow_1100_cdc`` with release 1.4's flow settings, spare plan and
synthesis script, and judged by a whole run of the sign-off command
(``signoff run signoff/buddleia_ecc_1100_cdc.toml --record``) on the files
of commit c0da7b5, before its configuration gained the fault entry. The run
wrote the rows of ``buddleia_ecc_1100-cdc`` in ``signoff.csv``.

The unit-kept synthesis read release 1.4's border times.
``scripts/unit_compare.py`` compared its netlist with the units kept
against s10's:

.. code-block:: text

   buddleia_ecc          59      59  3 changed (two cell sizes, the new rst_core_n pin of u_reg_cdc)
   ecc_reg_cdc          523     540  148 added, 131 removed, 146 changed, ports differ
   every other kept unit           same

A metal-only ECO on s10 was not tried. The address, direction and data
registers need a clock gate, of which the spare groups hold none, and a
multiplexer built from spare gates for each of the 45 bits would take the
AO22 cells of 23 groups.

2 Results
=========

Placement and routing come from the flow's logs, the clock from ``make
cdc-clock-report``, the spare figures from ``make cdc-spare-check`` and the
rest from the sign-off run.

=================================  ==================  ==================
Figure                             s10 (1.4)           c01 (1.5)
=================================  ==================  ==================
Verdict                            PASS (29)           PASS (29)
Edges over capacity, first, last   7, 4                2, 1
Setup at global routing, after     +33.5 ps            +27.0 ps
WNS, func, SS                      +55.6 ps            +32.7 ps
Hold, FF                           +4.4 ps             +4.5 ps
Placed cells, no taps              60,689              60,679
Placed-cell goal                   61,012              61,012
Standard-cell area                 10,562 um2          10,543 um2
Cell power, TT, workload           21.28 mW            21.28 mW
Memory power, TT, workload         44.48 mW            44.48 mW
Drop, VDD, VSS                     2.06%, 2.74%        2.06%, 2.74%
Port registers off the mean, SS    23.0 ps             22.2 ps
Clock slew at registers, TT        25.6 ps             25.2 ps
Routed wire                        736,973 um          724,303 um
Farthest site from a spare         24.06 um            24.11 um
SLVT share                         8.46%               7.53%
Starting utilization               48.29%              48.30%
Scan flip-flops on 32 chains       16,501              16,504
=================================  ==================  ==================

The final cells by kind, from ``make cdc-size-report`` and ``make
spare-size-report``:

=================================  ==================  ==================
Cells of the final layout          s10                 c01
=================================  ==================  ==================
Synthesized logic kept             48,931              48,761
Clock tree                         1,689               1,678
Port buffers                       2,674               2,674
Repair                             4,318               4,489
Hold                               1,853               1,853
Tie cells                          88                  88
Spare cells                        1,142               1,142
=================================  ==================  ==================

3 Reading
=========

The sign-off crossings check found the new synchronizer of ``rst_core_n``
into ``clk_reg`` under its entry in
``signoff/buddleia_ecc_cdc_crossings.toml``, and no crossing without an
entry. The sign-off equivalence proved the final netlist equal to the
synthesized one at every output, register and macro input, and its RTL
check proved 16,270 of 16,443 registers equal to the patched RTL and left
173 encoder parity registers to 64 random runs of 20,000 cycles, which found
no difference. The
placement came out otherwise than s10's, with the groups at other places
(integration datasheet, section 10.5), 170 fewer synthesized cells kept and
171 more repair cells. Setup at SS ends 22.9 ps below s10's and 32.7 ps
over the period, and every other figure stays within the limits.

The project's own checks passed on the final layout: the spare check (401
checks, every kind within 24.11 um of every free site), scan shift through
32 chains of 16,504 flip-flops, the four-state reset check, equivalence with
the patched RTL, the floorplan check and the SLVT share, and the views
check. The testbench run ``reset_wait`` passed in the sign-off run on the
RTL, the synthesized netlist and the final netlist (gatesim), and the
project's fault entry, which puts release 1.4's crossing back into the
patched sources, made it fail (``signoff run
signoff/buddleia_ecc_1100_cdc.toml --only faults``, in a run of its own
after the whole run).

The sign-off DRC check also passed with seeds 1 to 4 on this layout, each
in a run of its own, with 34,452 to 36,457 markers in 13 to 15 rules that
stock blocks break too.

4 Superseded
============

A review of this form against the interface specification, with pin
sequences in simulation, found three faults of the design (design review,
section 4, rows C5 to C7): a short core reset at power-up between two
``clk_reg`` edges left the power-up request with the core, a request that
the host dropped with a register reset just after its second sample went to
the core with the inputs driven after the drop, and a meeting of the resets
came too late at ``clk_reg`` periods above about 30 ns. Layouts c02 and c03
follow from it, and c01 is no release layout. The rows that its run wrote in
``signoff.csv`` were replaced by c03's.

