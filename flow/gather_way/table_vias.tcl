# FRAGMENT TABLE SUPPLY VIAS
# The M4 supply bars of the fragment table macros are 96 nm tall, an even multiple of the M4 width,
# which the deck's M4.W.3 forbids. The macros have no layout of their own in the GDS, so the M4 of
# the grid's vias onto the bars stands alone there: the generated via of the 0.216 um straps fills
# each crossing with a 216 x 96 nm pad. Each is replaced by two vias of one 216 x 24 nm cut, on the
# bar's lower and upper 24 nm tracks, which keep the cut area of the two cuts that it had. The kit's
# small VIA45 arrays keep a 24 nm pad too, but their cuts have a ninth of the area, and the table's
# drop rose from 0.36% to 0.61% with them (partition sign-off of 24 December, 20:16).
set block [ord::get_db_block]
set micron [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set half_width [expr {round(108 * $micron)}]
set half_track [expr {round(12 * $micron)}]
set offset [expr {round(36 * $micron)}]
set tall [expr {round(96 * $micron)}]

set via [$block findVia table_via45]
if {$via eq "NULL"} {
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block table_via45]
  foreach layer {M4 V4 M5} {
    odb::dbBox_create $via [$tech findLayer $layer] -$half_width -$half_track $half_width $half_track
  }
}

# TABLE OUTLINES
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend tables [$inst getBBox]
  }
}
if {[llength $tables] == 0} {
  utl::error FLW 801 "no fragment table macro in the block"
}

proc over_table {box tables} {
  foreach table $tables {
    if {[$box xMin] >= [$table xMin] && [$box xMax] <= [$table xMax] \
          && [$box yMin] >= [$table yMin] && [$box yMax] <= [$table yMax]} {
      return 1
    }
  }
  return 0
}

# TALL PADS
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set found {}
    foreach box [$swire getWires] {
      if {![$box isVia] || ![over_table $box $tables]} continue
      set block_via [$box getBlockVia]
      if {$block_via eq "NULL" || [[$block_via getBottomLayer] getName] ne "M4"} continue
      foreach shape [$block_via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M4" && [$shape yMax] - [$shape yMin] == $tall} {
          lappend found $box
          break
        }
      }
    }
    foreach box $found {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set type [$box getWireShapeType]
      odb::dbSBox_create $swire $via $x [expr {$y - $offset}] $type
      odb::dbSBox_create $swire $via $x [expr {$y + $offset}] $type
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
utl::info FLW 802 "Fragment table supply vias: $replaced tall M4 pads replaced by two 24 nm vias each"
