source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
puts [format "Cells %d (taps aside), %.1f um2 with taps, partitions %.1f um2, die %.3f x %.3f um, SLVT %.1f%%" \
  $cells $cell_area $partition_area [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {100.0 * $slvt / $cells}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts [format "Partition %s %s at (%.3f %.3f)" [$inst getName] [$inst getOrient] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# CONSTRAINTS
puts "\n==== check_setup"
check_setup -verbose
puts "\n==== Slew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\n==== Flow constraints, scan_en free"
report_wns -digits 1
report_tns -digits 1

# FUNCTIONAL MODE
# Sign-off holds scan_en low in the functional mode, so the groups below are timed that way.
source $::env(PROJECT_ROOT)/constraints/gather_splitter_func_mode.sdc
puts "\n==== Functional mode, scan_en low"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

proc registers_in {prefix} {
  set found {}
  foreach cell [all_registers -edge_triggered] {
    if {[string match $prefix* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set report_args {-path_delay max -scenes slow -fields {slew cap fanout} -digits 1}
set merge [registers_in u_beat_merge/]
set walker [registers_in u_stride_walker/]

# PATHS BY GROUP
puts "\n==== Client inputs"
report_checks {*}$report_args -from [get_ports {cmd_valid cmd_addr* cmd_line_len* cmd_line_count* cmd_pitch* cmd_source* ret_ready}]
puts "\n==== Client outputs"
report_checks {*}$report_args -to [get_ports {cmd_ready ret_*}]
puts "\n==== Merge pick loop"
report_checks {*}$report_args -from $merge -to $merge
puts "\n==== Reorder buffer data to the head queues"
report_checks {*}$report_args -through [get_pins u_way*/beat_data*] -to $merge
puts "\n==== Beat control to the head queues"
report_checks {*}$report_args -through [get_pins {u_way*/beat_valid u_way*/beat_source* u_way*/beat_seq*}] -to $merge
puts "\n==== Walker"
report_checks {*}$report_args -from $walker -to $walker
puts "\n==== Walker to the partitions"
report_checks {*}$report_args -from $walker -to [get_pins u_way*/frag_*]
puts "\n==== Token hand-off"
report_checks {*}$report_args -through [get_pins u_way*/tok_out_*] -to [get_pins u_way*/tok_in_*]
puts "\n==== Into the partitions"
report_checks {*}$report_args -to [get_pins -filter "direction == input" u_way*/*]
puts "\n==== Out of the partitions"
report_checks {*}$report_args -through [get_pins -filter "direction == output" u_way*/*]
puts "\n==== Memory ports"
report_checks {*}$report_args -through [get_ports {m*_axi_*}]
puts "\n==== Register port"
report_checks {*}$report_args -through [get_ports {ahb_*}]

# ENDPOINTS
puts "\n==== Worst endpoints"
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
puts "\n==== Worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
