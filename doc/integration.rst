.. ============================================================================
.. integration.rst   hand-off views and integration data of buddleia_ecc
.. ============================================================================

==================================
Buddleia-ECC integration datasheet
==================================

1 Block
=======

``buddleia_ecc`` is a flat hard macro in the ASAP7 kit. It holds the chipkill ECC data path of
one DDR5 channel, its six SRAM macros and its scan chains, and runs at 1.0625 GHz on
``clk_core``. The ports, handshakes, latencies and registers are specified in the Buddleia-ECC
interface specification, and the design in the Buddleia-ECC specification. This datasheet
describes release 1.1, whose figures come from layout run r22 and its sign-off run unless a row
names another source, and release 1.2, an ECO on that layout (run r24). Section 10 gives what
changed from release 1.0 to 1.1 and from 1.1 to 1.2, the 1,100 MHz grade of release 1.3
(run g04), its ECO-ready layout of release 1.4 (run s10) with its spare cells, and release 1.5
(run c03), which mends the register port crossing on a new layout of 1.4's plan.

======================= ==============================================
Item                    Value
======================= ==============================================
Die                     213.786 x 164.430 um (35,153 um2)
Core                    209.466 x 160.110 um, 2.16 um inside the die
Rows                    593 rows of 0.27 um
Placed cells            60,693, taps and the six macros included
Supply                  0.7 V typical, one supply pair (VDD, VSS)
Clocks                  ``clk_core`` 941 ps, ``clk_reg`` 10 ns
Signal layers           M2 to M7
Supply layers           M1, M2, M5, M6, M8, M9
======================= ==============================================

2 Views
=======

``make handoff`` builds every view from the final layout into ``build/handoff/``. The GDS,
netlist and SPEF are not kept in the repository. The views and their sources are listed below.

================================= ==================================================================
View                              Made from
================================= ==================================================================
``buddleia_ecc.gds``              final layout, merged with the kit's cell and macro layouts
``buddleia_ecc.lef``              abstract of the final layout, pins and supply straps as drawn
``buddleia_ecc_slow.lib``         timing model at SS (0.63 V, 100 C), functional mode
``buddleia_ecc_fast.lib``         timing model at FF (0.77 V, 0 C), functional mode
``buddleia_ecc.v``                netlist of the final layout, without fill and tap cells
``buddleia_ecc_slow.spef``        parasitics for the slow corner
``buddleia_ecc_fast.spef``        parasitics for the fast corner
``buddleia_ecc_func.sdc``         functional-mode constraints, resolved on the final layout
``buddleia_ecc_shift.sdc``        shift-mode constraints, resolved on the final layout
``buddleia_ecc_scan_chains.txt``  chain, position from ``scan_in`` and flip-flop of every stage
================================= ==================================================================

Each timing model is written in a session with only its own corner's libraries and parasitics
loaded, from the functional constraints without their driving cells. The models therefore
carry the clock tree's insertion delay from the clock pin, no source latency, and no driving
cell on the clock. The kit has one set of extraction rules, so the slow and fast SPEF are one
extraction of the final layout, the one that the sign-off timing uses at every corner.

``make views-check`` holds the views to the layout. The LEF must match the final DEF in size,
pin names, layers, edges and shapes. Both models must carry every port of the netlist with its
direction and width. At SS the setup and clock-to-output figures of every port of the DFI,
fabric, scheduler and register interfaces must agree with a flat timing of the routed netlist
within 1% of the port's clock period, and the FF figures must lie below the SS ones.

3 Pins and layers
=================

3.1 Signal pins
---------------

Signal pins lie on the die edge, on the layers listed below. DFI pins are ordered by nibble
lane, so that the bits of one device lie together, with subchannel A west of the center line and
B east of it. The same holds for the fabric pins.

======= ================================================== ======= ========
Edge    Ports                                              Pins    Layer
======= ================================================== ======= ========
South   ``dfi_a_*``, ``dfi_b_*``                           1,284   M5
North   ``fab_a_*``, ``fab_b_*``                           1,130   M5
West    ``sch_*``, ``reg_*``, ``clk_*``, ``rst_*``         198     M4
East    ``scan_*``                                         66      M4
======= ================================================== ======= ========

Every signal port has a buffer of its own inside the block. The block's signal wiring uses M2 to
M7, and the LEF obstructs M1 to M9 over the whole die, apart from the pins, so the parent routes
no signal over the block.

3.2 Supply pins
---------------

The supply pins are the block's M9 straps, 1.6 um wide and 21.6 um apart for each net, running
north to south over the core from y = 2.151 um to y = 162.279 um. VDD has 9 straps, the first
with its left edge at x = 16.76 um, and VSS has 10, the first at x = 5.96 um. The M9 straps sit
on an M8 mesh, which joins the M6 and M5 straps of the standard cells and the memories' own M5
grid.

