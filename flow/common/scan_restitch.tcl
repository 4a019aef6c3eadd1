# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location at global placement, before the clock tree exists. Neighbours
# in a chain then often sit on different leaves, and at the fast corner the skew between leaves
# exceeds a flop's clock to output: in the first partition pass 3,711 of 5,567 hold buffers stood on
# scan inputs. Once the tree is built, each chain keeps its flops but is walked again one clock leaf
# at a time, the leaves in the same serpentine as before and the flops of a leaf nearest first, so
# that only the hops between leaves see the skew between leaves. Timing repair follows, and repairs
# those hops as before.
#

source $::env(COMMON_DIR)/scan_common.tcl
source $::env(COMMON_DIR)/drop_unloaded_buffers.tcl

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The tree buffer or clock gate above a flop, skipping the delay buffers that balance_clock.tcl adds
# at single sinks.
proc restitch_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set guard 0} {$guard < 20} {incr guard} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match clock_delay* [$inst getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  utl::error FLW 790 "No clock leaf found above [$flop getName]"
}

proc restitch_is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan flop whose SI a net reaches, through buffers and inverters, or "".
proc restitch_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[restitch_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [restitch_next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The load that joins the scan-out port to the chain's last flop, taken as far back towards that
# flop as the buffers on the way serve the port alone: {bterm OBJ} or {iterm OBJ}. A buffer that also
# drives logic stays where it is, since moving it would move that logic to another flop (the first
# build of this procedure did so, and sign-off's equivalence check failed on 66 registers).
proc restitch_tail_load {port tail_net} {
  set element [list bterm $port]
  set net [$port getNet]
  for {set guard 0} {$guard < 50} {incr guard} {
    if {$net eq $tail_net} {
      return $element
    }
    set driver [restitch_driver $net]
    set loads [expr {[llength [$net getBTerms]] - 1}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 0 || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      if {$driver ne "" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 798 "An inverter ([[$driver getInst] getName]) lies between a chain's last flop and [$port getName]"
      }
      return $element
    }
    set input [[$driver getInst] findITerm A]
    set element [list iterm $input]
    set net [$input getNet]
  }
  return {}
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# RESET STAGES
# As at stitching: a flop that captures the reset port keeps the flop that it alone feeds after it,
# and ends no chain.
set reset_stages {}
set follower_of [dict create]
foreach iterm [loads_through_buffers [[$block findBTerm $::env(SCAN_RESET_PORT)] getNet]] {
  if {[[$iterm getMTerm] getName] eq "D" && [restitch_is_scan_flop [$iterm getInst]]} {
    lappend reset_stages [$iterm getInst]
  }
}
foreach stage $reset_stages {
  set followers {}
  foreach iterm [loads_through_buffers [[$stage findITerm QN] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [restitch_is_scan_flop [$iterm getInst]]} {
      lappend followers [$iterm getInst]
    }
  }
  if {[llength $followers] == 1} {
    dict set follower_of $stage [lindex $followers 0]
  }
}
set followers [dict values $follower_of]

set stripe [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set report [open $::env(REPORTS_DIR)/scan_chains_by_leaf.txt w]
set hops_before 0
set hops_after 0
set total_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORTS)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORTS)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 791 "No scan ports for chain $chain"
  }

  # The chain as stitched.
  set members {}
  set net [$scan_in getNet]
  set flop [restitch_next_flop $net]
  set head_net ""
  while {$flop ne ""} {
    if {[llength $members] == 0} {
      set head_net [[$flop findITerm SI] getNet]
    }
    if {[lsearch -exact $members $flop] >= 0} {
      utl::error FLW 792 "Scan chain $chain loops at [$flop getName]"
    }
    lappend members $flop
    set flop [restitch_next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $members] < 2} {
    utl::error FLW 793 "Scan chain $chain has [llength $members] flops"
  }
  set tail [restitch_tail_load $scan_out [[[lindex $members end] findITerm QN] getNet]]
  if {[llength $tail] == 0} {
    utl::error FLW 794 "Scan chain $chain does not reach [$scan_out getName]"
  }

  # Group by leaf, in the order in which the chain first meets each leaf.
  set leaves {}
  set leaf_members [dict create]
  set bottom 1e12
  foreach flop $members {
    lassign [$flop getLocation] x y
    set bottom [expr {min($bottom, $y)}]
  }
  set previous_leaf ""
  foreach flop $members {
    set leaf [restitch_leaf $flop]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
      incr hops_before
    }
    set previous_leaf $leaf
    if {[lsearch -exact $followers $flop] >= 0} {
      continue
    }
    if {![dict exists $leaf_members $leaf]} {
      lappend leaves $leaf
      dict set leaf_members $leaf {}
    }
    dict lappend leaf_members $leaf [list $flop]
  }

  # Leaves in a serpentine over stripes ten rows high, by their flops' centre.
  set keyed {}
  foreach leaf $leaves {
    set sx 0
    set sy 0
    set entries [dict get $leaf_members $leaf]
    foreach entry $entries {
      lassign [[lindex $entry 0] getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $entries]}]
    set cy [expr {$sy / [llength $entries]}]
    set row [expr {int(($cy - $bottom) / $stripe)}]
    set along [expr {$row % 2 ? $cx : -$cx}]
    lappend keyed [list $leaf $row $along]
  }
  set order {}
  lassign [[lindex $members 0] getLocation] px py
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    set leaf [lindex $entry 0]
    # Within a leaf the flops are walked nearest first, from wherever the chain stands.
    set left [dict get $leaf_members $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach member $left {
        lassign [[lindex $member 0] getLocation] x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      set flop [lindex $left $best 0]
      set left [lreplace $left $best $best]
      lassign [$flop getLocation] px py
      lappend order $flop
      if {[dict exists $follower_of $flop] && [lsearch -exact $members [dict get $follower_of $flop]] >= 0} {
        lappend order [dict get $follower_of $flop]
        lassign [[dict get $follower_of $flop] getLocation] px py
      }
    }
  }
  # A follower whose stage is in another chain keeps a place of its own.
  foreach flop $members {
    if {[lsearch -exact $order $flop] < 0} {
      lappend order $flop
    }
  }
  if {[llength $order] != [llength $members]} {
    utl::error FLW 795 "Scan chain $chain: [llength $order] flops ordered of [llength $members]"
  }
  # No chain ends on a reset stage.
  set last [expr {[llength $order] - 1}]
  while {[lindex $order $last] in $reset_stages && $last > 0} {
    incr last -1
  }
  if {$last != [llength $order] - 1} {
    set moved [lrange $order $last+1 end]
    set order [concat [lrange $order 0 $last-1] $moved [list [lindex $order $last]]]
  }
  if {[lindex $order end] in $reset_stages} {
    utl::error FLW 796 "Scan chain $chain would end on [[lindex $order end] getName]"
  }

  # STITCH
  set old_tail_net [[[lindex $members end] findITerm QN] getNet]
  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  lassign $tail kind object
  if {$previous ne $old_tail_net} {
    $object disconnect
    $object connect $previous
  }

  set previous_leaf ""
  foreach flop $order {
    set leaf [restitch_leaf $flop]
    if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
      incr hops_after
    }
    set previous_leaf $leaf
  }
  incr total_flops [llength $order]
  puts $report "chain $chain [$scan_in getName] [$scan_out getName] [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName] [restitch_leaf $flop]"
  }
}
close $report
utl::info FLW 797 "Scan chains walked by clock leaf: $total_flops flops, hops between leaves $hops_before before and $hops_after after"
drop_unloaded_buffers
