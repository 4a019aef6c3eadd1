set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 710 "Expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc on_grid {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# REORDER BUFFER
# The two macros stand back to back as a column across the middle of the core. Each has all its pins
# on one edge: the first faces west to the AXI side (R0), the second east to the spine side (MY).
# The 256-bit paths across the column run on M5 and M6 over them.
lassign [instances_of fakeram_256x128 2] rob_west rob_east
set rob_width [expr {[[[$block findInst $rob_west] getMaster] getWidth] / double($dbu)}]
set rob_height [expr {[[[$block findInst $rob_west] getMaster] getHeight] / double($dbu)}]
set middle_x [on_grid [expr {($core_left + $core_right) / 2}] $core_left $site_width]
set rob_bottom [on_grid [expr {($core_bottom + $core_top - $rob_height) / 2}] $core_bottom $row_height]
place_macro -macro_name $rob_west -location [list [expr {$middle_x - $rob_width}] $rob_bottom] -orientation R0
place_macro -macro_name $rob_east -location [list $middle_x $rob_bottom] -orientation MY

# FRAGMENT TABLE
# Both banks sit on the spine side flush with the east core edge, stacked just north of the middle, so
# that the spine pins below them and delivery's logic to their west stay close. Their pins face west.
lassign [instances_of fakeram7_64x28 2] table_low table_high
set table_width [expr {[[[$block findInst $table_low] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[$block findInst $table_low] getMaster] getHeight] / double($dbu)}]
set table_left [expr {$core_left + floor(($core_right - $table_width - $core_left) / $site_width) * $site_width}]
set table_bottom [on_grid [expr {($core_bottom + $core_top) / 2}] $core_bottom $row_height]
place_macro -macro_name $table_low -location [list $table_left $table_bottom] -orientation R0
place_macro -macro_name $table_high -location [list $table_left [expr {$table_bottom + $table_height}]] -orientation R0

# ROUTING CHANNELS
# Left to itself the placer packs delivery's logic into the bands above and below the reorder buffer
# column, where the reorder buffer's data nets also cross, and in front of the fragment table pins.
# Global routing then overflowed there (about 500 edges before the clock tree). Soft blockages keep
# global placement out of those bands and leave them to the wires.
set band_left [expr {$middle_x - $rob_width - 2.0}]
set band_right [expr {$middle_x + $rob_width + 2.0}]
create_blockage -soft -region [list $band_left $core_bottom $band_right $rob_bottom]
create_blockage -soft -region [list $band_left [expr {$rob_bottom + $rob_height}] $band_right $core_top]
create_blockage -soft -region [list [expr {$table_left - 10.0}] [expr {$table_bottom - 2.0}] \
  $table_left [expr {$table_bottom + 2 * $table_height + 2.0}]]

foreach name [list $rob_west $rob_east $table_low $table_high] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
