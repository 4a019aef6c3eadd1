# PARTITIONS
# Each copy is turned so that its spine pins and clock pin face the die centre. place_macro without -exact
# puts the mirrored copies' pins on the routing tracks.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set margin $::env(EDGE_MARGIN)

set orientation {u_way0 R0 u_way1 MY u_way2 MX u_way3 R180}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gather_way"} continue
  set name [$inst getName]
  if {![dict exists $orientation $name]} {
    utl::error FLW 761 "gather_way instance $name has no place in the floorplan"
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set west [expr {$name in {u_way0 u_way2}}]
  set north [expr {$name in {u_way0 u_way1}}]
  set x [expr {$west ? $margin : $die_width - $margin - $width}]
  set y [expr {$north ? $die_height - $margin - $height : $margin}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orientation $name]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  utl::error FLW 762 "found $placed gather_way instances, expected 4"
}

# SPINE UNITS
# Each group of units gets a region across the spine, as tall as its cells need at UNIT_UTILIZATION,
# which guides global placement and is released after it (release_units.tcl). Cells outside the
# groups, buffers and the return path's mid-spine register (middle_*) are free.
set spine_x1 [expr {($die_width - $::env(SPINE_WIDTH)) / 2.0 + $::env(MACRO_ROWS_HALO_X)}]
set spine_x2 [expr {($die_width + $::env(SPINE_WIDTH)) / 2.0 - $::env(MACRO_ROWS_HALO_X)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc unit_cells {block patterns} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_return_pipe/middle* $name]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells dbu} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# The global placer only honours a region through a group of its own, so the cells join both.
proc guide_units {block name cells x1 y1 x2 y2 dbu} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $region addInst $inst
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] $x1 $y1 $x2 $y2]
}

set width [expr {$spine_x2 - $spine_x1}]
set utilization $::env(UNIT_UTILIZATION)

# The merge and the token router sit at the centre, where the four partitions' spine pins meet.
set centre [unit_cells $block {u_beat_merge/* u_token_router/*}]
set centre_height [expr {[cell_area $centre $dbu] / ($utilization * $width)}]
set centre_bottom [expr {$die_height / 2.0 - $centre_height / 2.0}]
set centre_top [expr {$die_height / 2.0 + $centre_height / 2.0}]
guide_units $block centre_units $centre $spine_x1 $centre_bottom $spine_x2 $centre_top $dbu

# The walker, the command intake and the return skid buffer sit by the client port at the north end.
# Their region reaches down to the merge's at most, and they may fill it to MAX_UNIT_UTILIZATION.
set north [unit_cells $block {u_cmd_intake/* u_stride_walker/* u_return_pipe/*}]
set north_area [cell_area $north $dbu]
set north_bottom [expr {max($centre_top, $core_top - $north_area / ($utilization * $width))}]
set north_utilization [expr {$north_area / ($width * ($core_top - $north_bottom))}]
if {$north_utilization > $::env(MAX_UNIT_UTILIZATION)} {
  utl::error FLW 765 [format "the north units need %.0f%% of their region: widen the spine" [expr {100 * $north_utilization}]]
}
guide_units $block north_units $north $spine_x1 $north_bottom $spine_x2 $core_top $dbu

# The registers sit by the AHB port at the south end.
set south [unit_cells $block {u_ahb_registers/*}]
set south_height [expr {max(10.0, [cell_area $south $dbu] / ($utilization * $width))}]
guide_units $block south_units $south $spine_x1 $core_bottom $spine_x2 [expr {$core_bottom + $south_height}] $dbu
