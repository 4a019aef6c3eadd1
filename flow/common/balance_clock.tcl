# PROPAGATED CLOCK
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Adds delay buffers ahead of pin, one at a time, while the next one still fits before the target.
# late is the latest sink below pin, and probe is the pin that shows the added delay. Each buffer is
# timed, the next one is expected to match it, and one that overshoots is taken out again.
proc pad_clock_pin {pin probe late cell} {
  lassign [pin_location $pin] x y
  set arrival [get_property $probe arrival_max_rise]
  set step $::clock_delay_step
  while {$::clock_target - $late >= $step - $::clock_delay_tolerance} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay]
    set previous $arrival
    set arrival [get_property $probe arrival_max_rise]
    set step [expr {max($arrival - $previous, 1.0)}]
    if {$late + $step > $::clock_target + $::clock_delay_tolerance} {
      remove_buffers $buffer
      break
    }
    incr ::clock_delay_count
    set late [expr {$late + $step}]
  }
}

# Pads the branches below net top down, so that a branch moves as a whole before its parts do. The
# delay already added above a node is read from its output.
proc pad_clock_net {net} {
  foreach pin $::clock_nodes($net) {
    set output $::clock_node_output($pin)
    set shift [expr {[get_property $output arrival_max_rise] - $::clock_node_arrival($pin)}]
    set late [expr {[lindex $::clock_node_span($pin) 1] + $shift}]
    pad_clock_pin $pin $output $late $::clock_delay_cell
    pad_clock_net $::clock_node_net($pin)
  }
  foreach pin $::clock_sinks($net) {
    set late [get_property $pin arrival_max_rise]
    if {$::clock_target - $late < $::clock_sink_gap} {
      continue
    }
    set cell $::clock_delay_cell
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      set cell $::clock_macro_delay_cell
    }
    pad_clock_pin $pin $pin $late $cell
  }
}

# TREE BUILDER DELAY CHAINS
# clock_tree_synthesis balances the clock gates, which it treats as macros, against the register tree
# with chains of delay buffers at both roots. The chains add about 150 ps to every flop and still leave
# the gated flops up to 120 ps apart, so they are taken out and the tree is balanced again below.
scan_clock_tree
sink_summary "Built tree:"
set delay_buffers {}
foreach net $::clock_nets {
  foreach pin $::clock_nodes($net) {
    if {[string match *delaybuf_* [get_full_name $::clock_node_cell($pin)]]} {
      lappend delay_buffers $::clock_node_cell($pin)
    }
  }
}
# remove_buffers with no argument would strip every buffer, the clock tree too.
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
estimate_parasitics -placement
scan_clock_tree
set arrivals [sink_summary "Without delay chains:"]

# LATE BRANCHES
# A branch whose sinks all lie after the median, and end more than clock_late_margin after it, moves
# onto the net of the same domain within clock_move_distance that the clock reaches latest while still
# early enough. Where there is none, its own branches are tried. The large clock gates and the leaves
# that hang far from the tree buffers stuck at the macro column's edge are the ones that move.
set clock_late_margin 30.0
set clock_move_distance 30.0
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set late_limit [expr {$median + $clock_late_margin}]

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
      if {abs($donor_x - $x) + abs($donor_y - $y) > $clock_move_distance} {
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

foreach move $moves {
  lassign $move pin net
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $net]
  utl::info FLW 781 "[get_full_name $pin] moved to [get_full_name $net]"
}
estimate_parasitics -placement
scan_clock_tree
set arrivals [sink_summary "Late branches moved:"]

# DELAY PADDING
# The flow sources this file inside a procedure, so the settings that the procedures read are global.
# Every branch that ends a buffer delay or more ahead of the latest sink gets delay buffers at its
# input. The SRAM clock pins (25 fF) take the tree's own buffer, to hold the clock slew. A second pass
# picks up what the first one left.
set ::clock_delay_cell BUFx2_ASAP7_75t_L
set ::clock_macro_delay_cell [lindex $::env(CTS_BUF_LIST) 0]
set ::clock_delay_step 20.0
set ::clock_delay_tolerance 6.0
# Single sinks are padded only this far ahead, which keeps buffers off most leaf nets.
set ::clock_sink_gap 20.0
set ::clock_delay_count 0
set ::clock_target [lindex $arrivals end]
for {set pass 0} {$pass < 2} {incr pass} {
  foreach net $::clock_roots {
    pad_clock_net $net
  }
  estimate_parasitics -placement
  scan_clock_tree
  sink_summary "Padding pass $pass:"
}
utl::info FLW 782 [format "%d clock delay buffers, target %.1f ps" $::clock_delay_count $::clock_target]

# LEGALIZE
detailed_placement
estimate_parasitics -placement
scan_clock_tree
sink_summary "Balanced tree:"
