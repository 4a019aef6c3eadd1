# LIBRARIES
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# The partition is linked from its netlist, so each copy is expanded to its cells.
read_verilog $way_netlist
read_verilog $top_netlist
link_design gather_splitter

set missing {}
foreach instance $way_instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "gather_way" || ![llength [get_cells -quiet $instance/*]]} {
    lappend missing $instance
  }
}
if {[llength $missing]} {
  error "partition copies not expanded: $missing"
}

# PARASITICS
# The nets that cross a partition pin come joined from a file of their own.
read_spef $top_spef
foreach instance $way_instances {
  read_spef -path $instance $way_spef
}
read_spef $boundary_spef

# A loaded net without parasitics would be timed as an ideal wire, and one whose network misses a
# load would leave out that load's wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    incr partial
    if {$partial <= 5} {
      puts "UNANNOTATED partial $name"
    }
    continue
  }
  if {$section ne "none" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  incr unannotated
  if {$unannotated <= 5} {
    puts "UNANNOTATED none $name"
  }
}
puts "ANNOTATION $unannotated $partial"

# CONSTRAINTS
# The SDC's port budgets count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts "UNCLOCKED $unclocked"
set loaded [llength [get_cells -hierarchical *]]
puts "LOADED $loaded"
