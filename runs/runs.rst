.. ============================================================================
.. runs.rst   table of the decisive layout runs
.. ============================================================================

=================
Buddleia-ECC runs
=================

1 Runs
======

Runs r01 to r03 were built with ``make flow-ci`` (synthesis, floorplan, scan
swap, power grid, scan stitch and timing-driven placement at 941 ps), and
read with ``make timing`` from the placed database: ideal clocks,
placement-estimated wires, 5% OCV, 10% on the memories and 28 ps of setup
uncertainty. From r04 on the runs go on through the clock tree (``make
cts``), routing (``make route``), the final stage and the ECO (``make final``
and ``make eco``). Clock-tree figures use placement-estimated wires and
propagated clocks; routed figures use the extracted parasitics of the final
stage, read one corner a session. Run r11 gives the ECO stage's own last
figures over both corners, and r12 and r13 those of the sign-off run.

The file ``signoff.csv`` beside this one is generated: the sign-off command
wrote it with ``--record`` on run r22 (``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit b4c66c1), and its record check compares each
later run with it. Runs r12 and r13 had written the figures before. Release
1.0 (``release_1_0.rst``) is a clean rebuild of r13 at commit e2c12a1, and
release 1.1 (``release_1_1.rst``) that of r22. The rows of the error log
ECO's configuration (``buddleia_ecc-log_overflow``) were written with
``--record`` on run r24 from a clean checkout of commit f2092a3, which
release 1.2 (``release_1_2.rst``) is; the same run wrote release 1.1's rows
again unchanged. The grade's rows (``buddleia_ecc_1100``) come from release
1.3's recorded run (clean checkout of commit 7202c81, ``release_1_3.rst``),
and those of ``buddleia_ecc-1100``, the grade's layout judged at 941 ps, from
the run of ``g04_at_941.rst`` at commit daa32fe. The rows of release 1.4
(``buddleia_ecc_1100-spare``) were written by the whole run of s10 at commit
7f1019a and again, unchanged, by release 1.4's recorded run (clean checkout
of the same commit, ``release_1_4.rst``), and those of
``buddleia_ecc-spare``, its layout judged at 941 ps, by the run of
``s10_at_941.rst``. The rows of release 1.5 (``buddleia_ecc_1100-cdc``)
were written by the whole run of c03 on the files of commit fdb00db.

Runs r14 to r21 were built with ``make eco`` and judged by the sign-off
command with ``--only`` on the checks that the run was about (part): slack
and electrical rules always, and placement, power and clocks where their
records say so. Their hold column gives "met" where the slack check passed
without printing the figure.

Runs r23 and r24 are the error log ECO of release 1.2 (``make log-eco``) on
the final database of r22, each judged by a whole run of the sign-off
command on the ECO's own configuration. Their overflow column is empty,
because the ECO places and routes only its own cells and nets.
``r24_equiv_attempts.rst`` records the attempts at r24's open equivalence
item. Run r25 is no release layout: ``make log-eco-repair-test`` builds the
ECO on raised margins to try its repair rounds, and its row gives the
variant that repairs at the edit step, judged by the sign-off command's
layout checks alone (``make log-eco-repair-signoff``).

Runs g01 to g04 are the 1,100 MHz grade of release 1.3, at 909 ps, built in
their own build folder by ``make grade-grt`` and ``make grade-eco``. Runs g01
to g03 stopped at global routing, and their figures are those of ``make
grade-timing STAGE=5_1_grt`` (estimated wires) and of the flow's logs; the
edges in brackets are those at the end of global routing (for g01, after
its first global route). Run g04 is judged by a whole run of the sign-off
command on the grade's configuration. Row g04_at_941 is the same layout
judged at 941 ps by a whole run of the sign-off command on a configuration
that includes the base limits (``g04_at_941.rst``).

Runs s01 to s10 are the ECO-ready layout of release 1.4 at 909 ps, built in
their own build folder by ``make spare-grt`` and ``make spare-eco``. Synthesis
keeps the unit boundaries, all thirteen units in s01 to s04 and eight from s05
on, and spare cell groups are placed through the core after the first
placement. Runs s01 to s06 stopped at global routing, and s07 and s08 went on
to the final stage, of which only s07's spare check was read. Their setup
figure is the flow's own at global routing after the stage's repair (``make
spare-timing STAGE=5_1_grt`` reads +10.7 ps on s07), and the edges in brackets
are those at the end of global routing. Their cells are the placed cells at
global routing without taps, so they are not comparable with the cells of the
rows above, and the area is given where ``make spare-timing`` was read on that
stage. Row s04 gives the first of its two tries. Runs s09 and s10 were
judged by whole runs of the sign-off command, and s10 is the layout of
release 1.4. Row s10_at_941 is that layout judged at 941 ps by the base
limits (``s10_at_941.rst``).

