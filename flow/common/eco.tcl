# LIBRARIES
# Both corners in one session, each with its own copy of the routed parasitics, so that hold is
# repaired on the fast corner's delays.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO start"
report_worst_slack -max
report_worst_slack -min
report_tns

# SNAPSHOT
# Each net's pins and each cell's place and master, so that only what the repair touched is routed
# again.
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The fillers make room for the new and resized cells. Every other cell stays where it is.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# The routing's guides are loaded for the incremental router, which the repair then keeps up to date.
if {![grt::have_routes]} {
  utl::error FLW 791 "No global routing guides in 6_final.odb"
}
global_route -start_incremental
# Scan flops are not resized (SDF* is kept out of repair), so long nets behind their QN are
# buffered here for slew before timing is repaired. Aimed 20% under the limit, the repair put 181
# buffers into the crowded rows, the new routes detoured, and setup fell from -2.8 ps to -134.3 ps
# (partition, 24 December), so it aims at the limit itself.
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "ECO repaired"
report_worst_slack -max
report_worst_slack -min

# CHANGED NETS
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before_cells $name] ||
    [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 790 "ECO: [llength $touched] nets to route again"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
