set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are the late rising edge at the slow corner, in ps.
proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] * 1.0}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc flop_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match {*DF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc partition_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == gather_way"] -filter "name == fclk"]
}

# CLOCK PINS THE TREE LEFT OPEN
# The tree builder has left one clock gate clone's CLK on no net (u_beat_merge g_way[1] g_entry[3],
# clone 24, in run base of 20:01 and again at 00:40 of the next day), which leaves its flops unclocked.
# Each such pin joins the output net of the nearest leaf buffer that drives clock gates.
set gate_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_leaves [list $inst $output]
      break
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match *DF* $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set distance 1e30
  foreach leaf $gate_leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 779 "No leaf buffer for the open clock pin of [$inst getName]"
  }
  $clock connect $best
  utl::warn FLW 779 "[$inst getName]/CLK was on no net after the tree, joined to [$best getName], [expr {$distance / double($dbu)}] um away"
}
estimate_parasitics -placement

# PARTITION INSERTION
# The partition's view states the mean insertion of its flops. A view written before its tree states
# none, and the planned figure stands in for it.
set insertion_file $::env(WAY_VIEWS)/gather_way_slow.insertion
set partition_insertion $::env(PARTITION_INSERTION_PS)
set stream [open $insertion_file r]
set header [gets $stream]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "flop" && [regexp {from [456]_} $header]} {
    set partition_insertion [lindex $line 3]
  }
}
close $stream
utl::info FLW 772 "Partition flop insertion taken as $partition_insertion ps ($insertion_file: $header)"

# PARTITION TRUNK
# The trunk runs from the fclk port down the spine centre line to the die centre, where one buffer
# drives the four partition clock pins, which sit symmetrically about it.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set port_net [[$block findBTerm fclk] getNet]
set port_box [[lindex [[$block findBTerm fclk] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set die [$block getDieArea]
set top_y [expr {[$die yMax] - 2 * $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set step [expr {int($::env(CLOCK_TRUNK_STEP) * $dbu)}]
set stages [expr {max(1, int(ceil(double($top_y - $centre_y) / $step)))}]

set net $port_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set y [expr {$top_y - ($top_y - $centre_y) * $stage / $stages}]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$stage"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_net_$stage"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach entry $::partition_clock_pins {
  [[$block findInst [lindex $entry 0]] findITerm fclk] connect $net
}
set centre_buffer $buffer
global_connect
estimate_parasitics -placement

# DELAY BUFFERS
# The buffers are made in the database itself: insert_buffer looks for the hierarchical net of each
# load, which a clone's clock pin lacks, and it stopped with RSZ-3014 after it had already taken the
# pin off its net (run base of 20:01 left two flops unclocked). The trunk's delay buffers
# are made the same way. A location in database units may be given; the default is the loads' centre.
set ::delay_count 0
proc delay_loads {net iterms master base {location {}}} {
  set block [ord::get_db_block]
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 778 "No net ahead of [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]"
  }
  while {[$block findInst ${base}_$::delay_count] ne "NULL" ||
         [$block findNet ${base}_net_$::delay_count] ne "NULL"} {
    incr ::delay_count
  }
  set name ${base}_$::delay_count
  incr ::delay_count
  set buffer [odb::dbInst_create $block $master $name]
  # A net named as a cell breaks the Verilog netlist and its parasitics (23 December, 03:40).
  set delayed [odb::dbNet_create $block ${base}_net_[expr {$::delay_count - 1}]]
  $delayed setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  if {[llength $location] == 2} {
    $buffer setLocation {*}$location
  } else {
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $delayed
  }
}


# TRUNK DELAY
# The partition flops are set to land on a high percentile of the spine flops' arrivals, or nearer the
# latest spine flop where that lies further out (CLOCK_BALANCE_LATE_PS), and leaf balancing lifts the
# earlier spine flops to them. When the trunk is early, delay buffers go in at the
# die centre. When the spine is early, they go in at the root of its tree.
set delay_cells $::env(CLOCK_DELAY_CELLS)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set flops [flop_clock_pins]
proc spine_percentile {pins fraction} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
for {set round 0} {$round < 12} {incr round} {
  set spine [spine_percentile $flops $::env(CLOCK_BALANCE_PERCENTILE)]
  set spine [expr {max($spine, [spine_percentile $flops 1.0] - $::env(CLOCK_BALANCE_LATE_PS))}]
  set partitions [mean_arrival [partition_pins]]
  set error [expr {$partitions + $partition_insertion - $spine}]
  utl::info FLW 773 [format "Trunk round %d: spine flops %.1f ps (percentile), partition pins %.1f ps, partition flops %.1f ps" \
    $round $spine $partitions [expr {$partitions + $partition_insertion}]]
  if {abs($error) <= 0.5 * $tolerance} {
    break
  }
  # A slow cell for a large step, a fast one for the last.
  set cell [expr {abs($error) > 2 * $tolerance ? [lindex $delay_cells end] : [lindex $delay_cells 0]}]
  if {$error < 0} {
    set load [$centre_buffer findITerm A]
    delay_loads [$load getNet] [list $load] [$db findMaster $cell] clock_trunk_delay
  } else {
    set root_loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_0"} {
        lappend root_loads $iterm
      }
    }
    delay_loads $port_net $root_loads [$db findMaster $cell] clock_root_delay [list $x $top_y]
  }
  estimate_parasitics -placement
}
set target [expr {[mean_arrival [partition_pins]] + $partition_insertion}]

# LEAF BALANCING
# Every group of flops on one leaf net whose mean lands more than CLOCK_LEAF_EARLY_PS early of the
# partition flops gets a delay buffer ahead of the cell that drives it, so that each step is small.
# Ahead of a clock gate, the buffer also gives the gate's enable that much more time. The window is
# the flat clock's: every flop and SRAM pin of the assembly inside 100 ps. Lifted to within the
# trunk's 10 ps instead, the spine took 4,007 delay buffers in four rounds on the routed partition's
# views (24 December, 08:20), doubled its clock nets to 6,546 and did not clear global route's
# overflow in 22 rounds.
set cell [lindex $delay_cells 0]
set cell_master [$db findMaster $cell]
set leaf_master [$db findMaster $::env(CLOCK_LEAF_DELAY_CELL)]
for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set groups [dict create]
  foreach pin [flop_clock_pins] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set inserted 0
  set late 0
  dict for {name pins} $groups {
    set error [expr {[mean_arrival $pins] - $target}]
    if {$error > $tolerance} {
      incr late
    }
    if {$error >= -$::env(CLOCK_LEAF_EARLY_PS)} {
      continue
    }
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] == 1 && [llength $loads] == [llength $pins]} {
      set driver_cell [get_cells -of_objects $driver]
      set input_name [expr {[string match ICG* [get_property $driver_cell ref_name]] ? "CLK" : "A"}]
      set input [sta::sta_to_db_pin [get_pins -of_objects $driver_cell -filter "name == $input_name"]]
      delay_loads [$input getNet] [list $input] $cell_master clock_balance_delay
    } else {
      set iterms {}
      foreach pin $pins {
        lappend iterms [sta::sta_to_db_pin $pin]
      }
      delay_loads [[lindex $iterms 0] getNet] $iterms $leaf_master clock_balance_delay
    }
    incr inserted
  }
  utl::info FLW 774 "Leaf round $round: $inserted delay buffers for [dict size $groups] leaf groups, $late groups late"
  if {$inserted == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

# OPEN CLOCK PINS
# insert_buffer has left a clone's clock pin unconnected (run base of 20:01), so every clock gate and
# flop is checked before timing repair.
set open_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match *DF* $master]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
    lappend open_clock_pins [$inst getName]/CLK
  }
}
if {[llength $open_clock_pins] > 0} {
  utl::error FLW 777 "[llength $open_clock_pins] clock pins left unconnected: [lrange $open_clock_pins 0 9]"
}

