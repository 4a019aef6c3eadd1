# BUMP MODEL
# The SoC's bump array feeds the top over M9: VDD and VSS alternate at a 50 um pitch, centred on the die.
# Each bump becomes points every 4 um along the M9 straps of its own net whose centre lines pass under its pad.
# These points are sign-off's power sources, written as TOML lines for its configuration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch $::env(BUMP_PITCH)
set pad_half [expr {$::env(BUMP_PAD) / 2.0}]
set point_step 4.0

proc m9_straps {block net_name} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}
set straps(VDD) [m9_straps $block VDD]
set straps(VSS) [m9_straps $block VSS]

set points(VDD) {}
set points(VSS) {}
set columns [expr {int(floor(($die_width / 2.0) / $bump_pitch))}]
set rows [expr {int(floor(($die_height / 2.0) / $bump_pitch))}]
for {set column -$columns} {$column <= $columns} {incr column} {
  for {set row -$rows} {$row <= $rows} {incr row} {
    set bump_x [expr {$die_width / 2.0 + $column * $bump_pitch}]
    set bump_y [expr {$die_height / 2.0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set pad_x1 [expr {round(($bump_x - $pad_half) * $dbu)}]
    set pad_x2 [expr {round(($bump_x + $pad_half) * $dbu)}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0 / $dbu}]
      if {$x * $dbu < $pad_x1 || $x * $dbu > $pad_x2} continue
      for {set y [expr {$bump_y - $pad_half + $point_step / 2.0}]} {$y < $bump_y + $pad_half} {set y [expr {$y + $point_step}]} {
        if {$y * $dbu < $y1 || $y * $dbu > $y2} continue
        lappend points($net) [format {["M9", %.3f, %.3f]} $x $y]
        incr found
      }
    }
    if {!$found} {
      utl::error FLW 764 "bump $net at ($bump_x, $bump_y) has no M9 strap of its net under its pad"
    }
  }
}

set out [open $::env(BUMP_SOURCES) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join $points($net) {, }]\]"
}
close $out
puts "Wrote [llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points to $::env(BUMP_SOURCES)"
