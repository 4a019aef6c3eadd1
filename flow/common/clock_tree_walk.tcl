# TREE WALK
# A node is a buffer, an inverter or a clock gate on the tree, and a sink is any other clock pin.
# Nodes below the same clock gate, with the same number of inversions, share a domain.
proc walk_clock_net {net domain parity} {
  lappend ::clock_nets $net
  set ::clock_nodes($net) {}
  set ::clock_sinks($net) {}
  set ::clock_net_domain($net) [list $domain $parity]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set gate [get_property $cell is_clock_gate]
    set inverter [get_property $cell is_inverter]
    if {$gate || $inverter || [get_property $cell is_buffer]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set output_net [get_nets -quiet -of_objects $output]
      # dummy load
      if {$output_net eq "" || [llength [get_pins -of_objects $output_net -filter "direction == input"]] == 0} {
        continue
      }
      lappend ::clock_nodes($net) $pin
      set ::clock_node_net($pin) $output_net
      set ::clock_node_cell($pin) $cell
      set ::clock_node_output($pin) $output
      set ::clock_node_arrival($pin) [get_property $output arrival_max_rise]
      if {$gate} {
        walk_clock_net $output_net [get_full_name $cell] $parity
      } elseif {$inverter} {
        walk_clock_net $output_net $domain [expr {1 - $parity}]
      } else {
        walk_clock_net $output_net $domain $parity
      }
    } else {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      lappend ::clock_sinks($net) $pin
      set ::clock_sink_arrival($pin) $arrival
    }
  }
}

# Earliest and latest sink below net, kept for every node on the way.
proc net_span {net} {
  set low 1e30
  set high -1e30
  foreach pin $::clock_sinks($net) {
    set low [expr {min($low, $::clock_sink_arrival($pin))}]
    set high [expr {max($high, $::clock_sink_arrival($pin))}]
  }
  foreach pin $::clock_nodes($net) {
    lassign [net_span $::clock_node_net($pin)] node_low node_high
    set ::clock_node_span($pin) [list $node_low $node_high]
    set low [expr {min($low, $node_low)}]
    set high [expr {max($high, $node_high)}]
  }
  return [list $low $high]
}

proc scan_clock_tree {} {
  foreach name {nodes sinks node_net node_cell node_output node_arrival node_span sink_arrival net_domain} {
    array unset ::clock_$name
  }
  set ::clock_nets {}
  set ::clock_roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        set net [get_nets [[$port getNet] getName]]
      } else {
        set net [get_nets -of_objects $source]
      }
      lappend ::clock_roots $net
      walk_clock_net $net root 0
    }
  }
  foreach net $::clock_roots {
    net_span $net
  }
}

# Logs the arrivals of ungated flops, gated flops and SRAMs, and returns all of them sorted.
proc sink_summary {label} {
  set groups {flop gated sram all}
  foreach group $groups {
    set values($group) {}
  }
  foreach net $::clock_nets {
    set gated [expr {[lindex $::clock_net_domain($net) 0] ne "root"}]
    foreach pin $::clock_sinks($net) {
      if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        set group sram
      } elseif {$gated} {
        set group gated
      } else {
        set group flop
      }
      lappend values($group) $::clock_sink_arrival($pin)
      lappend values(all) $::clock_sink_arrival($pin)
    }
  }
  foreach group $groups {
    set count [llength $values($group)]
    if {$count == 0} {
      continue
    }
    set sorted [lsort -real $values($group)]
    set sum 0.0
    foreach value $sorted {
      set sum [expr {$sum + $value}]
    }
    utl::info FLW 780 [format "%s %-5s %5d sinks, min %.1f mean %.1f max %.1f ps" $label $group \
      $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
  }
  return [lsort -real $values(all)]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# LATE BRANCHES
# A branch whose sinks all lie after the median, and end more than margin after it, moves onto the
# net of the same domain within distance that the clock reaches latest while still early enough.
# Where there is none, its own branches are tried. Returns the number of moves.
proc move_late_branches {arrivals margin distance} {
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set late_limit [expr {$median + $margin}]

  set donors {}
  foreach net $::clock_nets {
    if {[lsearch -exact $::clock_roots $net] >= 0} {
      continue
    }
    set earliest 1e30
    foreach pin [concat $::clock_nodes($net) $::clock_sinks($net)] {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lappend donors [list $net $::clock_net_domain($net) $earliest [pin_location $driver]]
  }

  set moves {}
  set pending $::clock_roots
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin $::clock_nodes($net) {
      lassign $::clock_node_span($pin) low high
      if {$high <= $late_limit} {
        continue
      }
      if {$low <= $median} {
        lappend pending $::clock_node_net($pin)
        continue
      }
      set required [expr {[get_property $pin arrival_max_rise] - ($high - $late_limit)}]
      lassign [pin_location $pin] x y
      set best ""
      set best_arrival -1e30
      foreach donor $donors {
        lassign $donor donor_net domain arrival location
        if {$domain ne $::clock_net_domain($net) || $arrival > $required} {
          continue
        }
        lassign $location donor_x donor_y
        if {abs($donor_x - $x) + abs($donor_y - $y) > $distance} {
          continue
        }
        if {$arrival > $best_arrival} {
          set best $donor_net
          set best_arrival $arrival
        }
      }
      if {$best eq ""} {
        lappend pending $::clock_node_net($pin)
        continue
      }
      lappend moves [list $pin $best]
    }
  }

  set ::clock_moved {}
  foreach move $moves {
    lassign $move pin net
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::clock_moved [list $iterm [$iterm getNet]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    utl::info FLW 781 "[get_full_name $pin] moved to [get_full_name $net]"
  }
  return [llength $moves]
}

# Puts back the branches that the last move_late_branches moved.
proc restore_late_branches {} {
  foreach entry $::clock_moved {
    lassign $entry iterm net
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 784 "[llength $::clock_moved] moved branches put back"
  set ::clock_moved {}
}