The parent connects its grid to every strap of both nets. It can draw M9 straps of the same net
over the block's straps, at the same x positions and overlapping their whole length, or feed
them from bumps above. The straps end 2.15 um inside the die's north and south edges. The static
drop limit of the block, 3% of the supply, is measured from its M9 pins, so the parent's own
drop up to those pins adds to it.

4 Power and static drop
=======================

The power and drop figures of the sign-off run are given below. They are estimates, because the
memories have typical-only views. The analysis adds the stated macro power to what their Liberty
views give, at the typical corner (0.7 V) and on the bench's full-rate workload.

=============================== ============ ==================================================
Figure                          Value        Note
=============================== ============ ==================================================
fakeram7_64x256 power           4 mW each    stated figure, added to its Liberty power
fakeregfile_64x64 power         1.5 mW each  stated figure, added to its Liberty power
Block power                     63.5 mW      typical corner, full-rate workload
Standard-cell power             20.6 mW      of the block power, 30.5 mW in release 1.0
Static drop, VDD                2.00%        limit 3% (21 mV), from the M9 pins
Static drop, VSS                2.66%        limit 3% (21 mV), from the M9 pins
=============================== ============ ==================================================

The worst drop lies on the register files in the center of the die, which draw the most current
for their size.

5 Clocks
========

Both clock pins are on the west edge. ``clk_core`` and ``clk_reg`` are asynchronous to each
other, and every path between them is a listed crossing. The insertion delay below is taken
from the clock pin to the register clock pins, as late arrivals at the register clock pins with
the final parasitics, the derates of the functional constraints and a BUFx4_ASAP7_75t_L
driving the pin (``make clock-report``).

========== ======= ========== ========== ========== =========== ======================
Clock      Corner  Registers  Mean       Spread     Port regs   Port regs off mean
========== ======= ========== ========== ========== =========== ======================
clk_core   SS      16,300     276.0 ps   50.6 ps    2,599       at most 21.9 ps
clk_core   FF      16,300     171.8 ps   32.4 ps    2,599       at most 13.1 ps
clk_reg    SS      87         120.4 ps   2.9 ps     80          at most 1.6 ps
clk_reg    FF      87         70.9 ps    5.4 ps     80          at most 3.1 ps
========== ======= ========== ========== ========== =========== ======================

Port registers are those that start or end a path at a data port. They lie within 5% of the
period (47 ps) of the mean arrival, so the port budgets of the interface specification hold at
every pin. The timing models carry the tree without a driving cell. Their insertion delay at
the clock pin of ``clk_core`` (``max_clock_tree_path``, the latest sink without derates) is
269.7 ps (rise) and 279.1 ps (fall) at SS, and 175.7 ps and 183.8 ps at FF. A parent that
balances its own registers against the block should use the model's figures, or flat timing
with the SPEF.

