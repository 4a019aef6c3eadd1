# LIBRARIES
# Both corners in one session, each with its own copy of the routed parasitics, so that hold is
# repaired on the fast corner's delays.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "ECO start"
report_worst_slack -max
report_worst_slack -min
report_tns

# SNAPSHOT
# Each net's pins and each cell's place and master, so that the log states what the repair changed.
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set before_pins [dict create]
foreach net [$block getNets] {
  dict set before_pins [$net getName] [net_pins $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The fillers make room for the new and resized cells. Every other cell stays where it is.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# The routing's guides are loaded for the incremental router, which the repair then keeps up to date.
if {![grt::have_routes]} {
  utl::error FLW 791 "No global routing guides in 6_final.odb"
}
global_route -start_incremental

# SLEW
# Nets that a repair makes get no parasitics in this session: the resizer falls back to wire load
# models (EST-0027), that is, to no wire at all, and the extracted parasitics cannot be mixed with
# its own estimates (EST-0104). repair_design therefore judged its buffers without their wires: in
# the partition's first round of 24 December it put a BUFx2 beside the driver of a 90 um clock gate
# enable net, whose slew at SS then rose from 0.32 to 0.61 ns. Slew is repaired here by sizing up
# the drivers of the pins over the limit, on the extracted parasitics, which keep every net as
# routed. A driver that has no larger cell of its family (a scan flop) is listed.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slews [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      if {![dict exists $slews $pin] || $slew > [dict get $slews $pin]} {
        dict set slews $pin $slew
      }
    }
  }
  return $slews
}

proc slew_violators {} {
  return [lsort [dict keys [slew_violations]]]
}

proc larger_master {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family drive suffix vt]} {
    return NULL
  }
  foreach size {2 3 4 5 6 8 10 11 12 13 16 24} {
    if {$size <= $drive} {
      continue
    }
    foreach candidate [list ${family}x${size}${suffix}_$vt ${family}x${size}f_$vt ${family}x${size}_$vt] {
      set larger [[ord::get_db] findMaster $candidate]
      if {$larger ne "NULL" && [sta::find_liberty_cell $candidate] ne "NULL"} {
        set cell [lindex [get_lib_cells $candidate] 0]
        if {![get_property $cell dont_use]} {
          return $larger
        }
      }
    }
  }
  return NULL
}

# NEW CELLS
# A buffer that this round adds is named PREFIX_N and its output net PREFIX_net_N, with N the first
# number that no earlier round has used: a name taken makes odb::dbInst_create return NULL.
proc new_buffer {block master prefix} {
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_net_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
  set net [odb::dbNet_create $block "${prefix}_net_$index"]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    utl::error FLW 816 "Could not create ${prefix}_$index or its net"
  }
  return [list $buffer $net]
}

# A driver is sized up one step a pass while that brings its net's worst pin down. A step that takes
# less than ECO_SLEW_STEP_GAIN of it off is taken back and the driver left alone, since the wire sets
# the slew there (WIRE-BOUND NETS, below). Kept at the larger cell, such a driver was sized again in
# every later round, so that no round could stand.
proc iterm_of {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 797 "Slew: no pin $pin in the database"
  }
  return $iterm
}

