read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# VIEW
# Cells and macros with their pins, and wires only where IMAGE_WIRES asks for them, so that a
# placement reads at a small size.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Nets/*" visible true
}

# UNITS
# Each pattern in IMAGE_GROUPS gets a highlight colour of its own, in order. The selection is
# cleared again, since it dims every other cell.
set group 0
foreach pattern $::env(IMAGE_GROUPS) {
  select -type Inst -name $pattern -highlight $group
  incr group
}
gui::clear_selections

save_image -resolution [expr {$width / $::env(IMAGE_PIXELS)}] -area [list 0 0 $width $height] $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
exit
