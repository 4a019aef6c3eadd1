# CLOCK ARRIVALS
# Late and early arrival of the rising edge at every register clock pin, and where the clock enters
# each level. Hierarchical pins carry no arrival, so a partition's clock pin is taken at the first
# loads inside it, the inputs of its root buffers.
proc arrival_at {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
}

proc first_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

set file [open $arrival_file.partial w]
puts $file "LOADED $loaded"
puts $file "ANNOTATION $unannotated $partial"
puts $file "UNCLOCKED $unclocked"

set port_loads [first_loads [get_nets fclk]]
if {![llength $port_loads]} {
  error "the clock port fclk drives no cell"
}
puts $file "PORT fclk [join [arrival_at $port_loads]]"

foreach instance $way_instances {
  set loads [first_loads [get_nets $instance/fclk]]
  if {![llength $loads]} {
    error "the clock pin of $instance drives no cell"
  }
  puts $file "PARTITION $instance [llength $loads] [join [arrival_at $loads]]"
}

set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell]} {
    set kind sram
  } elseif {[string match *DF* $cell]} {
    set kind flop
  } else {
    set kind other
  }
  set level top
  regexp {^(u_way\d+)/} $name -> level
  puts $file "PIN $kind $level $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  incr count
}
puts $file "PINS $count"
close $file
file rename -force $arrival_file.partial $arrival_file
puts "ARRIVALS $count $arrival_file"