proc net_worst_slews {block slews} {
  set worst [dict create]
  dict for {pin slew} $slews {
    set net [[iterm_of $block $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
      dict set worst $name $slew
    }
  }
  return $worst
}

proc output_net_name {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

set resized {}
set unsized {}
set set_back {}
set pass_sized {}
for {set pass 1} {$pass <= 7} {incr pass} {
  set slews [slew_violations]
  set worst [net_worst_slews $block $slews]
  foreach entry $pass_sized {
    lassign $entry inst master before
    set net_name [output_net_name $inst]
    if {[dict exists $worst $net_name] &&
        [dict get $worst $net_name] > (1.0 - $::env(ECO_SLEW_STEP_GAIN)) * $before} {
      replace_cell [$inst getName] $master
      lappend set_back [$inst getName]
    } else {
      lappend resized [$inst getName]
    }
  }
  set pass_sized {}
  if {$pass == 7} {
    break
  }
  set violators [lsort [dict keys $slews]]
  utl::info FLW 792 "Slew pass $pass: [llength $violators] pins over the limit"
  set drivers {}
  foreach pin $violators {
    set iterm [iterm_of $block $pin]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  foreach inst [lsort -unique $drivers] {
    if {[$inst getName] in $set_back} {
      continue
    }
    set larger [larger_master [$inst getMaster]]
    if {$larger eq "NULL"} {
      lappend unsized [$inst getName]
      continue
    }
    set net_name [output_net_name $inst]
    set before [expr {[dict exists $worst $net_name] ? [dict get $worst $net_name] : 0.0}]
    lappend pass_sized [list $inst [[$inst getMaster] getName] $before]
    replace_cell [$inst getName] [$larger getName]
  }
  if {[llength $pass_sized] == 0} {
    break
  }
}
utl::info FLW 793 "Slew: [llength [lsort -unique $resized]] drivers sized up;\
  [llength [lsort -unique $set_back]] set back, their nets wire-bound: [lrange [lsort -unique $set_back] 0 9];\
  no larger cell for [llength [lsort -unique $unsized]]: [lrange [lsort -unique $unsized] 0 19]"

# CLOCK PIN SLEW
# The clock pin slew limit applies at TT, which this session does not load. On the partition's
# sign-off of 24 December 12:34, clock pins above 50 ps at TT had 1.30 to 1.45 times that slew at
# SS, so a clock sink over ECO_CLOCK_SLEW_PS at the slow corner has its driver sized up one step.
# The one leaf over the limit there (62.4 ps at TT) was load-bound: a BUFx12f with 66 fF, two SRAM
# clock pins and ten flops on 5 fF of wire.
set clock_resized {}
set clock_unsized {}
set clock_drivers {}
foreach clock_net [$block getNets] {
  if {[$clock_net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$clock_net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    # Registers, clock gates and macros only. Sizing the top's root delay buffer for the slew at the
    # input of the buffer that it drives (241.9 ps, then 185.4 ps at SS, both ECO rounds of 24 December)
    # made the whole spine earlier, away from the partitions' flops.
    set sink_master [[$iterm getInst] getMaster]
    if {![$sink_master isSequential] && ![$sink_master isBlock]} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ ""} $name]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$driver ne "" && $worst > $::env(ECO_CLOCK_SLEW_PS)} {
    lappend clock_drivers [list $driver $worst [$clock_net getName]]
  }
}
foreach entry $clock_drivers {
  lassign $entry inst worst net_name
  set larger [larger_master [$inst getMaster]]
  if {$larger eq "NULL"} {
    lappend clock_unsized "$net_name ([format %.1f $worst] ps)"
    continue
  }
  utl::info FLW 789 "Clock pin slew [format %.1f $worst] ps at the slow corner on $net_name:\
    [[$inst getMaster] getName] -> [$larger getName]"
  replace_cell [$inst getName] [$larger getName]
  lappend clock_resized [$inst getName]
}
utl::info FLW 788 "Clock pin slew: [llength $clock_resized] drivers sized up;\
  no larger cell for [llength $clock_unsized]: [lrange $clock_unsized 0 9]"

# MACRO CLOCK PINS
# A leaf still over the limit at the largest buffer is load-bound. Its macro clock pins move to a
# buffer of their own, fed from the leaf driver's input, so they stay at the leaf's depth. On the
# partition of 2026-12-26 both fragment table macros (25 fF a clock pin) shared a leaf with 11 flops,
# and its BUFx24 gave 73.9 ps at TT against 60 (sign-off run of 06:09). The buffer goes beside the
# leaf driver. Placed at the macros' clock pins, on the west edge of the table, it read 0.88% of
# static drop on VSS against the partition's 0.5% (sign-off run of 09:39).
set macro_buffers {}
if {[info exists ::env(ECO_CLOCK_MACRO_CELL)]} {
  set macro_master [[ord::get_db] findMaster $::env(ECO_CLOCK_MACRO_CELL)]
  foreach entry $clock_drivers {
    lassign $entry inst worst net_name
    if {[$inst getName] in $clock_resized} {
      continue
    }
    set leaf_input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set leaf_input [$iterm getNet]
      }
    }
    set macro_pins {}
    set others 0
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      } else {
        incr others
      }
    }
    if {$leaf_input eq "" || [llength $macro_pins] == 0 || $others == 0} {
      continue
    }
    lassign [new_buffer $block $macro_master eco_clock_macro] buffer branch
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $leaf_input
    [$buffer findITerm Y] connect $branch
    foreach iterm $macro_pins {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers "$net_name ([llength $macro_pins] pins)"
  }
  utl::info FLW 817 "Macro clock pins: [llength $macro_buffers] load-bound leaves gave theirs a buffer: $macro_buffers"
}

