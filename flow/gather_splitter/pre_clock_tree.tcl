source $::env(COMMON_DIR)/pre_cts.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE CLONES
# A gate that drives a few hundred flops gets a subtree of its own, so the tree builder clocks the gate
# up to 200 ps ahead of the flops that launch its enable. Each gate is split into clones that drive
# one small placement cluster of flops each (CLOCK_GATE_CLONE_FLOPS, and CLOCK_GATE_CLONE_SPAN in um of
# half perimeter), placed at the cluster's centre. The tree is then built on fclk alone, so that every
# clone drives its flops directly and is clocked just ahead of them.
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
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set clusters [split_cluster $loads $clone_flops $clone_span]
  set index 0
  foreach cluster $clusters {
    lassign [cluster_centre $cluster] x y
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block $gate_master $name]
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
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
utl::info FLW 770 "Cloned clock gates: [llength $gates] gates, $clones clones"

# ENABLE NETS OF THE CLONES
# Every clone hangs on its gate's ENA and SE nets, which placement has already buffered for the gate
# alone, and no later step before global route repairs them: in the top of 23 December the scan_en
# leaves drove up to 132 gate SE pins and ENA nets up to 26 clones (651 ps and 853 ps of slew at SS).
# They are repaired here, with the slew margin that global route also uses, and the tree builder's
# legalization places the new buffers.
# The partition's Liberty sets no slew limit on its pins, so no repair saw the long nets into them
# (frag_addr into the south pair reached 432 ps at SS at the tree stage). Sign-off holds every pin to
# the cells' 320 ps, and so does the flow from here on.
set_max_transition 320 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
global_connect

# PARTITION CLOCK PINS
# The partitions are clocked from a trunk of their own (post_clock_tree.tcl), so the tree builder
# balances the spine alone.
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gather_way"} {
    continue
  }
  set iterm [$inst findITerm fclk]
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 771 "Took [llength $::partition_clock_pins] partition clock pins off the clock for the tree"
