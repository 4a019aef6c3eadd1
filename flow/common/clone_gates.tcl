# CLOCK GATE CLONES
# Each gate is split into clones that drive one small placement cluster of flops each
# (CLOCK_GATE_CLONE_FLOPS, and CLOCK_GATE_CLONE_SPAN in um of half perimeter), placed at the
# cluster's centre, so that no gate needs a tree of its own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clone_flops $::env(CLOCK_GATE_CLONE_FLOPS)
set clone_span [expr {$::env(CLOCK_GATE_CLONE_SPAN) * $dbu}]
set gate_master [$db findMaster $::env(CLOCK_GATE_CLONE_CELL)]

proc split_cluster {iterms limit span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $limit && $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  # Halves of whole clusters, so that every clone ends up with a similar load.
  set clusters [expr {max(2, int(ceil([llength $iterms] / double($limit))))}]
  set half [expr {int(ceil($clusters / 2.0)) * [llength $iterms] / $clusters}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_cluster [lrange $sorted $half end] $limit $span]]
}

proc cluster_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set index 0
  foreach cluster [split_cluster $loads $clone_flops $clone_span] {
    lassign [cluster_centre $cluster] x y
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
    incr index
  }
}
global_connect
utl::info FLW 789 "Cloned clock gates: [llength $gates] gates, $clones clones"

# ENABLE NETS OF THE CLONES
# The clones hang on their gate's ENA and SE nets, which placement buffered for the gate alone.
# These nets run from the enable logic to the gates across the reorder buffer column, and the
# routed wire goes round the macros: one delivery enable was estimated here at 31 fF and 226 ps of
# slew at SS and came out of the router at 37 to 44 fF and 316 to 610 ps (partition, 24 December).
# The repair therefore keeps the flow's slew margin (SLEW_MARGIN).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set margin_args {}
if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
  set margin_args [list -slew_margin $::env(SLEW_MARGIN)]
}
repair_design {*}$margin_args -verbose
global_connect
