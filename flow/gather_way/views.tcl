set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views $::env(RESULTS_DIR)/views

# IDEAL-CLOCK VIEWS
# The top places its cells before its own tree exists, on partition views written with an ideal
# clock. Placed on the tree-stage views instead, the top's global route needed twice the wire and
# overflowed (19,019 edges after thirty rounds, run base of 2026-12-24 03:33), where the same netlist
# placed on ideal views routed with one extra round.
set ideal [expr {[info exists ::env(VIEW_CLOCK)] && $::env(VIEW_CLOCK) eq "ideal"}]
if {$ideal} {
  set views $::env(RESULTS_DIR)/views_ideal
}
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
set propagated [expr {[string match {[456]_*} $source] && !$ideal}]
file mkdir $views

# LIBRARIES
# One corner a session: with several corners loaded, write_timing_model gives every view the slow
# corner's clock to output.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$source.odb

# CONSTRAINTS
# Functional constraints with scan_en free, as the top times the block in both modes. timing_views
# leaves out the driving cell and the output load, which the model would otherwise carry in every arc.
set timing_views 1
read_sdc $::env(SDC_FILE)
foreach sdc $::env(SCAN_SDC_FILE) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets get wire parasitics only once the clock is propagated, so that comes first.
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set clock_net [[[ord::get_db_block] findBTerm fclk] getNet]
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef

  # CLOCK PORT NET
  # The top takes the whole capacitance of the clock pin's net as the pin's, and times the wire to the
  # pin with it. Counted in the model as well, the wire from the pin to the root buffers (about 28 ps
  # from an ideal source) would be counted twice, so its resistance is read again as next to nothing.
  # The root buffers keep the slew that the wire gives them, as the pin's input transition.
  report_worst_slack -max
  set root_slew 0.0
  foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
    set root_slew [expr {max($root_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set file [open $::env(RESULTS_DIR)/$source.spef r]
  set text [read $file]
  close $file
  set net_name [$clock_net getName]
  set net_start [string first "\n*D_NET $net_name " $text]
  set names_end [string first "\n*PORTS" $text]
  set header_end [string first "\n*NAME_MAP" $text]
  if {$header_end >= 0 && [regexp -start $header_end "\n\\*(\\d+) [string map {[ \\[ ] \\]} $net_name]\n" $text -> id]} {
    set net_start [string first "\n*D_NET *$id " $text]
  } else {
    set header_end $names_end
  }
  set net_end [string first "\n*END" $text $net_start]
  if {$net_start < 0 || $net_end < 0 || $names_end < 0} {
    utl::error FLW 754 "No parasitics of $net_name in $source.spef"
  }
  set lines {}
  set section ""
  foreach line [split [string range $text $net_start+1 $net_end+4] "\n"] {
    if {[regexp {^(\*[A-Z_]+)} $line -> word]} {
      set section $word
    } elseif {$section eq "*RES"} {
      regsub {\S+\s*$} $line 0.001 line
    }
    lappend lines $line
  }
  set clock_spef $::env(OBJECTS_DIR)/views_${corner}_clock_net.spef
  set file [open $clock_spef w]
  puts $file [string range $text 0 $names_end]
  puts $file [join $lines "\n"]
  close $file
  unset text
  read_spef $clock_spef
  set_input_transition $root_slew [get_ports fclk]
  puts [format "Clock pin net read without resistance, %.1f ps of slew at the root buffers" $root_slew]
} else {
  # The flow's own wire estimate, with the clock on M5. Estimated before the clock was propagated,
  # the clock nets had no wires, and the tree-stage view stated 235.5 ps of mean insertion at SS
  # where the stage had built about 335 ps.
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
set model $views/gather_way_$corner.lib
write_timing_model -library_name gather_way_$corner -cell_name gather_way $model

# Before the clock tree the arcs are written with ideal clocks, but the model's clock tree path is
# still the delay of the unbuffered clock gate nets (near 800 ps at SS). Under an ideal clock the top
# takes that path off every clock to output arc, so it is set to zero here: the placed views state
# zero insertion.
if {!$propagated} {
  set file [open $model r]
  set text [read $file]
  close $file
  set path {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  if {![regsub $path $text {\10.00000\20.00000} text]} {
    utl::error FLW 750 "No max_clock_tree_path in $model"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}

# Outputs that tie cells drive (the fixed AXI fields) have no arc in the model, so the top would see
# them as unconstrained. Each gets the tie cell's value as its function.
set file [open $model r]
set text [read $file]
close $file
set constants 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set value ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      switch -glob [[[$iterm getInst] getMaster] getName] {
        TIEHI* { set value 1 }
        TIELO* { set value 0 }
      }
    }
  }
  if {$value eq ""} {
    continue
  }
  set pin [string first "pin(\"[$bterm getName]\")" $text]
  set direction [string first "direction : output;" $text $pin]
  if {$pin < 0 || $direction < 0} {
    utl::error FLW 751 "No pin [$bterm getName] in $model"
  }
  set end [expr {$direction + [string length "direction : output;"]}]
  set text "[string range $text 0 [expr {$end - 1}]]\n      function : \"$value\";[string range $text $end end]"
  incr constants
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "Marked $constants constant outputs in $model"

# CLOCK INSERTION
# The model carries one clock tree path, so the arrivals at the flops and at the SRAM clock pins are
# stated apart. They count from the earliest root buffer input on the clock pin's net, as flat timing
# does, because the partition pin has no arrival of its own there.
proc late_arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {[get_property $pin arrival_max_rise] * 1.0}]
  }
  return $values
}

proc arrival_summary {values offset} {
  if {[llength $values] == 0} {
    utl::error FLW 752 "No clock pins to state the insertion of"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%d %.1f %.1f %.1f" [llength $values] [expr {[lindex $values 0] - $offset}] \
    [expr {$sum / [llength $values] - $offset}] [expr {[lindex $values end] - $offset}]]
}

set root_inputs [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"]
set root_arrivals [late_arrivals $root_inputs]
if {![llength $root_arrivals]} {
  utl::error FLW 753 "The clock pin fclk drives no cell"
}
set root [tcl::mathfunc::min {*}$root_arrivals]

set flop_clocks {}
set sram_clocks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match {*DF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_clocks $pin
  }
}
foreach pin [get_pins -hierarchical */clk] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_clocks $pin
  }
}
set file [open $views/gather_way_$corner.insertion w]
puts $file "# pins count min_ps mean_ps max_ps after the root buffer inputs (root: from the pin), from $source.odb at the $corner corner"
puts $file "root [arrival_summary $root_arrivals 0.0]"
puts $file "flop [arrival_summary [late_arrivals $flop_clocks] $root]"
puts $file "sram [arrival_summary [late_arrivals $sram_clocks] $root]"
close $file

if {$corner eq "slow"} {
  # The routing obstructions of the edge bands (routed_clock.tcl) steer the partition's router only.
  # Left in, they would make the abstract obstruct the whole outline and close the bands to the top.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_occupied_layers $views/gather_way.lef
}
puts "Wrote the $corner view of $source.odb to $views"
