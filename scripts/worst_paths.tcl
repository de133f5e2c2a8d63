# ============================================================================
# worst_paths.tcl   worst paths of the final layout at one corner
# ============================================================================

# Runs in the flow's environment on the eco variant with one corner loaded
# (CORNERS), and adds its table to PATHS_FILE. Recovery and removal checks
# (the asynchronous group) are left out.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set spef   $::env(PATHS_SPEF)
if {![file exists $spef]} {
  error "worst_paths: no parasitics at $spef"
}

# ============================================================================
# Session
# ============================================================================

set session [list \
  "read_db $::env(RESULTS_DIR)/6_final.odb" \
  "set ::clock_tree_built 1" \
  "read_sdc $::env(PATHS_SDC)" \
  "read_spef $spef" \
  "set_propagated_clock \[all_clocks\]"]
foreach command $session {
  uplevel #0 $command
}

set check [dict get {slow max fast min} $corner]
set count [dict get {slow 10 fast 5} $corner]
set groups [lsearch -all -inline -not -regexp [sta::path_group_names] {^(asynchronous|unconstrained)$}]
set query [list find_timing_paths -path_delay $check -path_group $groups \
  -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [{*}$query] 0 [expr {$count - 1}]]
if {[llength $paths] < $count} {
  error "worst_paths: [llength $paths] paths found, $count expected"
}

# ============================================================================
# Units
# ============================================================================

# Unit of a pin, from the instance names of rtl/buddleia_ecc.sv and
# rtl/ecc_subchannel.sv. The remaps hold no registers, so their output
# registers (map_*, dfi_wrdata_*) stand for them.
set unit_patterns {
  {^dfi_([ab])_}                                   {DFI port \1}
  {^fab_([ab])_}                                   {fabric port \1}
  {^sch_([ab])_}                                   {scheduler port \1}
  {^reg_}                                          {register port}
  {^rst_}                                          {reset port}
  {^scan_}                                         {scan port}
  {^u_sub_([ab])\.u_write_buffer\.u_wbuf_(\w+)}    {\1 write buffer SRAM \2}
  {^u_sub_([ab])\.u_write_buffer}                  {\1 write buffer}
  {^u_sub_([ab])\.g_\w+_lanes\.g_lane\[(\d)\]}     {\1 decode lane \2}
  {^u_sub_([ab])\.g_\w+_lanes\.u_line_class}       {\1 line class}
  {^u_sub_([ab])\.g_\w+_lanes}                     {\1 decode pipeline}
  {^u_sub_([ab])\.g_encode\[(\d)\]}                {\1 encode lane \2}
  {^u_sub_([ab])\.encoded_}                        {\1 encode lanes}
  {^u_sub_([ab])\.u_expect_queue}                  {\1 expected queue}
  {^u_sub_([ab])\.(line_|u_line_entry_gate)}       {\1 expected queue}
  {^u_sub_([ab])\.(u_return_fifo|overrun_q)}       {\1 return FIFO}
  {^u_sub_([ab])\.u_write_schedule}                {\1 write schedule}
  {^u_sub_([ab])\.u_error_log}                     {\1 counters and error log}
  {^u_sub_([ab])\.map_}                            {\1 read nibble map}
  {^u_sub_([ab])\.dfi_wr}                          {\1 write nibble map}
  {^u_sub_([ab])\.(merged_|mask_hi_|u_mask_hi_)}   {\1 merge}
  {^u_sub_([ab])\.(dfi_|phase_|discard_)}          {\1 DFI read input}
  {^u_sub_([ab])\.(command_|blackout_)}            {\1 command register}
  {^u_sub_([ab])\.}                                {\1 subchannel}
  {^u_regs\.}                                      {register block}
  {^u_reg_cdc\.}                                   {register crossing}
  {^u_core_reset_sync\.}                           {core reset sync}
  {^u_reg_reset_sync\.}                            {register reset sync}
}

proc unit_of {name} {
  foreach {pattern unit} $::unit_patterns {
    set groups [regexp -inline $pattern $name]
    if {[llength $groups]} {
      return [string map [list \\1 [string toupper [lindex $groups 1]] \\2 [lindex $groups 2]] $unit]
    }
  }
  return top
}

