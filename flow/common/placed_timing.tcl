source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "Cells %d (taps aside), %.1f um2 with taps, macros %.1f um2, core %.1f um2, utilization %.1f%%, SLVT %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $slvt / $cells}]]

# CONSTRAINTS
puts "\n==== check_setup"
check_setup -verbose
puts "\n==== Slew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\n==== Supply grid"
check_power_grid -net VDD
check_power_grid -net VSS

# SUMMARY
# Setup binds at the slow corner, which the path reports below take alone.
puts "\n==== Flow constraints, scan_en free"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Sign-off holds scan_en low in the functional mode, so the groups below are timed that way.
source [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME)_func_mode.sdc
puts "\n==== Functional mode, scan_en low"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# PATHS BY GROUP
set registers [all_registers -edge_triggered]
set macros [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_64x28"]
set report_args {-path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
puts "\n==== Register to register"
report_checks {*}$report_args -from $registers -to $registers -group_path_count 3
puts "\n==== Macros to registers"
report_checks {*}$report_args -from $macros -to $registers
puts "\n==== Reorder buffer macros to beat_data"
report_checks {*}$report_args -from [get_cells -filter "ref_name == fakeram_256x128"] -to [get_ports beat_data*]
puts "\n==== Registers to macros"
report_checks {*}$report_args -to $macros
# Flat names hold the module path, which get_cells patterns do not match.
proc registers_in {prefix} {
  set found {}
  foreach cell [all_registers -edge_triggered] {
    if {[string match $prefix* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
puts "\n==== Delivery decision into the reorder buffer"
report_checks {*}$report_args -from [registers_in u_delivery/] -to [registers_in u_reorder_buffer/]
puts "\n==== Into delivery"
report_checks {*}$report_args -to [registers_in u_delivery/]
puts "\n==== Inputs"
report_checks {*}$report_args -from [all_inputs]
puts "\n==== Outputs"
report_checks {*}$report_args -to [all_outputs]
puts "\n==== Clock gates"
report_checks {*}$report_args -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == input"]

# ENDPOINTS
puts "\n==== Worst endpoints"
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