Inside the block, hold from registers to registers and to memory pins is at least 4.1 ps at FF
on the hand-off parasitics and the functional constraints, under which the scan inputs' hold
checks stay timed (``make worst-paths`` on release 1.1's layout, which release 1.2 keeps there). Twelve endpoints lie
below the flow's hold margin of 6 ps: four inputs of subchannel B's upper write-buffer memory
(4.1 to 5.4 ps) and eight scan inputs (5.1 to 5.9 ps). The timing models
carry no internal path. A parent that times the block flat, with its own tree ahead of the clock
pin, its own derates and its own reading of the memories' views, can read these slacks a few ps
smaller than the block's own sign-off, and should check hold inside the block at FF.

6 Resets
========

Each domain has its own reset pin, active low. The rules below apply to both, and sections 7.1
to 7.4 of the interface specification give the behavior of every port around a reset.

- The reset is asserted asynchronously and released through a two-stage synchronizer. The
  clock of the domain must run during the reset.
- The pin must stay low for at least four cycles of its clock.
- From the third cycle after the cycle in which the pin falls, the outputs that the interface
  specification gives as 0 during the reset are 0 (section 7.1). Until then the ports of the
  domain work normally, and whatever the core accepts then is lost.
- At power-up both pins must be low together, however briefly. From release 1.5 this clears the
  request to the core that the power-up state may hold. Releases 1.1 to 1.4 clear it with the
  register reset alone.

After a core reset, ``sch_<s>_cmd_ready`` is low until cycle 66 and high from cycle 67, where
cycle 0 is the first ``clk_core`` cycle in which ``rst_core_n`` is sampled high.
``fab_<s>_wr_ready`` is high from cycle 5. DFI read data is dropped during the reset and in
cycles 0 to 64 after it, because the PHY still returns reads issued before the reset. The PHY
must therefore return the first beat of every read within 64 ``clk_core`` cycles of the cycle in
which its descriptor was accepted, and no earlier than the cycle after it (the PHY round-trip
rule). The write buffer macros are not cleared by a core reset, so the fabric must write both
halves of a line again before a WRITE or MERGE names the slot.

After a register-port reset, ``reg_irq`` follows the core status again from cycle 6 of
``clk_reg``, and a ``reg_req`` that is high then starts a new access.

7 MERGE and WRITE timing
========================

The scheduler places the DFI write cycles of each line from the fixed latencies below. X is the
DFI write cycle of half 0, t the cycle in which a WRITE descriptor is accepted, and r cycle 0 of
the read line of a MERGE, the first cycle of its data on ``dfi_<s>_rddata``.

=============================== ==================== ==========================================
Event                           Cycle                Note
=============================== ==================== ==========================================
WRITE half 0, half 1 on DFI     X = t+6, t+7         every build
MERGE half 0, half 1 on DFI     X = r+10, r+11       every build
``sch_<s>_free_valid`` pulse    X-2                  slot released, not for a discarded WRITE
=============================== ==================== ==========================================

Each line reserves its cycles X and X+1. A WRITE whose cycles are already reserved is discarded
whole and raises COLLISION, and two WRITEs accepted in consecutive cycles always collide, so
the scheduler spaces WRITEs at least two cycles apart. A MERGE never collides, because it
reserves its cycles before any WRITE that could want them is accepted. The fabric writes both
halves of a line before the scheduler issues its WRITE or MERGE.

8 Scan
======

The block is full scan. Thirty-one chains run in ``clk_core`` and one in ``clk_reg``, and no
chain crosses a domain. The scan flip-flops (SDFHx1 and its sizes) have only an inverted output,
so each stage inverts the shifted data. The mode pins and chains are listed below.

=============== ====================================================================
Item            Value
=============== ====================================================================
``scan_en``     1 to shift, 0 to capture and in functional mode
``scan_mode``   1 in every test mode, bypassing the reset synchronizers, 0 in functional mode
``scan_in``     32 bits, one a chain, east edge
``scan_out``    32 bits, one a chain, east edge
Chains 0 to 30  ``clk_core``, 525 or 526 flip-flops each
Chain 31        ``clk_reg``, 85 flip-flops
Shift clock     100 MHz on both clocks, 3.0 ns of external delay in and out
=============== ====================================================================

``buddleia_ecc_scan_chains.txt`` gives the order of every chain, which test-pattern generation
reads with the netlist. Every clock gate is open while ``scan_en`` is high. In ``scan_mode`` the
domain resets follow the reset pins directly.

9 Not checked
=============

The sign-off command runs the kit's DRC deck on 75 of the die's 374 windows, which it draws. On
release 1.1 the recorded run and eight further draws passed on 257 distinct windows, and the other
117, among them those over the macro columns, were not checked by the deck. The kit has no LVS
deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The
memories have typical-only views, so their timing carries twice the standard derate, and power
and drop are estimates. No mixed-corner or on-chip-variation analysis beyond the flat derates of
the constraints was run.

10 Changes between releases
===========================

10.1 Release 1.1
----------------

Release 1.1 (layout r22) has the die, pins, clocks, modes and function of release 1.0 (layout
r13). It gates the read pipeline, which lowers the cell power from 30.5 to 20.6 mW, and places
57,019 cells without taps against 61,287. ``make views-compare`` holds its views to 1.0's,
which are built by ``make handoff`` from commit e2c12a1. The LEF equals 1.0's in size and in
every pin's name, direction, use, layer and shape, and both timing models have 1.0's pins and
buses. The models' figures moved as listed below.

The clock tree is built from SLVT buffers and is shorter than 1.0's. The insertion delays of
the models at the ``clk_core`` pin, and the mean late arrival at the flip-flops without
derates, are given below (ps).

=============================================== ============ ============ ============ ============
Figure                                          SS, 1.0      SS, 1.1      FF, 1.0      FF, 1.1
=============================================== ============ ============ ============ ============
``max_clock_tree_path``, rise                   371.5        269.7        205.2        175.7
``max_clock_tree_path``, fall                   385.3        279.1        212.0        183.8
``min_clock_tree_path``, rise                   306.5        211.4        170.5        136.1
``min_clock_tree_path``, fall                   324.8        216.8        175.8        141.4
Mean arrival at the flip-flops, rise            336.8        242.7        190.0        154.8
=============================================== ============ ============ ============ ============

The port budgets count from the mean arrival at the registers, so they hold as before. Seen from
the pins, the block's registers are now clocked about 100 ps sooner at SS and 35 ps sooner at FF.
A parent whose tree balances the block by the model's insertion delay takes the new figures when
it builds its tree again. A parent that keeps 1.0's balance loses that much setup on its paths
into the block, gains it on paths out of it, and must check hold on those.

Beyond the shift, ports whose figures are worse than 1.0's by more than 1% of the period
(9.41 ps) are counted below. The release record lists them by bus.

==================================== ========== ========== ==============================================
Figure                               SS         FF         Largest change, SS
==================================== ========== ========== ==============================================
Setup at an input                    1,302      771        +199.3 ps, ``dfi_a_rddata_valid``
Hold at an input                     5          2          --
Clock-to-output                      44         41         +313.5 ps, ``reg_rdata[29]`` (``clk_reg``)
==================================== ========== ========== ==============================================

The DFI read-valid and command-valid inputs now also drive the enables of the read pipeline's
clock gates, whose clocks arrive ahead of the registers, so they take most of the added setup.
The register port's read data leaves from the register block, which now lies in the south
center, far from its pins. Both stay within their budgets at sign-off. The input capacitance
fell for 1,237 inputs (median 1.29 to 0.69 fF), because every input buffer now stands at its
pin, and rose by 2.1 fF at most (``scan_in[17]``).

10.2 Release 1.2
----------------

Release 1.2 (layout r24) is an ECO on the routed layout of release 1.1 (r22). It changes the error
log of both subchannels as the interface specification gives in sections 9.4 and 10, and keeps
the die, pins, clocks, modes and every unchanged cell where they were. A parent keeps the 1.1
abstract: the LEF of release 1.2 equals 1.1's.

For firmware, LOG_STATUS gains bit 25 (overflow), which is set when a line of class 1 to 3 finds
the log full and is not logged, and is cleared with valid by a write to LOG_STATUS. A line that
arrives in the cycle of that write is now logged, where release 1.1 lost it. A write to
LOG_STATUS returns the value from before the write (interface section 8.1), so firmware that reads
the log and then clears it learns of a line that arrived in between only from the value that the
clearing write returns: as the logged line, or as overflow. Release 1.1 reads bit 25 as 0, so
firmware written for 1.2 runs on 1.1 without the overflow report.

For the parent, two scan chains are one flip-flop longer. The new registers stand in chain 4
(position 24, subchannel B) and chain 8 (position 119, subchannel A), so chains 4 and 8 hold 526
flip-flops, and the hand-off scan order gives every position. The ECO's figures beside 1.1's are
given below.

=============================== ============== ==============
Figure                          r22 (1.1)      r24 (1.2)
=============================== ============== ==============
Cells added, removed            --             25, 16
Placed cells, no taps           57,019         57,028
Nets rerouted                   --             94
Setup, func, SS                 +44.9 ps       +44.8 ps
Hold, func and shift, FF        +4.2 ps        +4.2 ps
Block power, workload           63.55 mW       63.55 mW
Standard-cell power             20.61 mW       20.61 mW
Static drop, VDD, VSS           2.00%, 2.66%   2.00%, 2.66%
Mean clk_core arrival, SS       276.0 ps       276.0 ps
=============================== ============== ==============

``make views-compare LAYOUT=log_overflow`` holds the views of release 1.2 to 1.1's, which ``make
handoff`` builds from commit 59d762d. The LEF equals 1.1's byte for byte, both timing models have
1.1's pins and buses, and the insertion delays at the clock pins moved by at most 0.06 ps. No
port figure moved by more than 1% of the period (9.41 ps). The largest change is 1.04 ps of
setup at ``scan_in[3]`` at SS, and the largest clock-to-output change is 0.65 ps
(``sch_b_free_valid``), so a parent that timed 1.1 needs no new budget.

Release 1.2 is not signed off, because the sign-off command's equivalence leaves 12 encoder
registers undecided against the patched RTL's synthesis, while every other check passes and the
project's own equivalence proves the ECO netlist. Release 1.1 stays the signed-off release.

10.3 Release 1.3, the 1,100 MHz grade
-------------------------------------

Release 1.3 is a grade of the block for DDR5-8800 channels. It runs ``clk_core`` at 909 ps
(1.1001 GHz) with the function of release 1.2 (section 10.2), on a new layout (run g04) of
release 1.1's die, pins, ports, memories and modes. The read latency stays at 6 cycles and the
partial-write latency at 10, and the bench's workload reaches 70,407 MB/s for reads and for
writes. ``clk_reg`` stays at 10 ns, and scan shift at 100 MHz.

The port budgets of the interface specification are the same in absolute time: 330 ps outside
the block for the DFI, 375 ps for the scheduler, 470 ps for the fabric and 4.5 ns for the
register port, each from the mean clock arrival at the block's registers. The parts of the
cycle inside the block are 32 ps shorter than in release 1.1, and the block meets them at
sign-off. The grade's constraints are ``constraints/buddleia_ecc_1100_func.sdc`` and
``_shift.sdc``, which differ from the base's only in the period and in the crossing and reset
bounds, which follow it.

``make grade-handoff`` builds the grade's views into ``build/handoff_1100_eco/``, with the same
files and method as section 2, and ``make grade-views-check`` holds them to the layout. The LEF
equals release 1.1's byte for byte, so the grade takes 1.1's place and grid connection
unchanged. Both timing models have 1.1's pins and buses. The parent must take the grade's
models and SPEF in place of 1.1's, because the layout is new and its port figures moved.
``make grade-views-compare`` lists every figure that is worse than 1.1's by more than 1% of the
period (9.09 ps), and the release record sums them up by bus. They are counted below.

==================================== ========== ========== ==============================================
Figure                               SS         FF         Largest change, SS
==================================== ========== ========== ==============================================
Setup at an input                    958        354        +90.0 ps, ``fab_b_wr_be[24]``
Hold at an input                     596        167        +54.4 ps, ``dfi_a_rddata[180]``
Clock-to-output, late                424        260        +103.0 ps, ``fab_a_rd_tag[6]``
Clock-to-output, early (shorter)     1,549      1,001      -163.2 ps, ``reg_rdata[27]`` (``clk_reg``)
Input capacitance, grown over 10%    428        420        +1.1 fF, ``scan_mode``
==================================== ========== ========== ==============================================

The clock tree is built as in release 1.1, from the SLVT buffer library, and its insertion
delays in the models at the ``clk_core`` pin, as ``make views-check`` reads them, moved by 2 to
5 ps. The table gives them in ps.

=============================================== ============ ============ ============ ============
Figure                                          SS, 1.1      SS, 1.3      FF, 1.1      FF, 1.3
=============================================== ============ ============ ============ ============
``max_clock_tree_path``, rise                   269.7        267.4        175.7        172.2
``max_clock_tree_path``, fall                   279.1        276.1        183.8        181.3
``min_clock_tree_path``, rise                   211.4        207.0        136.1        131.5
``min_clock_tree_path``, fall                   216.8        211.8        141.4        136.7
=============================================== ============ ============ ============ ============

For the parent, the grade therefore needs the following.

- The parent's clock runs at 909 ps, and every path into and out of the block is timed again
  with the grade's models or SPEF. The budgets above hold at every pin, but the figures of
  individual ports moved by up to 103 ps, most of them on the DFI read data, fabric write data
  and the fabric read return.
- The parent's tree is balanced to the grade's insertion delay, which lies 2 to 5 ps below
  1.1's, or the block is timed flat with the SPEF.
- Hold into the block and at the parent's registers behind its outputs is checked again at
  FF. At SS, 596 input hold figures grew, and the early clock-to-output of 1,549 output edges
  shrank, by up to 128 ps on ``clk_core`` (``dfi_a_wrdata[240]``).
- Inside the block, hold is at least 4.3 ps at FF at sign-off. The remarks of section 5 on flat
  timing apply as they do to release 1.1.

Release 1.3's layout also serves a 1.0625 GHz parent in release 1.1's place. A whole run of the
sign-off command judged it at 941 ps by the base limits, with release 1.2's function and bench
at 941 ps (``signoff/buddleia_ecc_1100_at_941.toml``, configuration ``buddleia_ecc-1100``), and
ended ``SIGNOFF PASS`` with 29 checks passed: setup +61.4 ps at SS, hold +4.3 ps at FF,
68,012 MB/s, static drop 1.99% and 2.65%, the port budgets of release 1.1, and a cell power of
20.70 mW at 941 ps against 1.1's 20.61 mW (record g04_at_941 of the runs folder). Such a
parent does the following.

- It takes the grade's views written with release 1.1's constraints, which ``make
  grade-views-941`` builds into ``build/handoff_1100_941/`` and checks with ``views-check``.
  Their LEF equals 1.1's byte for byte, and their models have 1.1's pins and buses. Their arcs
  equal those of the grade's views at 909 ps, since they come from the same layout and
  parasitics; only the constraints differ.
- It balances its tree to the grade's insertion delays, the same as in the table above at both
  periods, which lie 2 to 5 ps below 1.1's, or times the block flat with the SPEF.
- It times every path into and out of the block again, hold at FF included. Against 1.1's
  views, 3,892 figures at SS and 2,103 at FF are worse by more than 1% of the 941 ps period
  (9.41 ps), on the same buses and by the same largest changes as at 909 ps, within the port
  budgets that the sign-off run held at 941 ps.

10.4 Release 1.4, the ECO-ready layout of the grade
---------------------------------------------------

Release 1.4 is a new layout (run s10) of the 1,100 MHz grade, made so that a fix after the
parent's tapeout can change metal only. Its function, clock, die, pins, ports, memories, modes
and latencies are release 1.3's, and its LEF equals release 1.1's byte for byte, so it takes
1.3's place and grid connection unchanged. Its synthesis keeps the boundaries of the units (the
Buddleia-ECC specification, section 14.2), and 60 groups of spare cells stand through the core.
``make spare-handoff`` builds its views into ``build/handoff_1100_spare_eco/`` with the same
files and method as section 2, and ``make spare-views-check`` holds them to the layout.

