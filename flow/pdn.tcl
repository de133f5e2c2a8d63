# ============================================================================
# pdn.tcl   supply grid from M1 rails to the M9 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, as in the platform's grid
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  0.513
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# Mesh. M6 and M8 both run east-west, and M7 carries signals, so every M8
# strap is centred on an M6 strap of its own net: the first net one M6 pitch
# in, the second one pitch further. The stacked vias then fill the overlap.
# A second set two M6 pitches further halves the run along the M5 straps
# to the nearest stack: with one set every 21.6 um the static drop read
# 4.2% on VDD at the memories, over the 3% limit.
set m8_width  1.6
set m8_pitch  [expr {4 * $m6_pitch}]
set m6_centre [expr {$m6_offset + $m6_width / 2.0}]
set m6_apart  [expr {$m6_width + $m6_spacing}]
set m8_offset [expr {$m6_centre + $m6_pitch - $m8_width / 2.0}]
set m8_spacing [expr {$m6_pitch + $m6_apart - $m8_width}]
foreach shift {0 2} {
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$m8_offset + $shift * $m6_pitch}]
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# One via array along a whole M6 and M8 overlap would lay an M7 bar across
# the die, wider than M7 allows (0.64 um) and closed to M7 signals. The stacks
# are split into single vias every 1.92 um (30 M7 tracks), each on its own
# M7 landing, so that M7 signals pass between them. The wide power via of
# M6 to M7 has a bar cut whose M7 landing is 32 nm tall, under M7's 44 nm
# (rule M7.W.5), so the square-cut vias are used instead.
add_pdn_connect -grid core -layers {M6 M8} -split_cuts {M7 1.92} -dont_use_vias {.*widePWR.*}

# V8 at 0.114 um, held to the rule deck's via spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The memories' supply pins run east-west on M4, one pair every 0.77 um
# (fakeram7_64x256) or 1.54 um (fakeregfile_64x64). The core grid's M5
# straps, one pair every 5.4 um, cross the 8.36 um register file once, so
# that its whole current ran along one 0.12 um strap to the M6 straps: the
# static drop read 3.2% there in run r09. Over the memories, where M5 carries
# no signal of their own, the macro grid lays a pair of M5 straps every
# 1.08 um, joined down to every supply pin on M4 and up to the core grid's
# M6 straps. They start 0.6 um inside the edge, clear of the signal pins.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeregfile_64x64} -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
