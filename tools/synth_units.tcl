# ============================================================================
# synth_units.tcl   gatesyn synthesis of buddleia_ecc with the units kept
# ============================================================================

# Release 1.4's synthesis. The libraries, register policy and constraints
# are those of synth.tcl; the units below keep their boundaries: each is
# built once with the ports of its text, and no logic or constant crosses a
# boundary. The base synthesis writes the times at the kept ports
# (SYNTH_WRITE_BORDERS); every synthesis of a changed text reads them
# (SYNTH_BORDERS), so that an edit inside one unit leaves the others' cells
# as they were. Made-up names rest on what a gate computes. The layout reads
# the flat netlist, whose names begin with each unit's path; the netlist
# with the units kept is written beside it for the unit-by-unit comparison.

set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc     $::env(SYNTH_SDC)
set sdc_units $::env(SYNTH_SDC_UNITS)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
set kit     $::env(FLOW_HOME)/platforms/asap7
set borders_in  [expr {[info exists ::env(SYNTH_BORDERS)] ? $::env(SYNTH_BORDERS) : ""}]
set borders_out [expr {[info exists ::env(SYNTH_WRITE_BORDERS)] ? $::env(SYNTH_WRITE_BORDERS) : ""}]

file mkdir $out $out/reports
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries \
    $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries \
  $kit/lib/NLDM/fakeram7_64x256.lib \
  $kit/lib/NLDM/fakeregfile_64x64.lib

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ*}
read_liberty -dont_use $dont_use {*}$libraries

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $kit/lef/fakeregfile_64x64.lef
flow_source $kit/setRC.tcl

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(SYNTH_CACHE)]} {
  set_build_cache $::env(SYNTH_CACHE)
}

read_rtl -top $top -ignore_assertions {*}$sources

# The kept units: nibble maps, decode lanes, line class, encode lanes, error
# log, registers and clock crossing, and each subchannel's own logic, which
# holds the merge, write schedule, write buffer, expected queue and return
# FIFO. With those five kept as well, the netlist had 610 cells more, and
# the layout went over its placed-cell goal (run s03).
set units {
  ecc_remap ecc_decode_lane ecc_line_class ecc_encode_lane
  ecc_error_log ecc_regs ecc_reg_cdc ecc_subchannel
}
if {[info exists ::env(SYNTH_UNITS)]} { set units $::env(SYNTH_UNITS) }
set_keep_hierarchy -ports {*}$units

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc
read_sdc $sdc_units

# ============================================================================
# Build
# ============================================================================

# High effort: at medium effort the kept boundaries cost 2,385 cells over
# the flat netlist, mostly inverters at the ports, and the layout went over
# its placed-cell goal (run s05). High effort saves 702 of them.
file delete -force $out/stages
set options [list -effort high -stages $out/stages -removed $out/reports/removed.txt -content_names]
if {$borders_in ne ""} { lappend options -borders $borders_in }
synthesize {*}$options

write_netlist -flat -paths $out/$top.synth.v
write_netlist $out/$top.units.v
if {$borders_out ne ""} { report_borders > $borders_out }
if {[info exists ::env(SYNTH_CACHE)]} { report_cache > $out/reports/cache.txt }
report_results                > $out/reports/results.txt
report_cell_usage             > $out/reports/cells_by_unit.txt
report_cell_usage -flat       > $out/reports/cells.txt
report_design_area            > $out/reports/area.txt
report_estimate               > $out/reports/estimate.txt
report_checks -path_count 20  > $out/reports/checks.txt
report_wns                    > $out/reports/wns.txt
report_tns                    > $out/reports/tns.txt