The parent must take 1.4's models and SPEF in place of 1.3's, because the layout is new.
``make spare-views-compare`` lists every figure that moved by more than 1% of the period
(9.09 ps) against 1.3's views. They are counted below.

==================================== ========== ========== ==============================================
Figure                               SS         FF         Largest change, SS
==================================== ========== ========== ==============================================
Setup at an input                    267        90         +76.0 ps, ``rst_core_n``
Hold at an input                     1,832      813        +108.2 ps, ``sch_b_cmd_op[1]``
Clock-to-output, late                1,476      551        +128.3 ps, ``scan_out[14]``
Clock-to-output, early (shorter)     505        338        -140.5 ps, ``reg_rdata[0]`` (``clk_reg``)
Input capacitance, grown over 10%    447        442        +1.2 fF, ``fab_b_rd_ready``
Insertion delay at ``clk_core``      4          --         +19.3 ps, ``max_clock_tree_path``, rise
==================================== ========== ========== ==============================================

The clock tree also reaches the 120 spare flip-flops of ``clk_core``, and its insertion delays
in the models at the ``clk_core`` pin grew by 16 to 19 ps at SS and 6 to 9 ps at FF against
release 1.3's; the cause was not traced further. Hold at the inputs and the late clock-to-output
grow with the insertion delay, and the listed figures of those two kinds moved by a median of
18.5 and 18.1 ps at SS. The input
and output paths were also placed and repaired anew. The table gives the insertion delays in ps.

