# ============================================================================
# clock_pin_power.tcl   flip-flop power with the data side held still
# ============================================================================

# The session is loaded in the order of the sign-off's own power script.
# POWER_OUT gets the power of each flip-flop (a master in POWER_FLOPS) with
# every pin but its clock at zero activity, and of every POWER_SAMPLE-th
# other cell as a check against the sign-off's table.

# The activity file fills ::so::activity, one pin a key
namespace eval ::so {}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
source $::env(POWER_ACTIVITY)

# ============================================================================
# Data side held
# ============================================================================

set flop_masters [dict create]
foreach master $::env(POWER_FLOPS) {
  dict set flop_masters $master 1
}

# The duty stays as annotated, so that state-dependent leakage and clock
# pin power are those of the workload. It is taken from the annotation
# itself, because reading a pin's activity from the session propagates
# every activity, which takes minutes.
set flops {}
set others {}
set held 0
foreach inst [sta::network_leaf_instances] {
  if {![dict exists $flop_masters [get_property $inst ref_name]]} {
    lappend others $inst
    continue
  }
  lappend flops $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
      puts "Error: no activity annotated on $name"
      exit 1
    }
    set_power_activity -pins $pin -density 0 -duty [lindex $::so::activity($name) 1]
    incr held
  }
}
if {![llength $flops]} {
  puts "Error: no instance of $::env(POWER_FLOPS)"
  exit 1
}

# ============================================================================
# Power
# ============================================================================

proc power_line {kind inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {![$pin is_pwr_gnd]} {
      lappend pins [get_property $pin lib_pin_name]
    }
  }
  join [list $kind [string map {\\ {} } [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]] [join [lsort $pins] ,]] \t
}

set out [open $::env(POWER_OUT) w]
puts $out "kind\tinstance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tpins"
foreach inst $flops {
  puts $out [power_line flop $inst]
}
set step $::env(POWER_SAMPLE)
for {set index 0} {$index < [llength $others]} {incr index $step} {
  puts $out [power_line sample [lindex $others $index]]
}
close $out
puts "FLOPS [llength $flops] HELD_PINS $held"
