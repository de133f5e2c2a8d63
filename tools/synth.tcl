# ============================================================================
# synth.tcl   gatesyn synthesis of buddleia_ecc at the slow corner
# ============================================================================

# The Makefile passes the top, sources, constraints and output folder.
set top     $::env(SYNTH_TOP)
set sources $::env(SYNTH_SOURCES)
set sdc     $::env(SYNTH_SDC)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)
set kit     $::env(FLOW_HOME)/platforms/asap7

file mkdir $out $out/reports
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# LVT first, as it sets the units and is the default flavour, then RVT and SLVT.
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

# DFFHQx4 has no scan twin, and the scan flops come in during layout.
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

read_rtl -top $top -ignore_assertions {*}$sources

# Registers pair by name with the RTL, hold their true value, and stay even
# where constant or equal, so that the register-level checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Build
# ============================================================================

file delete -force $out/stages
synthesize -stages $out/stages -removed $out/reports/removed.txt

write_netlist $out/$top.synth.v
report_results                > $out/reports/results.txt
report_cell_usage -flat       > $out/reports/cells.txt
report_design_area            > $out/reports/area.txt
report_estimate               > $out/reports/estimate.txt
report_checks -path_count 20  > $out/reports/checks.txt
report_wns                    > $out/reports/wns.txt
report_tns                    > $out/reports/tns.txt