# FAR CLOCK SINKS
# A register that placement left far from the rest of its leaf hangs on the end of a long leaf wire,
# which sizing the leaf driver does not cure: on the top routed on 24 December,
# u_reset_pipe/way_rst_n stood 81 um from its BUFx12f and had 60.69 ps at TT against 60, and it
# read under 75 ps at SS, so the pass above left it. A register over ECO_CLOCK_FAR_UM from its
# leaf driver gets a buffer of its own beside it.
set far_buffers {}
if {[info exists ::env(ECO_CLOCK_FAR_UM)]} {
  set far_master [[ord::get_db] findMaster $::env(ECO_CLOCK_FAR_CELL)]
  set far_limit [expr {$::env(ECO_CLOCK_FAR_UM) * [$block getDbUnitsPerMicron]}]
  set far_sinks {}
  foreach clock_net [$block getNets] {
    if {[$clock_net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$clock_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || ![$master isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
        lappend far_sinks $iterm
      }
    }
  }
  foreach iterm $far_sinks {
    set clock_net [$iterm getNet]
    lassign [new_buffer $block $far_master eco_clock_far] buffer branch
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $branch
    $iterm disconnect
    $iterm connect $branch
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend far_buffers "[[$iterm getInst] getName] on [$clock_net getName]"
  }
  utl::info FLW 803 "Far clock sinks: [llength $far_buffers] given their own buffer: $far_buffers"
}

# FLAT CLOCK WINDOW
# Every flop and SRAM clock pin of the assembly must arrive within 100 ps of each other. A partition's
# flops land at its clock pin's arrival plus the mean flop insertion of its view, the tree stage's
# target. A leaf whose earliest flop lies over ECO_CLOCK_EARLY_PS before that target gets a delay
# buffer ahead of its driver. On the top routed on 24 December the spine's flops began at 366.8 ps
# and the partitions' ended at 473.1 ps (flat skew 106.3 ps at SS) against a target of 441.6 ps.
set early_buffers 0
if {[info exists ::env(ECO_CLOCK_EARLY_PS)]} {
  set insertion ""
  set stream [open $::env(WAY_VIEWS)/gather_way_slow.insertion r]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "flop"} {
      set insertion [lindex $line 3]
    }
  }
  close $stream
  if {$insertion eq ""} {
    utl::error FLW 804 "No flop line in $::env(WAY_VIEWS)/gather_way_slow.insertion"
  }
  set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == gather_way"] -filter "name == fclk"]
  set sum 0.0
  foreach pin $partition_clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set target [expr {$sum / [llength $partition_clock_pins] + $insertion}]
  set floor [expr {$target - $::env(ECO_CLOCK_EARLY_PS)}]
  set delay_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_CELL)]
  for {set round 0} {$round < 2} {incr round} {
    set earliest [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/CLK"]]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set net_name [[$clock_pin getNet] getName]
      if {![dict exists $earliest $net_name] || $arrival < [dict get $earliest $net_name]} {
        dict set earliest $net_name $arrival
      }
    }
    set lifted 0
    dict for {net_name arrival} $earliest {
      if {$arrival >= $floor} {
        continue
      }
      set driver ""
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        continue
      }
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set upper [$input getNet]
      lassign [new_buffer $block $delay_master eco_clock_early] buffer delayed
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $delayed
      $input disconnect
      $input connect $delayed
      lassign [$input getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr early_buffers
      incr lifted
    }
    utl::info FLW 805 [format "Flat clock window, round %d: target %.1f ps, floor %.1f ps, %d leaves lifted" \
      $round $target $floor $lifted]
    if {$lifted == 0} {
      break
    }
  }
}

