# ============================================================================
# scan_replace.tcl   flip-flops swapped for their scan twins
# ============================================================================

# scan_replace crashes on asap7, so the swap is done on the database. Each
# DFFHQNx<n> becomes SDFHx<n> of the same threshold and keeps its name. The
# scan data pins are left open until the chains are stitched by location.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: scan_en drives no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    # Reset synchronizer stages: no scan twin, bypassed by scan_mode
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flip-flops replaced by scan flip-flops, $kept asynchronous reset stages kept"
if {$swapped == 0} {
  error "scan: no flip-flop was replaced"
}
