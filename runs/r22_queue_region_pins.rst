.. ============================================================================
.. r22_queue_region_pins.rst   release 1.1: queue region, pinned buffers
.. ============================================================================

=============================================================
r22: queue region alone and input buffers at their pins (1.1)
=============================================================

1 Run
=====

r20 with two changes. Only the expected queues are held to a region, and the
placer takes the return FIFOs to the north corners by itself. The router's
``set_opt_config -keep_port_buffers 1`` keeps each input buffer at its pin.
This is the layout of release 1.1: commit b4c66c1 (RTL of commit 664f303),
built and signed off by ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout, which ended with ``SIGNOFF PASS`` (28 checks passed, none open)
and wrote ``runs/signoff.csv``. The build from synthesis to the ECO took
about four minutes on 8 threads.

2 Results
=========

The figures come from the recorded sign-off run (setup at SS in the
functional mode, hold at FF), ``make size-report``, ``make port-hold``,
``make clock-report`` and the flow's logs.

=============================  =====================  =====================
Figure                         r13                    r22
=============================  =====================  =====================
Cell power, TT, workload       30.49 mW               20.61 mW
Sequential power               15.14 mW               9.70 mW
Combinational power            10.84 mW               7.35 mW
Clock power                    4.51 mW                3.55 mW
Leakage, cells and macros      0.82 mW                0.86 mW
Memory power                   42.95 mW               42.94 mW
Placed cells, no taps          61,287                 57,019
Logic, ports, repair           47,362, 2,670, 4,907   47,111, 2,674, 3,736
Clock buffers                  750                    1,521
Hold cells                     5,600                  1,979
Standard-cell area             10,623 um2             10,328 um2
Utilization                    51.9%                  51.1%
Routed wire                    673,837 um             740,849 um
Placed wire, legalized         627,343 um             665,406 um
Edges over capacity, routing   7                      32, each with free tracks
WNS, SS                        +38.1 ps               +44.9 ps
TNS, SS                        0                      0
Hold, FF                       +9.4 ps                +4.2 ps
Drop, VDD                      1.99%                  2.00%
Drop, VSS                      2.65%                  2.66%
Clock slew at registers, TT    --                     25.4 ps
Port registers off the mean    15.7 ps                20.7 ps
Clock mean arrival, SS, FF     401.0, 216.7 ps        276.0, 171.8 ps
=============================  =====================  =====================

3 Reading
=========

Both targets are met, the cell power by 6.8 mW and the cells by 1,281. The
gated read pipeline gives most of the power: sequential power fell by 5.4
mW and combinational by 3.5 mW, since the idle registers no longer load
the workload's random data between reads. Hold cells fell to a third: the
tree is padded only behind the tree and after routing, keeps nothing in
hand, and its SLVT tree is 125 ps shorter at SS, which narrows the derates'
spread. The legalized placement has 6% more wire than r13's, and puts both queues
and FIFOs where the plan's data flow has them; global routing ends
with 32 edges over the adjusted capacity. The input buffers stand at their
pins, so the models' input capacitance fell for 1,237 inputs.

The worst setup path now runs from ``sch_a_cmd_valid`` to A's command
register (43.3 ps at SS in ``make worst-paths``), followed by paths inside the
error logs and from the merge register to the encode lanes. The paths from
``fab_*_rd_ready`` to the FIFOs keep 63 ps or more, where they were the worst
in r13 at 38 ps. The hold slack at FF is 4.2 ps, against 9.4 ps in r13: the
repair now pads to the 6 ps margin and no further, and sign-off reads about
2 ps less than the ECO session did.
