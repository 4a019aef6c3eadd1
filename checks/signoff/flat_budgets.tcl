# MEAN CLOCK ARRIVAL
# Midway between the early and late arrival at each flop clock pin, as the partition's own budgets
# count it. SRAMs and clock gates are left out.
proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set mean {}
foreach instance $way_instances {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} {
      continue
    }
    if {![string match *DF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [mid_arrival $pin]}]
    incr count
  }
  if {!$count} {
    error "no flop clock pins in $instance"
  }
  dict set mean $instance [expr {$sum / $count}]
  puts [format "MEAN %s %d %.2f" $instance $count [dict get $mean $instance]]
}

set period [get_property [get_clocks fclk] period]
puts [format "PERIOD %.2f" $period]

# LAUNCH AND CAPTURE CLOCKS
# A register's clock pin, or for a top port the reference pin of its port delay.
proc register_clock {pin} {
  if {[get_property $pin is_port]} {
    set chosen [array names ::clock_arrival::chosen fclk,*]
    if {[llength $chosen] != 1} {
      error "top port [get_full_name $pin]: [llength $chosen] reference pins for fclk"
    }
    return $::clock_arrival::chosen([lindex $chosen 0])
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  error "[get_full_name $pin] is neither a port nor a register pin"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Leaf pins of a partition port's net inside the copy.
proc inside_pins {hierarchical direction} {
  set net [get_nets -quiet [get_full_name $hierarchical]]
  if {![llength $net]} {
    error "no net inside for [get_full_name $hierarchical]"
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    if {![get_property $pin is_hierarchical]} {
      lappend found $pin
    }
  }
  return $found
}

# A pin without a timed path is left out only if it is tied off or nothing outside reads it.
proc untimed {check instance group hierarchical leaves} {
  set name [get_full_name $hierarchical]
  foreach leaf $leaves {
    if {[sta::pin_sim_logic_value $leaf] in {0 1}} {
      puts "UNMEASURED $check $instance $group $name constant"
      return
    }
  }
  if {[get_property $hierarchical direction] eq "output"} {
    set readers 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $hierarchical] -filter "direction == input"] {
      if {![get_property $pin is_hierarchical]} {
        incr readers
      }
    }
    if {!$readers} {
      puts "UNMEASURED $check $instance $group $name unloaded"
      return
    }
  }
  error "no $check path through $name"
}

# INPUT PORTS
# The worst arrival at the port's loads inside, against the copy's mean: the figure set_input_delay
# needs. The launching register comes from the same path, so every pin gets its clock offset.
proc measure_input {check instance group hierarchical} {
  set mean [dict get $::mean $instance]
  set loads [inside_pins $hierarchical input]
  if {![llength $loads]} {
    puts "UNMEASURED $check $instance $group [get_full_name $hierarchical] unloaded"
    return
  }
  set worst ""
  foreach load $loads {
    set path [sta::vertex_worst_arrival_path [lindex [$load vertices] 0] $check]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set arrival [ps [$path arrival]]
    if {![finite $arrival]} {
      continue
    }
    if {$worst eq "" || ($check eq "max" ? $arrival > [lindex $worst 0] : $arrival < [lindex $worst 0])} {
      set worst [list $arrival $path $load]
    }
  }
  if {$worst eq ""} {
    untimed $check $instance $group $hierarchical $loads
    return
  }
  lassign $worst arrival path load
  set start [[$path start_path] pin]
  set clock [register_clock $start]
  set offset [expr {[mid_arrival $clock] - $mean}]
  set slack [get_property $load slack_$check]
  set required ""
  foreach other $loads {
    set time [required_time $check $other]
    if {$time ne "" && ($required eq "" || ($check eq "max" ? $time < $required : $time > $required))} {
      set required $time
    }
  }
  if {![finite $slack] || $required eq ""} {
    error "no $check slack at [get_full_name $load]"
  }
  puts [format "PORT %s %s %s %s %.2f %.2f %.2f %.2f %s" $check $instance $group \
    [get_full_name $hierarchical] [expr {$arrival - $mean}] $offset [expr {$required - $mean}] $slack \
    [get_full_name $clock]]
}