=============================================== ============ ============ ============ ============
Figure                                          SS, 1.3      SS, 1.4      FF, 1.3      FF, 1.4
=============================================== ============ ============ ============ ============
``max_clock_tree_path``, rise                   267.4        286.8        172.2        178.3
``max_clock_tree_path``, fall                   276.1        292.5        181.3        187.6
``min_clock_tree_path``, rise                   207.0        223.1        131.5        140.0
``min_clock_tree_path``, fall                   211.8        229.1        136.7        144.9
=============================================== ============ ============ ============ ============

The parent therefore balances its tree to 1.4's insertion delay, or times the block flat with
its SPEF, and checks hold into the block and behind its outputs again at FF.

Spare cells
~~~~~~~~~~~

Each group holds the cells below, all RVT. Group 00 stands at the register port and also holds
two flip-flops on ``clk_reg``. The kit has no multiplexer cell, so an AO22 with a spare inverter
on one select input stands in for one.

============== ============================= ========= =======
Kind           Cell                          Per group Total
============== ============================= ========= =======
Inverter       ``INVx2_ASAP7_75t_R``         2         120
Buffer         ``BUFx2_ASAP7_75t_R``         1         60
NAND2, NOR2    ``NAND2x1``, ``NOR2x1``       1 each    120
AND2, OR2      ``AND2x2``, ``OR2x2``         1 each    120
AOI21, OAI21   ``AOI21x1``, ``OAI21x1``      1 each    120
AOI22, OAI22   ``AOI22x1``, ``OAI22x1``      1 each    120
AO21           ``AO21x1_ASAP7_75t_R``        1         60
AO22           ``AO22x1_ASAP7_75t_R``        2         120
XOR2, XNOR2    ``XOR2x1``, ``XNOR2x1``       1 each    120
Flip-flop      ``SDFHx1_ASAP7_75t_R``        2         120
Tie            ``TIELOx1_ASAP7_75t_R``       1         60
Flip-flop      ``SDFHx1_ASAP7_75t_R``        2 (00)    2
============== ============================= ========= =======

