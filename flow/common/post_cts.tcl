set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin goes onto the leaf net of the nearest tree buffer that the clock reaches
# through buffers only, so it lands with the ungated flops.
proc ungated_leaf {inst root} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL" || $output eq ""} {
    continue
  }
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[string match DFF* [[[$iterm getInst] getMaster] getName]] ||
        [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lappend leaves [list $inst $output]
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer net
    if {![ungated_leaf $buffer $root]} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set d [expr {abs($bx - $x) + abs($by - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 761 "No ungated leaf of $root for $inst_name/$pin_name"
  }
  $iterm connect $best
  utl::info FLW 762 "$inst_name/$pin_name on [$best getName], [expr {$distance / 1000.0}] um from its buffer"
}

# CLOCK BALANCE
source $::env(COMMON_DIR)/balance_clock.tcl

# SCAN ORDER
# With the tree balanced, each chain is walked again one clock leaf at a time (scan_restitch.tcl).
source $::env(COMMON_DIR)/scan_restitch.tcl

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