# WIRE-BOUND NETS
# Where sizing the driver does not bring a net's far pins under the limit, its wire dominates (a
# BUFx5 with 50 loads over 30.6 fF of wire had 434 ps at its far loads in trial p3 of 24 December,
# and stayed there at every larger size). Its loads are split into clusters by place, each driven by
# a buffer at its centre, so that each new net is short. The new nets have no parasitics in this
# session, so a net is split only where the path through it has ECO_SPLIT_SLACK_PS of setup slack
# to spare for the buffer; the rest go to the far pin pass.
# A net with ECO_SPLIT_FAR_PINS or more pins over the limit is split whatever its slack. Only those
# pins move, in clusters of up to twice the span, each behind a buffer at the point of its cluster's
# bounding box nearest the driver, so that one wire crosses to each cluster; a buffer at each pin
# would leave the net as long as it was.
proc split_by_place {iterms limit span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $limit && $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_place [lrange $sorted $half end] $limit $span]]
}

set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_CELL)]
set split_nets {}
set unsplit {}
set split_buffers 0
set far_nets {}
set critical_nets {}
set wire_bound {}
set wire_bound_pins [slew_violators]
set far_pins [dict create]
set split_moved [dict create]
# Each far pin's wire delay is read here, on the extracted parasitics, before the passes below drop
# those of the nets that they touch: the arrival at the pin less the arrival at its driver's output,
# on the later of the two edges.
set far_wire [dict create]
proc far_wire_of {far_wire load_name} {
  return [expr {[dict exists $far_wire $load_name] ? [dict get $far_wire $load_name] : 0.0}]
}
proc wire_delay {load_name driver_name} {
  set load_pin [get_pins [string map {\\ ""} $load_name]]
  set driver_pin [get_pins [string map {\\ ""} $driver_name]]
  set delay 0.0
  foreach edge {rise fall} {
    set load_arrival [get_property $load_pin arrival_max_$edge]
    set driver_arrival [get_property $driver_pin arrival_max_$edge]
    if {[string is double -strict $load_arrival] && [string is double -strict $driver_arrival] &&
        abs($load_arrival) < 1e6 && abs($driver_arrival) < 1e6} {
      set delay [expr {max($delay, $load_arrival - $driver_arrival)}]
    }
  }
  return $delay
}
# From here to the hold repair the level is timed in its functional mode (ECO_FUNC_SDC holds scan_en
# low), as sign-off times setup: with scan_en free against fclk, the scan enable tree's own setup
# misses (-36.9 ps into a clock gate's SE pin on the top routed on 24 December, 16:25) would keep its
# wire-bound nets from being split and send the setup repair after paths that never switch at speed.
read_sdc $::env(ECO_FUNC_SDC)
foreach pin $wire_bound_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  if {$iterm ne "NULL" && ![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
      [[$iterm getNet] getSigType] eq "SIGNAL"} {
    lappend wire_bound [$iterm getNet]
    dict lappend far_pins [[$iterm getNet] getName] $iterm
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set far_wire "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
          [wire_delay "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
  }
}
foreach net [lsort -unique $wire_bound] {
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  if {$driver eq ""} {
    lappend unsplit [$net getName]
    continue
  }
  set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set many_far [expr {[llength [dict get $far_pins [$net getName]]] >= $::env(ECO_SPLIT_FAR_PINS)}]
  if {[llength $loads] < 2 ||
      [catch {get_property [get_pins [string map {\\ ""} $driver_name]] slack_max} driver_slack] ||
      $driver_slack < $::env(ECO_SPLIT_SLACK_PS)} {
    if {!$many_far || [llength $loads] < 2} {
      lappend far_nets [list $net $driver]
      continue
    }
    lappend critical_nets [$net getName]
    set targets [dict get $far_pins [$net getName]]
    set span [expr {2 * $::env(ECO_SPLIT_SPAN_UM) * $dbu}]
    set at_entry 1
  } else {
    set targets $loads
    set span [expr {$::env(ECO_SPLIT_SPAN_UM) * $dbu}]
    set at_entry 0
  }
  lappend split_nets [$net getName]
  lassign [$driver getAvgXY] found driver_x driver_y
  # A cluster of one load gets no buffer, which would stand on its pin and shorten no wire: the load
  # stays on the net, and a far pin among such loads goes to the far pin pass.
  set single_far 0
  foreach cluster [split_by_place $targets $::env(ECO_SPLIT_LOADS) $span] {
    if {[llength $cluster] == 1} {
      if {[lsearch -exact [dict get $far_pins [$net getName]] [lindex $cluster 0]] >= 0} {
        set single_far 1
      }
      continue
    }
    set xs {}
    set ys {}
    foreach load $cluster {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {$at_entry} {
      set buffer_x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set buffer_y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    } else {
      set buffer_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set buffer_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    lassign [new_buffer $block $split_master eco_split] buffer branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $cluster {
      dict set split_moved "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
      $load disconnect
      $load connect $branch
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  if {$single_far} {
    lappend far_nets [list $net $driver]
  }
}
global_connect
set far_names [lmap entry $far_nets {[lindex $entry 0] getName}]
utl::info FLW 798 "Wire-bound nets: [llength $split_nets] split with $split_buffers buffers,\
  [llength $critical_nets] of them for their far pins without the slack: [lrange $critical_nets 0 9];\
  [llength $far_nets] left to the far pin pass: [lrange $far_names 0 9];\
  [llength $unsplit] without a driver: [lrange $unsplit 0 9]"

# TIMING
# Setup is repaired by sizing and threshold swaps only, which keep every net and its extracted
# parasitics. Hold buffers make short nets beside their loads, where the missing wire counts for
# little. The resizer drops the extracted parasitics of each net that a change touches and times it
# with no wire (EST-0027), so it reads too much slack: in the partition's rounds of 24 December it
# read +5.2 and +20.5 ps, and the routed results were -5.7 and -3.6 ps (the path to
# u_delivery/successor_q[57] had lost the 18 fF of wire on its 85-load net in the repair's view). It
# aims ECO_SETUP_MARGIN_PS above zero, and the threshold swap after the last route
# (flow/common/vt_swap.tcl), which keeps every wire, takes what is left.
if {[info exists ::env(ECO_FLAT_INPUT_REFERENCE)] && $::env(ECO_FLAT_INPUT_REFERENCE)} {
  source $::env(COMMON_DIR)/flat_inputs.tcl
  flat_input_reference $block
}

# NOTHING TO REPAIR
# Where the passes above changed no cell, no far pin has the slack for its buffer, and setup
# (functional mode) and hold (scan_en free) are met on the extracted parasitics, the routed database
# stands and the round ends here.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
# A far pin that the pass after the setup repair would buffer keeps the round going.
set far_ready 0
foreach entry $far_nets {
  set net [lindex $entry 0]
  foreach load [dict get $far_pins [$net getName]] {
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[dict exists $split_moved $load_name]} {
      continue
    }
    if {([info exists ::env(ECO_FAR_WIRE_PS)] &&
         [far_wire_of $far_wire $load_name] >= $::env(ECO_FAR_WIRE_PS)) ||
        (![catch {get_property [get_pins [string map {\\ ""} $load_name]] slack_max} load_slack] &&
         $load_slack >= $::env(ECO_SPLIT_SLACK_PS))} {
      incr far_ready
    }
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
read_sdc $::env(ECO_FUNC_SDC)
if {$changed == 0 && $far_ready == 0 && $setup >= 0 && $hold >= 0} {
  utl::info FLW 814 [format "ECO: setup %.1f ps, hold %.1f ps, no cell changed: the routed database stands" $setup $hold]
  # The make target reads this file and skips the round's reports, its threshold swap and the rounds
  # after it, which would read the same database.
  set stands [open $::env(RESULTS_DIR)/eco_stands w]
  puts $stands [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  close $stands
  exit
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -verbose

# FAR PINS
# A wire-bound net with one load or too little slack for a split may still have a far pin over the
# limit. That pin gets a buffer of its own halfway between the driver and the pin, which halves the
# wire on each side, where its path has ECO_SPLIT_SLACK_PS of slack after the setup repair, or where
# its wire delay, read on the extracted parasitics before that repair, is ECO_FAR_WIRE_PS or more.
# Halving a wire takes about half of that delay off, so a buffer whose own delay is under half the
# wire's makes the path faster, whatever its slack. Any other far pin is listed.
# A halfway point on a macro moves along the line to the pin until it is 1 um clear of every macro:
# the driver, sized for its net, keeps the wire over the macro, and the buffer takes the rest.
# The setup repair swaps commutative inputs, so a pin listed before it may now carry another net: such
# a pin is left alone, since a buffer from the net it was listed on would give two inputs of one gate
# the same signal.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}
proc clear_of_macros {boxes x0 y0 x1 y1} {
  for {set step 25} {$step <= 50} {incr step} {
    set x [expr {round($x0 + ($x1 - $x0) * $step / 50.0)}]
    set y [expr {round($y0 + ($y1 - $y0) * $step / 50.0)}]
    set inside 0
    foreach box $boxes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$x >= $box_x0 && $x <= $box_x1 && $y >= $box_y0 && $y <= $box_y1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $x $y]
    }
  }
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set far_buffered {}
set far_left {}
set far_swapped {}
foreach entry $far_nets {
  lassign $entry net driver
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach load [dict get $far_pins [$net getName]] {
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[dict exists $split_moved $load_name]} {
      continue
    }
    set load_net [$load getNet]
    if {$load_net eq "NULL" || [$load_net getId] != [$net getId]} {
      lappend far_swapped $load_name
      continue
    }
    set long_wire [expr {[info exists ::env(ECO_FAR_WIRE_PS)] &&
      [far_wire_of $far_wire $load_name] >= $::env(ECO_FAR_WIRE_PS)}]
    if {!$long_wire &&
        ([catch {get_property [get_pins [string map {\\ ""} $load_name]] slack_max} load_slack] ||
         $load_slack < $::env(ECO_SPLIT_SLACK_PS))} {
      lappend far_left "$load_name ([format %.1f [far_wire_of $far_wire $load_name]] ps of wire)"
      continue
    }
    lassign [$load getAvgXY] found x y
    lassign [new_buffer $block $split_master eco_split] buffer branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $load disconnect
    $load connect $branch
    $buffer setLocation {*}[clear_of_macros $macro_boxes $driver_x $driver_y $x $y]
    $buffer setPlacementStatus PLACED
    lappend far_buffered "$load_name ([format %.1f [far_wire_of $far_wire $load_name]] ps of wire)"
  }
}
global_connect
utl::info FLW 815 "Far pins: [llength $far_buffered] buffered halfway from their driver: [lrange $far_buffered 0 9];\
  [llength $far_left] left with too little slack: [lrange $far_left 0 9];\
  [llength $far_swapped] moved to another net by the setup repair: [lrange $far_swapped 0 9]"
# Hold is repaired with scan_en free again, so that the scan paths are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before_cells $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "ECO repaired"
report_worst_slack -max
report_worst_slack -min

# CHANGED NETS
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before_cells $name] ||
    [dict get $before_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
set touched [lsort -unique $touched]
utl::info FLW 790 "ECO: [llength $touched] nets changed"

# ROUTING
# Every signal wire is destroyed and the whole level routed again on the updated guides. Routing the
# changed nets alone stopped with DRT-1231 (a pin without an access point) in every ECO round of
# 24 December, on pins of cells that had not moved (a flop's D and SE pins in the partition, a scan
# enable in the top); a second detailed_route in the same session then started over with 19,402
# violations and stopped at 93 shorts. Routed in a fresh session with the nets of every cell within
# 1 um of a changed cell as well (trials i1 and e4 of 25 December), it stopped the same way, in the
# partition after 37 minutes at its second iteration, whose first had cost as much as a whole route's.
# A whole route from the guides converges as the stage's own did.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 795 "ECO: wires of $destroyed nets destroyed for the route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