Instances are named ``spare_g<group>_<kind><n>``, as in ``spare_g07_mux1``, and the tie net
``spare_g<group>_tie``. Every free placement site lies within 25 um, in Manhattan distance, of a
spare of every kind (24.06 um at most on this layout, ``make spare-check``). Groups 00 to 04
stand at the register port, the two error logs and the two expected queues. The places of all
groups (the lower left corner of each group's four rows, in um) are listed below.

=====  =======  =======  =====  =======  =======  =====  =======  =======  =====  =======  =======
Group  x        y        Group  x        y        Group  x        y        Group  x        y
=====  =======  =======  =====  =======  =======  =====  =======  =======  =====  =======  =======
00     56.646   65.070   15     196.992  55.080   30     56.970   109.080  45     185.004  135.270
01     76.950   86.400   16     200.016  113.130  31     154.008  115.560  46     131.112  94.770
02     134.082  87.480   17     12.960   108.270  32     140.994  156.330  47     71.982   2.700
03     25.974   81.000   18     12.960   41.310   33     56.970   44.820   48     181.008  74.250
04     177.120  87.210   19     87.966   19.980   34     154.008  47.250   49     208.008  34.560
05     199.422  8.370    20     65.988   154.980  35     32.994   56.160   50     80.946   80.190
06     104.976  7.290    21     3.996    64.260   36     173.016  45.900   51     88.992   157.140
07     197.964  155.790  22     205.092  76.410   37     7.992    91.530   52     31.968   122.580
08     11.988   154.980  23     170.964  5.940    38     137.970  3.510    53     47.952   75.600
09     113.994  154.980  24     154.008  63.720   39     79.974   93.150   54     181.008  110.970
10     2.970    17.280   25     124.578  19.980   40     39.960   5.940    55     208.008  133.650
11     154.008  28.890   26     168.966  156.870  41     169.992  136.080  56     163.080  92.340
12     56.970   128.790  27     39.960   96.390   42     132.084  81.000   57     3.996    131.490
13     154.008  132.300  28     187.002  27.000   43     35.964   27.540   58     201.096  95.850
14     58.968   25.920   29     27.000   145.530  44     40.986   152.550  59     15.984   10.530
=====  =======  =======  =====  =======  =======  =====  =======  =======  =====  =======  =======

What an ECO on this base may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO on this layout keeps every cell, its place and its orientation, the clock tree's
cells, the pins and the supply grid. It may reconnect pins and reroute nets on M1 to M7 and their
vias:

- A spare gate's inputs leave its tie net for the logic nets of the fix, and its output drives
  the fix's loads. A gate that the fix no longer needs is cut from its nets and left in place.
- A spare flip-flop's D leaves the tie net and its QN drives the fix's loads. It stays on its
  chain and on its clock, ``clk_core`` ahead of every clock gate (``clk_reg`` for the two of
  group 00). It has no reset, so a reset or an enable is built from spare gates (an AND2 or NOR2,
  an AO22 with an inverter).
- Scan order and chain lengths do not change, so the parent's scan patterns stay valid as far as
  the fix leaves the captured logic unchanged. The chain file of the hand-off stays as it is.
- Every path through a changed net is timed again, at both corners, with the new SPEF. The wires
  to and from a spare 25 um away add up to about 45 ps at SS.

A change that needs more spares of one kind than lie within reach, a resized cell, a new clock
gate or a change of the clock tree needs new base layers.

Release 1.4's layout also serves a 1.0625 GHz parent in release 1.1's place. At 941 ps the
configuration ``buddleia_ecc-spare`` with the base's limits ended with ``SIGNOFF PASS`` (29
passed, setup +87.6 ps at SS, hold +4.4 ps at FF, cell power 20.65 mW; record s10_at_941 of the
runs folder). ``make spare-views-941`` builds its views with 1.1's constraints into
``build/handoff_1100_spare_941/``; their LEF equals 1.1's, and against 1.1's views 3,623 figures
at SS and 1,949 at FF are worse by more than 1% of the period (9.41 ps), with insertion delays
at the ``clk_core`` pin 12.3 to 17.0 ps above 1.1's at SS. Such a parent takes these views,
balances its tree to their insertion delays or times the block flat with the SPEF, and times
every path into and out of the block again, hold at FF included.