# ============================================================================
# Paths
# ============================================================================

# Cell arcs join two pins of one instance and wire arcs two instances. The
# data path starts at the launch clock pin of a register, or at an input
# port after its external delay. The launch arc counts as cell delay but
# not as logic depth.
set rows {}
foreach path $paths {
  set start [get_property $path startpoint]
  set points [get_property $path points]
  set end_arrival [get_property [lindex $points end] arrival]

  set start_name [get_full_name $start]
  set start_arrival [get_property [lindex $points 0] arrival]
  set cell_delay 0.0
  if {![get_property $start is_port]} {
    set start_name [get_full_name [get_cells -of_objects $start]]
    set pins [[$path path] pins]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    set start_arrival [get_property $clock_pin arrival_${check}_rise]
    set cell_delay [expr {[get_property [lindex $points 0] arrival] - $start_arrival}]
  }

  set cells 0
  set buffers 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]} {
      set inst [get_cells -of_objects $pin]
      if {[get_full_name $inst] eq [get_full_name [get_cells -of_objects $previous]]} {
        set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
        incr cells
        if {[regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} {
          incr buffers
        }
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }

  set delay [expr {$end_arrival - $start_arrival}]
  set end_name [get_full_name [get_property $path endpoint]]
  lappend rows [list [format %.1f [get_property $path slack]] \
    $start_name [unit_of $start_name] $end_name [unit_of $end_name] $cells $buffers \
    [format %.1f $delay] [format %.0f [expr {100.0 * $cell_delay / $delay}]] \
    [format %.0f [expr {100.0 * ($delay - $cell_delay) / $delay}]]]
}

# ============================================================================
# Table
# ============================================================================

set header {"slack ps" "start point" "start unit" "end point" "end unit" cells "buf/inv" "delay ps" "cell %" "wire %"}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width 0
  foreach row [concat [list $header] $rows] {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}

# Names left-aligned, figures right-aligned
proc line {row widths} {
  set fields {}
  for {set column 0} {$column < [llength $row]} {incr column} {
    set align [expr {$column in {1 2 3 4} ? "-" : ""}]
    lappend fields [format "%${align}*s" [lindex $widths $column] [lindex $row $column]]
  }
  return [join $fields "  "]
}

set title [dict get {
  slow "Worst setup paths, slow corner (SS libraries), functional mode"
  fast "Worst hold paths, fast corner (FF libraries), functional mode"
} $corner]
set out [open $::env(PATHS_FILE) a]
puts $out $title
puts $out ""
puts $out [line $header $widths]
puts $out [string repeat - [string length [line $header $widths]]]
foreach row $rows {
  puts $out [line $row $widths]
}
puts $out ""
puts $out "Libraries:  [lmap file $::env([string toupper $corner]_LIB_FILES) { file tail $file }]"
puts $out "Parasitics: $spef"
puts $out "            the hand-off extraction of the final layout ([file tail $::env(RCX_RULES)],"
puts $out "            one process corner), the same RC at SS and FF"
puts $out "Commands:"
foreach command [concat $session [list $query]] {
  puts $out "  $command"
}
puts $out ""

# Inside the block, from register to register or memory: hold slack at the
# fast corner below the flow's margin of 6 ps, which the sign-off timing of
# the block alone does not judge, and which a parent's flat timing may read
# a few ps smaller
if {$corner eq "fast"} {
  set inner [list find_timing_paths -path_delay min -from {[all_registers]} \
    -to {[all_registers -data_pins]} -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 6 -sort_by_slack]
  set inner_paths [find_timing_paths -path_delay min -from [all_registers] \
    -to [all_registers -data_pins] -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 6 -sort_by_slack]
  set below4 [llength [lmap path $inner_paths {expr {[get_property $path slack] < 4 ? 1 : [continue]}}]]
  puts $out "Hold from registers to registers and memory pins, fast corner, below 6 ps: [llength $inner_paths] endpoints, $below4 below 4 ps"
  puts $out ""
  foreach path $inner_paths {
    puts $out [format "  %5.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $out ""
  puts $out "Command:"
  puts $out "  $inner"
  puts $out ""
}
close $out
puts "worst_paths: $corner, [llength $rows] paths"
