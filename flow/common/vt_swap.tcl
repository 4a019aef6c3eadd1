# THRESHOLD SWAP ECO
# The last setup misses of a routed level are repaired by swapping cells on the failing paths to
# the faster threshold flavour of the same cell. The flavours of an ASAP7 cell share their outline
# and pins, so every wire stays as routed and the extracted parasitics stay valid: the slack that
# this session reads is the slack of the database it writes.
#
# Why not repair_timing here: once the resizer changes a cell, it drops the extracted parasitics of
# the cell's nets and times them by wire load models, which this kit does not have, that is, with no
# wire (EST-0027). In the partition's third ECO round of 24 December it read +20.5 ps after sizing
# and the routed result was -3.6 ps; the path to u_delivery/successor_q[57] had lost the 18 fF of
# wire on its 85-load net (u_delivery/net7483) in the repair's view.
#
# A swap is kept only if it raises the path's endpoint slack and leaves the level's worst hold
# slack at the fast corner at or above the lower of its value before the swap and
# ECO_VT_HOLD_FLOOR_PS. Flops, clock gates and clock tree cells are not swapped.
# Setup is read in the functional mode, hold with scan_en free (below).

# LIBRARIES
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
set_dont_use $::env(DONT_USE_CELLS)

# Setup is read in the functional mode (ECO_FUNC_SDC holds scan_en low), as sign-off times it; hold
# with scan_en free, so that the scan paths count too.
read_sdc $::env(ECO_FUNC_SDC)
if {[info exists ::env(ECO_FLAT_INPUT_REFERENCE)] && $::env(ECO_FLAT_INPUT_REFERENCE)} {
  source $::env(COMMON_DIR)/flat_inputs.tcl
  flat_input_reference $block
}
proc worst_hold {} {
  unset_case_analysis [get_ports scan_en]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  read_sdc $::env(ECO_FUNC_SDC)
  return $slack
}
# An endpoint is a pin, or a port of the level.
proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  return $object
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set margin $::env(ECO_VT_SETUP_MARGIN_PS)
set floor $::env(ECO_VT_HOLD_FLOOR_PS)
# The worst hold slack of the database as it stands. Each reading times the whole level twice (the
# mode changes), so it is read once at the start and again only after a swap; a swap that is taken
# back leaves the database, and so this figure, as it was.
set hold_now [worst_hold]
puts [format "VT swap start: worst setup %.2f ps, worst hold %.2f ps" [worst_setup] $hold_now]

# The fastest flavour of a cell: the same name with the SLVT suffix, where the kit has it and it is
# not barred from use.
proc faster_master {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name -> stem vt]} {
    return ""
  }
  set candidate ${stem}SL
  if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
    return ""
  }
  set cell [lindex [get_lib_cells -quiet $candidate] 0]
  if {$cell eq "" || [get_property $cell dont_use]} {
    return ""
  }
  return $candidate
}

# Cells that the clock reaches are left as they are.
set clock_insts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set clock_insts [[$iterm getInst] getName] 1
  }
}

set swapped {}
set refused 0
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 \
    -endpoint_path_count 1 -sort_by_slack]
  # A later search frees the paths of this one, so only the endpoints' names are kept.
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  utl::info FLW 780 "VT swap round $round: [llength $endpoints] endpoints under $margin ps"
  if {[llength $endpoints] == 0} {
    break
  }
  set changed 0
  foreach endpoint $endpoints {
    # The path is read again for each endpoint, since earlier swaps may have moved it.
    set path [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint] -group_path_count 1] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$slack >= $margin} {
      continue
    }
    set path_pins {}
    foreach point [get_property $path points] {
      lappend path_pins [get_property $point pin]
    }
    foreach pin $path_pins {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $clock_insts $name]} {
        continue
      }
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL"} {
        continue
      }
      set master [$db_inst getMaster]
      if {[$master isSequential]} {
        continue
      }
      set from [$master getName]
      set to [faster_master $from]
      if {$to eq ""} {
        continue
      }
      $db_inst swapMaster [[ord::get_db] findMaster $to]
      set new_path [lindex [find_timing_paths -path_delay max -to [endpoint_object $endpoint] -group_path_count 1] 0]
      set new_slack [get_property $new_path slack]
      # Hold is read only for a swap that raises the slack, the only kind that can be kept.
      if {$new_slack <= $slack + 0.1} {
        $db_inst swapMaster $master
        incr refused
        continue
      }
      set hold_after [worst_hold]
      if {$hold_after < min($hold_now, $floor)} {
        $db_inst swapMaster $master
        incr refused
        continue
      }
      set hold_now $hold_after
      lappend swapped "$name $from -> $to"
      incr changed
      set slack $new_slack
      if {$slack >= $margin} {
        break
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
utl::info FLW 781 "VT swap: [llength $swapped] cells swapped, $refused trials taken back"
foreach line $swapped {
  puts "  swapped $line"
}
puts [format "VT swap end: worst setup %.2f ps, worst hold %.2f ps" [worst_setup] [worst_hold]]
report_tns

# Each swapped cell keeps its place, its pins and its wires.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
