source $::env(COMMON_DIR)/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set spine_west [expr {($die_width - $::env(SPINE_WIDTH)) / 2.0}]
set spine_east [expr {($die_width + $::env(SPINE_WIDTH)) / 2.0}]

# CLOCK
# fclk enters on the spine centre line, where the trunk of the tree runs down to the die centre.
set track_offset 0.012
set track_pitch 0.048
set centre [expr {$track_offset + round(($die_width / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name fclk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.2} -force_to_die_boundary
note_pin fclk top M5 $centre

# MEMORY PORTS
# Each mN_axi_ port sits on the die edge beside u_wayN, level with the partition pin that its net reaches.
set memory_ports 0
set tied_ports {}
foreach bterm [$block getBTerms] {
  if {![string match {m[0-3]_axi_*} [$bterm getName]]} continue
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "gather_way"} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    lappend tied_ports [$bterm getName]
    continue
  }
  set box [$partition_pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {[$box xMin] < [$die dx] / 2 ? 0.0 : $die_width}]
  set layer [[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -pin_size {0.2 0.024} \
    -force_to_die_boundary
  note_pin [$bterm getName] [expr {$x == 0.0 ? "left" : "right"}] [$layer getName] $y
  incr memory_ports
}
puts "Placed $memory_ports memory port pins beside their partitions"

# The AR fields that the top ties reach no partition pin. They go on the same edge as their
# partition, within its height.
foreach port $tied_ports {
  regexp {^m([0-3])_axi_} $port -> index
  set box [[$block findInst u_way$index] getBBox]
  set edge [expr {[$box xMin] < [$die dx] / 2 ? "left" : "right"}]
  set_io_pin_constraint -pin_names [get_ports $port] \
    -region $edge:[expr {[$box yMin] / double($dbu)}]-[expr {[$box yMax] / double($dbu)}]
  note_pin_range [list $port] $edge [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
if {[llength $tied_ports] > 0} {
  puts "Kept [llength $tied_ports] tied memory port pins on their partitions' edges"
}

# PARTITION SCAN PORTS
# A partition's chains run straight through to the top's scan ports, and each partition's scan pins
# face the spine about 67 um from its own die edge. The north pair's ports go on the north edge:
# from the south edge, the clock-to-output inside the partition and 200 um of wire left scan_out[15]
# and scan_out[23] 20.2 ps short in the sign-off of 23 December.
set north_scan_ports {}
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "gather_way" && [[$inst getBBox] yMin] > [$die dy] / 2} {
      lappend north_scan_ports [$bterm getName]
      break
    }
  }
}
puts "Placed [llength $north_scan_ports] scan ports of the north partitions on the north edge"

# CLIENT PORT AND RESET OVER THE NORTH END OF THE SPINE
set north_pins [concat [get_ports cmd_*] [get_ports ret_*] [get_ports frst_n] [get_ports $north_scan_ports]]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$spine_west + 1}]-[expr {$spine_east - 1}]
note_pin_range [lmap port $north_pins {get_full_name $port}] top [expr {$spine_west + 1}] [expr {$spine_east - 1}]

# REGISTER AND SCAN PORTS UNDER THE SOUTH END OF THE SPINE
set south_scan_ports {}
foreach port [get_ports scan_*] {
  if {[get_full_name $port] ni $north_scan_ports} {
    lappend south_scan_ports $port
  }
}
set south_pins [concat [get_ports ahb_*] $south_scan_ports]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$spine_west + 1}]-[expr {$spine_east - 1}]
note_pin_range [lmap port $south_pins {get_full_name $port}] bottom [expr {$spine_west + 1}] [expr {$spine_east - 1}]

write_pin_order $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_pins.txt