10.5 Release 1.5, the register port crossing mended
---------------------------------------------------

Release 1.5 is a new layout (run c03) on release 1.4's plan, with the register port crossing
mended. A request that was passed to the core is now served through a register reset, also in
the core's 63 cycles after a core reset, with the address, direction and data of its own last
sample, which are held until the core has sampled them. Only both reset pins low at once
withdraw it (interface specification, section 7.4). Firmware that resets the register port finds
a write made just before the reset in effect, without ``reg_ack``. Ports, registers, latencies,
clocks, die, pins and memories are release 1.4's, and the LEF equals release 1.1's byte for
byte. ``make cdc-handoff`` builds the views into ``build/handoff_1100_cdc_eco/`` with the same
files and method as section 2, and ``make cdc-views-check`` holds them to the layout.

Two things change for the parent. Both reset pins now also reach, through their OR, two
flip-flops in ``clk_reg`` that they assert asynchronously, so the timing models carry a new arc
from ``rst_core_n`` to ``clk_reg``, and the constraints time these paths with the same 909 ps
maximum delay as before. At power-up both pins must be low together (section 6).

The parent must take 1.5's models and SPEF in place of 1.4's, because the layout is new. ``make
cdc-views-compare`` lists every figure that moved by more than 1% of the ``clk_core`` period
(9.09 ps) against 1.4's views. They are counted below, the new arc of ``rst_core_n`` aside.

