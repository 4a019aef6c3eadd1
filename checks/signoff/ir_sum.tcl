read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# M8 AND M9
# The platform gives the power-only layers no resistance, which stops the solver (PSM-0021). No Liberty
# is read, because the solver would then draw its own figure for the cells that it finds there, so the
# kit's units are set by hand.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [string match M* [$layer getName]]} {
    puts [format "LAYER %s %.6f %.4f" [$layer getName] [$layer getResistance] [expr {[$layer getWidth] / double($dbu)}]]
  }
}

# INSTANCE POWER
# Physical cells draw nothing. Every other instance must have a figure in the table.
foreach inst [$block getInsts] {
  set instances([string map {\\ {}} [$inst getName]]) $inst
}
set given [open $power_table]
set total 0.0
while {[gets $given line] >= 0} {
  lassign [split $line \t] name watts
  if {![info exists instances($name)]} {
    error "the power table names $name, which is not in $odb"
  }
  set_pdnsim_inst_power -inst [$instances($name) getName] -power $watts
  set total [expr {$total + $watts}]
  set powered($name) 1
  if {$watts > 0} {
    set drawing($name) 1
  }
}
close $given
set missing 0
foreach name [array names instances] {
  set kind [[$instances($name) getMaster] getType]
  if {[info exists powered($name)] || $kind in {CORE_SPACER CORE_WELLTAP}} continue
  if {[incr missing] <= 5} {
    puts "UNPOWERED $name $kind"
  }
}
puts [format "POWER %d %d %.9f" [array size powered] $missing $total]

# SUPPLY CONNECTIONS
# The solver leaves out the current of a cell whose supply pins are on no net.
set loose 0
foreach name [array names drawing] {
  set nets {}
  foreach iterm [[set instances($name)] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {"VDD" ni $nets || "VSS" ni $nets} {
    if {[incr loose] <= 5} {
      puts "LOOSE $name"
    }
  }
}
puts "LOOSE_COUNT $loose"

# SOURCES
# With no source points the net is fed over its own block pins. Otherwise the pins become plain wires,
# so the metal stays, and each point becomes a pin along its strap, one point step long.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name in $odb"
  }
  set points [set sources_$net_name]
  if {![llength $points]} {
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          puts [format "PIN %s %s %.4f %.4f" $net_name [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
      }
    }
    continue
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "no layer $layer_name for a source of $net_name"
    }
    set across [expr {[$layer getWidth] / 2}]
    set along [expr {round($source_step / 2.0 * $dbu)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [list $along $across] across along
    }
    set center_x [expr {round($x * $dbu)}]
    set center_y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$center_x - $across}] [expr {$center_y - $along}] \
      [expr {$center_x + $across}] [expr {$center_y + $along}]
    puts [format "PIN %s %s %.4f %.4f" $net_name $layer_name $x $y]
  }
  $pin setPlacementStatus FIRM
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $output.$net_name.csv
}
