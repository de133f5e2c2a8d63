# ============================================================================
# cts_prepare.tcl   memory clock pins off the tree builder's net
# ============================================================================

# The tree builder would give the six memories a macro tree of their own,
# clocked well before the flip-flops. Their clock pins are taken off the
# clock nets here and hung on the register tree after it is built
# (cts_repair.tcl), each beside the nearest flip-flop of its clock net.

set block [ord::get_db_block]

# ============================================================================
# Memory clock pins and the flip-flops beside them
# ============================================================================

set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Flip-flops on the same clock net, untouched by any gate
    set peers {}
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      if {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]} {
        lappend peers [[$load getInst] getName]
      }
    }
    if {![llength $peers]} {
      error "cts_prepare: no flip-flop shares [$net getName] with [$inst getName]/[[$iterm getMTerm] getName]"
    }

    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $peers]
    $iterm disconnect
  }
}
if {[llength $::memory_clock_pins] != 8} {
  error "cts_prepare: [llength $::memory_clock_pins] memory clock pins, 8 expected"
}
puts "cts_prepare: [llength $::memory_clock_pins] memory clock pins taken off their clock nets"
