# FLAT INPUT REFERENCE
# The port budgets count from the mean clock arrival at the registers. The top's own constraints see
# only the spine's flops, flat timing sees the partitions' flops as well, and those land later (trial
# e3 of 25 December at SS: spine 405.7 ps, assembly 437.8 ps). Every input path into the spine is
# therefore shorter flat than at the top, by that difference: ret_ready into u_return_pipe/ret_error
# met at the top and missed flat by 16.7 ps. The largest input delays are raised by the difference
# here, so that the repair meets both references.
proc flat_input_reference {block} {
  set stream [open $::env(WAY_VIEWS)/gather_way_slow.insertion r]
  set flops 0
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "flop"} {
      set flops [lindex $line 1]
      set insertion [lindex $line 3]
    }
  }
  close $stream
  if {$flops == 0} {
    utl::error FLW 806 "No flop line in $::env(WAY_VIEWS)/gather_way_slow.insertion"
  }

  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == gather_way"] -filter "name == fclk"]
  set partition_sum 0.0
  foreach pin $partition_pins {
    set partition_sum [expr {$partition_sum + $flops * ([get_property $pin arrival_max_rise] + $insertion)}]
  }
  set partition_count [expr {$flops * [llength $partition_pins]}]

  set spine_sum 0.0
  set spine_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/CLK"]]
    if {$pin ne ""} {
      set spine_sum [expr {$spine_sum + [get_property $pin arrival_max_rise]}]
      incr spine_count
    }
  }
  set spine [expr {$spine_sum / $spine_count}]
  set assembly [expr {($spine_sum + $partition_sum) / ($spine_count + $partition_count)}]
  set shift [expr {$assembly - $spine}]
  utl::info FLW 807 [format "Flat input reference: spine flops %.1f ps (%d), assembly %.1f ps (%d), inputs %.1f ps later" \
    $spine $spine_count $assembly [expr {$spine_count + $partition_count}] $shift]
  if {$shift <= 0} {
    return
  }

  # The constraints as the timer holds them, with each largest input delay raised.
  set file [file join $::env(OBJECTS_DIR) flat_inputs.sdc]
  write_sdc -no_timestamp $file
  set stream [open $file r]
  set raised 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_input_delay\s+(-?[0-9.]+)\s} $line -> delay] && [string first " -min" $line] < 0} {
      set max [expr {[string first " -max" $line] < 0 ? "-max" : ""}]
      regsub {^set_input_delay\s+-?[0-9.]+} $line "set_input_delay [expr {$delay + $shift}] $max" line
      eval $line
      incr raised
    }
  }
  close $stream
  if {$raised == 0} {
    utl::error FLW 808 "No input delay to raise in $file"
  }
  utl::info FLW 809 "Flat input reference: $raised input delays raised"
}