==================================== ========== ========== ==============================================
Figure                               SS         FF         Largest change, SS
==================================== ========== ========== ==============================================
Setup at an input                    1,180      355        +96.9 ps, ``reg_req`` (``clk_reg``)
Hold at an input                     604        347        +66.1 ps, ``dfi_b_rddata[57]``
Clock-to-output, late                571        451        +211.9 ps, ``reg_rdata[24]`` (``clk_reg``)
Clock-to-output, early (shorter)     813        322        -120.2 ps, ``sch_b_free_valid``
Input capacitance, grown over 10%    439        425        +0.54 fF, ``fab_b_wr_data[165]``
Insertion delay at ``clk_reg``       4          4          +33.1 ps, ``clk_reg`` tree, fall
Minimum period of ``clk_reg``        1          1          +185.8 ps, 840.8 ps against 10 ns
==================================== ========== ========== ==============================================

The ``clk_reg`` tree now also reaches the clock gate of the address, direction and data
registers, and its insertion delay grew by 27 to 33 ps at SS and 17 to 19 ps at FF, which
moves the register port's figures most. At the ``clk_core`` pin the insertion delays moved by at
most 9.0 ps against release 1.4's. They are given below in ps.

=============================================== ============ ============ ============ ============
Figure                                          SS, 1.4      SS, 1.5      FF, 1.4      FF, 1.5
=============================================== ============ ============ ============ ============
``clk_core``, latest sink, rise                 286.8        277.7        178.3        176.5
``clk_core``, latest sink, fall                 292.5        284.5        187.6        184.5
``clk_core``, earliest sink, rise               223.1        216.0        140.0        140.0
``clk_core``, earliest sink, fall               229.1        224.3        144.9        145.0
``clk_reg``, latest sink, rise                  92.4         120.0        60.8         79.3
``clk_reg``, latest sink, fall                  97.3         130.4        62.9         81.7
=============================================== ============ ============ ============ ============

The parent therefore balances its trees to 1.5's insertion delays, or times the block flat with
its SPEF, and checks hold into the block and behind its outputs again at FF.

The spare cells are release 1.4's in kind and number (section 10.4), and the rules of section
10.4 for a metal-only ECO hold on this layout. Every free placement site lies within 22.30 um of
a spare of every kind. The groups stand at other places, read from the final DEF as the lower
left corner of each group's four rows, in um.

=====  =======  =======  =====  =======  =======  =====  =======  =======  =====  =======  =======
Group  x        y        Group  x        y        Group  x        y        Group  x        y
=====  =======  =======  =====  =======  =======  =====  =======  =======  =====  =======  =======
00     56.646   51.300   15     5.994    48.870   30     56.970   114.750  45     2.268    89.640
01     77.004   86.130   16     37.962   28.620   31     154.008  106.110  46     33.966   124.740
02     134.082  84.510   17     206.010  119.070  32     140.994  157.410  47     154.008  118.530
03     26.028   83.430   18     11.988   114.210  33     193.968  140.130  48     81.972   80.190
04     178.092  87.750   19     55.998   6.210    34     173.988  123.930  49     56.970   35.640
05     197.964  7.830    20     78.948   15.660   35     129.114  92.340   50     14.958   32.670
06     6.966    13.230   21     189.756  36.990   36     206.118  88.290   51     56.970   67.770
07     199.314  152.820  22     59.346   148.770  37     175.014  50.760   52     129.114  80.190
08     112.968  154.980  23     154.008  68.040   38     34.992   53.460   53     15.984   68.850
09     12.960   156.060  24     171.990  157.410  39     47.952   81.540   54     27.972   8.640
10     105.948  2.160    25     149.526  2.970    40     42.984   159.570  55     208.980  33.750
11     154.008  32.940   26     176.040  13.770   41     154.008  49.410   56     183.978  101.250
12     56.970   130.410  27     54.972   106.380  42     79.974   92.880   57     102.978  16.200
13     154.008  135.810  28     128.952  18.900   43     86.994   158.490  58     28.998   97.740
14     200.988  63.180   29     32.994   141.480  44     178.092  80.730   59     4.968    134.190
=====  =======  =======  =====  =======  =======  =====  =======  =======  =====  =======  =======
