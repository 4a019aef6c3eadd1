# PROPAGATED CLOCK
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(COMMON_DIR)/clock_tree_walk.tcl

# Adds delay buffers ahead of pin, one at a time, while the next one still fits before the target.
# late is the latest sink below pin, and probe is the pin that shows the added delay. Each buffer is
# timed, the next one is expected to match it, and one that overshoots is taken out again.
proc pad_clock_pin {pin probe late cell} {
  lassign [pin_location $pin] x y
  set arrival [get_property $probe arrival_max_rise]
  set step $::clock_delay_step
  while {$::clock_target - $late >= $step - $::clock_delay_tolerance} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name clock_delay -net_name clock_delay_net]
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
# The large clock gates and the leaves that hang far from the tree buffers stuck at the macro
# column's edge are the ones that move.
# A move loads its new net, and everything below that net lands later. Where the latest sink ends up
# later than before (a trial of 23 December on the split tree: 425.9 to 472.1 ps), the moves are
# taken back.
set latest [lindex $arrivals end]
move_late_branches $arrivals 30.0 30.0
estimate_parasitics -placement
scan_clock_tree
set arrivals [sink_summary "Late branches moved:"]
if {[lindex $arrivals end] > $latest} {
  restore_late_branches
  estimate_parasitics -placement
  scan_clock_tree
  set arrivals [sink_summary "Moves taken back:"]
}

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