# The tightest required time at a pin over rise and fall: the earliest for setup, the latest for hold.
proc required_time {check pin} {
  set required ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${check}_$edge]
    set slack [get_property $pin slack_${check}_$edge]
    if {![finite $arrival] || ![finite $slack]} {
      continue
    }
    if {$check eq "max"} {
      set time [expr {$arrival + $slack}]
      if {$required eq "" || $time < $required} {
        set required $time
      }
    } else {
      set time [expr {$arrival - $slack}]
      if {$required eq "" || $time > $required} {
        set required $time
      }
    }
  }
  return $required
}

# The latest arrival for setup, the earliest for hold.
proc arrival_time {check pin} {
  set found ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${check}_$edge]
    if {![finite $arrival]} {
      continue
    }
    if {$found eq "" || ($check eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

# OUTPUT PORTS
# The required time at the port's driver, turned into the set_output_delay that gives the same
# required time against the copy's mean.
proc measure_output {check instance group hierarchical} {
  set mean [dict get $::mean $instance]
  set drivers [inside_pins $hierarchical output]
  if {[llength $drivers] != 1} {
    error "[get_full_name $hierarchical] has [llength $drivers] drivers inside"
  }
  set driver [lindex $drivers 0]
  set required [required_time $check $driver]
  if {$required eq ""} {
    untimed $check $instance $group $hierarchical $drivers
    return
  }
  set arrival [arrival_time $check $driver]
  if {$check eq "max"} {
    set figure [expr {$::period - $::setup_uncertainty - ($required - $mean)}]
    set meets [expr {$::period - $::setup_uncertainty - ($arrival - $mean)}]
  } else {
    set figure [expr {$mean + $::hold_uncertainty - $required}]
    set meets [expr {$mean + $::hold_uncertainty - $arrival}]
  }
  lappend ::outputs($check,$instance,$group) [list $figure $hierarchical $driver]
  puts [format "PORT %s %s %s %s %.2f - %.2f %.2f -" $check $instance $group [get_full_name $hierarchical] \
    $figure $meets [get_property $driver slack_$check]]
}

# The capturing register comes from a path search of about half a second, so only the pins with
# the worst figures in each group get one.
proc capture_offsets {check instance group} {
  set mean [dict get $::mean $instance]
  set ranked [lsort -real -decreasing -index 0 $::outputs($check,$instance,$group)]
  if {$check eq "min"} {
    set ranked [lsort -real -increasing -index 0 $::outputs($check,$instance,$group)]
  }
  foreach item [lrange $ranked 0 [expr {$::searched_pins - 1}]] {
    lassign $item figure hierarchical driver
    set ends [find_timing_paths -through $driver -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
      error "no $check path through [get_full_name $driver]"
    }
    set end [lindex $ends 0]
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} {
      set clock [register_clock $endpoint]
    } else {
      set clock [[$end target_clk_path] pin]
    }
    set offset [expr {[mid_arrival $clock] - $mean}]
    puts [format "CAPTURE %s %s %s %s %.2f %s" $check $instance $group [get_full_name $hierarchical] $offset \
      [get_full_name $clock]]
  }
}

# GROUPS
foreach check $budget_checks {
  foreach instance $way_instances {
    foreach {group direction patterns} $budget_groups {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $instance/$pattern -filter "direction == $direction"]
      }
      if {![llength $pins]} {
        error "no $direction pins $patterns on $instance"
      }
      puts "GROUP $check $instance $group [llength $pins]"
      foreach pin $pins {
        measure_$direction $check $instance $group $pin
      }
      if {$direction eq "output"} {
        capture_offsets $check $instance $group
      }
    }
  }
}