# SUMMARY
set spine_arrivals {}
foreach pin [flop_clock_pins] {
  lappend spine_arrivals [arrival $pin]
}
set spine_arrivals [lsort -real $spine_arrivals]
set partition_arrivals {}
foreach pin [partition_pins] {
  lappend partition_arrivals [arrival $pin]
}
set partition_arrivals [lsort -real $partition_arrivals]
utl::info FLW 775 [format "Spine flops %.1f to %.1f ps, partition pins %.1f to %.1f ps, partition flops at %.1f ps" \
  [lindex $spine_arrivals 0] [lindex $spine_arrivals end] [lindex $partition_arrivals 0] \
  [lindex $partition_arrivals end] $target]

# SCAN ORDER
# Each chain is walked again one clock leaf at a time (scan_restitch.tcl). In the top rebuilt on
# 23 December, 6,814 of its 10,752 hold buffers stood on scan inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(COMMON_DIR)/scan_restitch.tcl

# PORT BUDGETS
# The top has no SRAMs and balances its own tree above, so the shared post-tree script, which balances
# every branch to the latest sink, is not run here: it would pad the partition trunk to the spine's
# latest flop. The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# GATE ENABLE SKEW
# A clock gate clocks ahead of its flops, and an input budget counts from the flops' mean clock, so an
# enable from a late port can miss setup at the gate while the paths from its flops have slack. The
# return port's output gate clones, enabled from ret_ready, missed by up to 35.3 ps at the tree stage
# of run base of 24 December with 26.6 ps left on ret_data. Such a gate gets a delay buffer ahead of
# its clock, a round at a time, while every path from its flops keeps CLOCK_GATE_SKEW_MARGIN_PS.
estimate_parasitics -placement
set skew_master [$db findMaster [lindex $delay_cells 0]]
for {set round 0} {$round < $::env(CLOCK_GATE_SKEW_ROUNDS)} {incr round} {
  set delayed 0
  set held 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable_slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$enable_slack >= 0} {
      continue
    }
    set output_slack 1e9
    set gated_clocks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend gated_clocks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == output"] {
        set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
      }
    }
    if {$output_slack < $::env(CLOCK_GATE_SKEW_MARGIN_PS) - $enable_slack} {
      incr held
      continue
    }
    # The flat clock's window bounds the delay too: in the top of 24 December 06:22 the return port's
    # output flops behind delayed gates came to 572.6 ps at SS, against partition flops from 432.4 ps,
    # and the flat skew to 140.2 ps. A gate whose flops already land CLOCK_GATE_SKEW_LATE_PS after
    # the partition flops is held, and its enable is left to timing repair.
    if {[llength $gated_clocks] && [mean_arrival $gated_clocks] > $target + $::env(CLOCK_GATE_SKEW_LATE_PS)} {
      incr held
      continue
    }
    set clock [$inst findITerm CLK]
    delay_loads [$clock getNet] [list $clock] $skew_master clock_skew_delay
    incr delayed
  }
  utl::info FLW 776 "Enable skew round $round: $delayed clock gates delayed, $held held by their flops' slack"
  if {$delayed == 0} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

# TIMING REPAIR
global_connect
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