Runs c01 to c03 are release 1.4's plan on the RTL with the register port
crossing mended, built by ``make cdc-eco`` in their own build folder. Run c01
is the first form of the change, judged by a whole run of the sign-off
command, and c02 the second, of which only the project's own checks were
read. Run c03 is the layout of release 1.5, judged by a whole run of the
sign-off command.

The table gives the functional mode's setup figures at the slow corner. Hold
is the functional mode's worst hold slack, at the slow corner up to r05 and
over the slow and fast corners from r06. The overflow column gives the
global placement's density overflow, and in brackets the gcell edges over
their adjusted capacity at global routing, each of them with free tracks.
DRC gives the router's violations and, after the slash, the markers of the
sign-off deck beyond those of a stock block. Area is the standard-cell area
without taps and filler cells, and cells count every instance but the filler
cells (taps and the six macros included).

===========================  ==========  ======  ======  =====  ==============  =======  ========  ======
Run                          Stage       WNS ps  TNS ps  Hold   Overflow        DRC      Area um2  Cells
===========================  ==========  ======  ======  =====  ==============  =======  ========  ======
r01_first_placement          placement   -24.0   -24.0   +27.9  0.099 (22)      --       10,053    59,942
r02_soft_channels            placement   -23.2   -79.4   +12.7  0.100 (13)      --       10,070    60,032
r03_split_power_vias         placement   +38.5   0       +26.5  0.099 (2)       --       10,083    59,724
r04_first_clock_tree         clock tree  -5.4    -17.1   +15.0  0.099 (2)       --       11,371    73,880
r05_memory_clock_buffers     clock tree  +15.3   0       +18.3  0.099 (2)       --       11,244    72,264
r06_first_route              ECO, GDS    +43.9   0       +11.0  0.099 (2)       0 / 686  11,509    75,847
r07_square_cut_vias          ECO, GDS    +39.1   0       +11.1  -- (0)          0 / --   11,517    77,296
r08_current_rtl              ECO, GDS    +56.6   0       +11.8  0.100 (0)       0 / --   11,427    74,919
r09_double_m8_mesh           sign-off    +37.9   0       +10.0  0.100 (1)       0 / 0    11,438    74,779
r10_memory_m5_straps         ECO, GDS    --      --      --     --              --       --        --
r11_memory_grid_delay_cells  ECO, GDS    +38.9   0       +9.0   0.100 (3)       0 / --   11,016    70,782
r12_clock_group_chains       sign-off    +58.0   0       +9.2   0.0995 (0)      0 / 0    10,673    65,527
r13_die_ratio_reset_mux      sign-off    +38.1   0       +9.4   0.0993 (7)      0 / 0    10,623    64,961
r14_read_pipeline_gates      part        -10.0   -50.6   met    --              --       --        63,888
r15_no_placer_buffers        part        met     0       -17.2  0.0972 (3,829)  0 / --   10,421    61,407
r16_local_clock_gates        part        +42.1   0       -11.4  0.0969 (6,332)  0 / --   10,334    59,843
r17_no_hold_recovery         part        +42.2   0       +3.5   --              --       --        59,974
r18_leaf_slew_aim            part        +28.1   0       +3.4   --              --       --        60,322
r19_leaf_span                part        +34.3   0       +2.6   0.0969 (5,594)  0 / --   10,406    60,633
r20_memory_clock_buffers     part        +41.6   0       +2.7   -- (5,535)      0 / --   10,473    61,281
r21_late_port_buffers        ECO, GDS    --      --      --     --              --       --        62,077
r22_queue_region_pins        sign-off    +44.9   0       +4.2   0.0959 (32)     0 / 0    10,328    60,693
r23_log_eco_first            sign-off    +44.8   0       +4.2   --              0 / 0    10,330    60,703
r24_log_eco                  sign-off    +44.8   0       +4.2   --              0 / 0    10,330    60,702
r25_log_eco_repair_test      ECO test    +44.8   0       +4.2   --              0 / 0    10,330    60,709
g01_first_grade              global rt   +3.0    0       --     -- (43)         --       10,515    61,635
g02_slvt_tree                global rt   +22.2   0       --     -- (46)         --       10,354    60,450
g03_log_region               global rt   +12.9   0       --     -- (65)         --       10,380    61,330
g04_pocket_mouths            sign-off    +29.4   0       +4.3   0.0974 (2)      0 / 0    10,412    61,490
g04_at_941                   sign-off    +61.4   0       +4.3   0.0974 (2)      0 / 0    10,412    61,490
s01_first_spare_layout       global rt   +34.3   --      --     -- (11)         --       --        --
s02_queue_region_registers   global rt   +22.9   --      --     -- (14)         --       --        --
s03_spare_clearance          global rt   +21.9   --      --     -- (9)          --       --        61,418
s04_mouth_caps               global rt   --      --      --     -- (12)         --       --        --
s05_fewer_kept_units         global rt   +36.0   --      --     -- (2)          --       --        61,247
s06_high_effort              global rt   +41.9   --      --     -- (13)         --       --        60,866
s07_groups_off_mouths        ECO, GDS    +34.6   0       --     -- (1)          --       10,564    60,708
s08_channels_open            ECO, GDS    +26.6   --      --     -- (7)          --       --        --
s09_sixty_groups             sign-off    +71.6   0       +3.3   -- (4)          0 / 0    10,611    64,743
s10_tie_nets_whole           sign-off    +55.6   0       +4.4   0.0964 (4)      0 / 0    10,562    64,363
s10_at_941                   sign-off    +87.6   0       +4.4   0.0964 (4)      0 / 0    10,562    64,363
c01_reg_cdc                  sign-off    +32.7   0       +4.5   0.0975 (1)      0 / 0    10,543    64,353
c02_request_inputs           ECO, GDS    --      --      --     --              --       --        --
c03_reset_pins_met           sign-off    +29.2   0       +3.6   0.0984 (16)     0 / 0    10,580    64,601
===========================  ==========  ======  ======  =====  ==============  =======  ========  ======

