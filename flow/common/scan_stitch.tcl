set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc net_of_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

source $::env(COMMON_DIR)/scan_common.tcl

# SCAN ORDER
# Flops are taken in bands of equal count from south to north, one band a chain, and each band is
# walked as a serpentine over stripes ten rows high, so that every scan net joins near neighbours.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 730 "$total scan flops cannot fill $chain_count chains"
}
set stripe [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set band_bottom [lindex $band 0 2]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {($y - $band_bottom) / $stripe}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $inst $row $along]
  }
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $flop 0]
  }
}

# RESET STAGES
# A flop that captures the reset port is followed in its chain by the flop that it alone feeds, if
# any, and never ends a chain: a chain end adds the scan-out port as a second load.
set reset_stages {}
foreach iterm [loads_through_buffers [[$block findBTerm $::env(SCAN_RESET_PORT)] getNet]] {
  if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend reset_stages [$iterm getInst]
  }
}
foreach stage $reset_stages {
  set followers {}
  foreach iterm [loads_through_buffers [net_of [$stage findITerm QN]]] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend followers [$iterm getInst]
    }
  }
  if {[llength $followers] == 1} {
    set follower [lindex $followers 0]
    set order [lsearch -all -inline -not -exact $order $follower]
    set order [linsert $order [expr {[lsearch -exact $order $stage] + 1}] $follower]
  }
}
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count - 1}]
  while {[lindex $order $end] in $reset_stages} {
    incr end -1
  }
  lappend ends $end
}
lset ends end [expr {$total - 1}]
if {[lindex $order end] in $reset_stages} {
  utl::error FLW 731 "The last scan flop captures $::env(SCAN_RESET_PORT)"
}

# STITCH
# SDFH has only QN, so each chain inverts at every flop.
proc ports_named {prefix count} {
  set block [ord::get_db_block]
  set ports {}
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "$prefix\[$index\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 732 "No port $prefix\[$index\]"
    }
    lappend ports $bterm
  }
  return $ports
}
set scan_in_ports [ports_named $::env(SCAN_IN_PORTS) $chain_count]
set scan_out_ports [ports_named $::env(SCAN_OUT_PORTS) $chain_count]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order $first [lindex $ends $chain]]
  set first [expr {[lindex $ends $chain] + 1}]
  set scan_in [lindex $scan_in_ports $chain]
  set scan_out [lindex $scan_out_ports $chain]

  set previous [net_of_port $scan_in]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN]]
  }

  # The scan-out port leaves the tie cell that the RTL gave it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report "chain $chain [$scan_in getName] [$scan_out getName] [llength $members]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  puts "Scan chain $chain: [llength $members] flops from [$scan_in getName] to [$scan_out getName]"
}
close $report
