source $::env(COMMON_DIR)/hold_cells.tcl

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well ahead of the flops. They
# are taken off the clock here and hung on the register tree once it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getName] ne "fclk"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 760 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock for the tree"

# CLOCK GATE CELL
# Synthesis maps every gate to the RVT x1 cell of the wrapper. On the tree it is the slowest stage
# (72 ps into a leaf net at SS), so each gate takes the LVT x3 cell, which has the same pins and
# function and 0.03 um2 more area.
if {[info exists ::env(CLOCK_GATE_TREE_CELL)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_TREE_CELL)]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  utl::info FLW 771 "$swapped clock gates take $::env(CLOCK_GATE_TREE_CELL)"
}

# With CLOCK_GATE_CLONE_FLOPS set in a partition, each gate is split into clones by placement cluster.
if {[info exists ::env(CLOCK_SPLIT_MASTER)] && [info exists ::env(CLOCK_GATE_CLONE_FLOPS)]} {
  source $::env(COMMON_DIR)/clone_gates.tcl
}

# SPLIT BY THE MACRO COLUMN
# With CLOCK_SPLIT_MASTER set, the clock's sinks are split by the side of the column that those macros
# form, and each side gets a tap buffer at the centre of its sinks. The tree builder then builds a tree
# below each tap and below each clock gate, so that only the clock net into the taps crosses the
# column. In the first partition pass the builder's one tree had its middle on the column's east face,
# and half its level-4 nets crossed the column twice (runs of 23 December).
if {[info exists ::env(CLOCK_SPLIT_MASTER)] && $::env(CLOCK_SPLIT_MASTER) ne ""} {
  set block [ord::get_db_block]
  set split_left 1e12
  set split_right -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_SPLIT_MASTER)} {
      set box [$inst getBBox]
      set split_left [expr {min($split_left, [$box xMin])}]
      set split_right [expr {max($split_right, [$box xMax])}]
    }
  }
  if {$split_left > $split_right} {
    utl::error FLW 763 "No $::env(CLOCK_SPLIT_MASTER) to split the clock by"
  }
  set split_x [expr {($split_left + $split_right) / 2}]
  # With CLOCK_SPLIT_CLONE_FLOPS set, a clock gate goes to the side where most of its flops are, at
  # their centre, so that the gated net does not cross the column: in a trial of 23 December the
  # fragment intake's gate stood on the east face and its flops to the west, and its leaf nets
  # reached 461 ps of slew. Legalization at the tree stage finds the gate a site. With trees below
  # every gate, the clones made the trial-route tree worse (415.0 to 561.9 ps against 342.4 to 444.5);
  # with small gates driving their flops directly they took it from 280.0-399.4 to 284.6-322.8 ps.
  set gate_insts {}
  if {[info exists ::env(CLOCK_SPLIT_CLONE_FLOPS)] && $::env(CLOCK_SPLIT_CLONE_FLOPS) ne ""} {
    set gate_insts [$block getInsts]
  }
  foreach inst $gate_insts {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set count [dict create west 0 east 0]
    set sum_x [dict create west 0 east 0]
    set sum_y [dict create west 0 east 0]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set side [expr {$x < $split_x ? "west" : "east"}]
      dict incr count $side
      dict set sum_x $side [expr {[dict get $sum_x $side] + $x}]
      dict set sum_y $side [expr {[dict get $sum_y $side] + $y}]
    }
    set side [expr {[dict get $count west] > [dict get $count east] ? "west" : "east"}]
    set n [dict get $count $side]
    if {$n == 0} {
      continue
    }
    # A gate with flops on both sides is cloned, and the clone clocks the smaller side's flops. Its
    # enable, test enable and clock are the gate's own.
    set other [expr {$side eq "west" ? "east" : "west"}]
    set minority [dict get $count $other]
    if {$minority >= $::env(CLOCK_SPLIT_CLONE_FLOPS)} {
      set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$other"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block "[$output getName]_$other"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {($x < $split_x ? "west" : "east") eq $other} {
          $iterm disconnect
          $iterm connect $clone_net
        }
      }
      set cx [expr {int([dict get $sum_x $other] / $minority)}]
      set cy [expr {int([dict get $sum_y $other] / $minority)}]
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      utl::info FLW 769 [format "Clock gate %s cloned for its %d flops on the %s side, at (%.1f, %.1f) um" \
        [$inst getName] $minority $other [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    }
    lassign [$inst getLocation] gx gy
    set gate_side [expr {$gx < $split_x ? "west" : "east"}]
    if {$gate_side eq $side && ($gx < $split_left || $gx > $split_right)} {
      continue
    }
    set cx [expr {int([dict get $sum_x $side] / $n)}]
    set cy [expr {int([dict get $sum_y $side] / $n)}]
    $inst setLocation $cx $cy
    utl::info FLW 768 [format "Clock gate %s moved to the %s side at (%.1f, %.1f) um, by %d of %d flops" \
      [$inst getName] $side [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $n \
      [expr {[dict get $count west] + [dict get $count east]}]]
  }

  set clock_net [$block findNet $::env(CLOCK_SPLIT_NET)]
  if {$clock_net eq "NULL"} {
    utl::error FLW 764 "No clock net $::env(CLOCK_SPLIT_NET)"
  }
  set sides [dict create west {} east {}]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend sides [expr {$x < $split_x ? "west" : "east"}] $iterm
  }
  set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set tap_nets {}
  foreach side {west east} {
    set iterms [dict get $sides $side]
    if {[llength $iterms] == 0} {
      utl::error FLW 765 "No clock sinks $side of the column"
    }
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {int($sx / [llength $iterms])}]
    set cy [expr {int($sy / [llength $iterms])}]
    set tap [odb::dbInst_create $block $tap_master clktap_$side]
    set net [odb::dbNet_create $block $::env(CLOCK_SPLIT_NET)_$side]
    $net setSigType CLOCK
    [$tap findITerm A] connect $clock_net
    [$tap findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    $tap setLocation $cx $cy
    $tap setPlacementStatus PLACED
    lappend tap_nets [$net getName]
    utl::info FLW 766 [format "Clock tap %s at (%.1f, %.1f) um drives %d sinks" $side \
      [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [llength $iterms]]
  }

  # ROOT BUFFER
  # The pin's driver sees only the root buffer beside the pin. With the taps on the pin's net, the
  # repair after global routing hung a BUFx6f on that net, and the far tap's input came 162.3 ps
  # after the pin (run base of 23 December 20:20). A tap more than CLOCK_ROOT_REPEAT_UM away along
  # the net's L-shaped path gets a repeater at the middle of that path.
  set pin_box [[$block findBTerm $::env(CLOCK_SPLIT_NET)] getBBox]
  set core [$block getCoreArea]
  set px [expr {max([$core xMin], min([$core xMax] - [$tap_master getWidth], [$pin_box xMin]))}]
  set py [expr {max([$core yMin], min([$core yMax] - [$tap_master getHeight], [$pin_box yMin]))}]
  set root [odb::dbInst_create $block $tap_master clkroot]
  set root_net [odb::dbNet_create $block $::env(CLOCK_SPLIT_NET)_root]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
  $root setLocation $px $py
  $root setPlacementStatus PLACED
  foreach side {west east} {
    set tap [$block findInst clktap_$side]
    [$tap findITerm A] disconnect
    lassign [$tap getLocation] tx ty
    set length [expr {(abs($tx - $px) + abs($ty - $py)) / 1000.0}]
    if {$length <= $::env(CLOCK_ROOT_REPEAT_UM)} {
      [$tap findITerm A] connect $root_net
      utl::info FLW 772 [format "Clock tap %s %.1f um from the root buffer" $side $length]
      continue
    }
    set half [expr {($length * 1000.0) / 2}]
    if {$half <= abs($tx - $px)} {
      set rx [expr {int($px + ($tx > $px ? 1 : -1) * $half)}]
      set ry $py
    } else {
      set rx $tx
      set ry [expr {int($py + ($ty > $py ? 1 : -1) * ($half - abs($tx - $px)))}]
    }
    set repeater [odb::dbInst_create $block $tap_master clkrepeat_$side]
    set repeat_net [odb::dbNet_create $block $::env(CLOCK_SPLIT_NET)_repeat_$side]
    $repeat_net setSigType CLOCK
    [$repeater findITerm A] connect $root_net
    [$repeater findITerm Y] connect $repeat_net
    [$tap findITerm A] connect $repeat_net
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    utl::info FLW 773 [format "Clock tap %s %.1f um from the root buffer, repeater at (%.1f, %.1f) um" \
      $side $length [expr {$rx / 1000.0}] [expr {$ry / 1000.0}]]
  }
  global_connect

  # The builder gets the taps' nets and every clock gate's output net, as one string of names: it
  # splits the option at spaces and finds each name as it stands (CTS-0056 on a Tcl list).
  # A small gate drives its flops itself. The builder gave each gate of six flops two levels of BUFx12f,
  # three buffers that stood in the crowded south-east corner and added about 55 ps to the latest
  # branch (second pass, 23 December).
  set clock_nets $tap_nets
  set direct 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        incr sinks
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$sinks <= $::env(CLOCK_GATE_DIRECT_SINKS) && $span <= $::env(CLOCK_GATE_DIRECT_SPAN)} {
      incr direct
      continue
    }
    lappend clock_nets [$net getName]
  }
  utl::info FLW 770 "$direct clock gates drive their flops without a tree"
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
  utl::info FLW 767 "Tree builder given [llength $clock_nets] clock nets"
}