2 Synthesis
===========

Runs r01 and r02 share the first full-size synthesis (RTL of commit ff8430e),
from which the outline of ``flow/outline.mk`` was computed. Run r03 takes the
RTL of commit 08abac7, which registers the error logs' read data, r07 that of
commit 0737707, r08 to r12 that of commit 5ef52d6, and r13 that of commit
44dffc8, whose reset bypass is a kept multiplexer. Runs r14 and r15 take the
RTL of commit 7e886fc, with the read pipeline gated bank by bank, and r16 to
r22 that of commit 664f303, with those gates split by locality. Runs r04 to r06 were
synthesized again from the RTL as it stood before commit fcf2c74, and their
netlist was not counted. The cell counts of the netlists follow, with the
flip-flops counted before the scan swap and areas from the cells' LEF sizes.

======================  ==================  ==================  ==================  ==================  ==================  ==================
Kind                    r01, r02            r03                 r07                 r08                 r13                   r16 to r22
======================  ==================  ==================  ==================  ==================  ==================  ==================
Flip-flops              16,315 (4,757.8)    16,381 (4,777.1)    16,381 (4,777.1)    16,381 (4,777.1)    16,381 (4,777.1)      16,381 (4,777.1)
Clock gates             134 (35.2)          134 (35.2)          134 (35.2)          134 (35.2)          134 (35.2)            194 (50.9)
Tie cells               33 (1.4)            33 (1.4)            33 (1.4)            33 (1.4)            33 (1.4)              33 (1.4)
Buffers and inverters   9,574 (422.6)       9,178 (404.9)       11,148 (500.6)      9,016 (399.0)       8,923 (394.9)         8,460 (375.3)
Other logic             22,683 (3,082.0)    22,681 (3,090.8)    22,865 (3,090.9)    22,698 (3,090.4)    22,231 (3,053.5)      22,173 (3,051.8)
Macros                  6 (6,692.6)         6 (6,692.6)         6 (6,692.6)         6 (6,692.6)         6 (6,692.6)           6 (6,692.6)
Logic cells             32,257              31,859              34,013              31,714              31,154                30,633
All cells               48,745 (14,991.6)   48,413 (15,001.9)   50,567 (15,097.8)   48,268 (14,995.7)   47,708 (14,954.6)     47,247 (14,949.0)
======================  ==================  ==================  ==================  ==================  ==================  ==================
