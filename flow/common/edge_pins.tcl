# Ports whose names match any of the patterns, in bus order.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 720 "No port matches $patterns"
  }
  return [lsort -dictionary $names]
}

proc layer_track {layer edge} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {left right}} {
    set steps [$grid getGridPatternY 0]
  } else {
    set steps [$grid getGridPatternX 0]
  }
  lassign $steps origin count step
  return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Places the pins in order from low to high (um along the edge), one to a slot of equal width, on
# the layer's tracks. Every edge keeps to one layer: a mirrored copy can then be moved onto the top's
# tracks, which no origin does for two layers of different pitch.
proc place_edge_pins {names edge low high layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
  lassign [layer_track $layer $edge] origin step

  # Neighbouring pins keep a free track between them, so each can be reached on its own layer.
  set slot [expr {($high - $low) / [llength $names]}]
  if {[llength $names] > 1 && $slot < 2 * $step} {
    utl::error FLW 721 [format "%d pins on %s need %.2f um, %.2f um given" \
      [llength $names] $layer [expr {2 * $step * [llength $names]}] [expr {$high - $low}]]
  }

  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $slot}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      left   { set location [list [expr {$left + 0.15}] $along]; set size [list 0.3 $width] }
      right  { set location [list [expr {$right - 0.15}] $along]; set size [list 0.3 $width] }
      bottom { set location [list $along [expr {$bottom + 0.15}]]; set size [list $width 0.3] }
      top    { set location [list $along [expr {$top - 0.15}]]; set size [list $width 0.3] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    note_pin $name $edge $layer $along
    incr index
  }
}

# PIN ORDER
# Every pin that the floorplan places is noted with its edge, layer and place along the edge, and
# every pin left to the pin placer with its edge and range. write_pin_order lists them for the
# hand-off, and the floorplan check holds the placed design to that list.
set ::pin_order {}

proc note_pin {name edge layer along} {
  lappend ::pin_order [list $name $edge $layer $along]
}

proc note_pin_range {names edge low high} {
  foreach name $names {
    lappend ::pin_order [list $name $edge * [format "%.3f-%.3f" $low $high]]
  }
}

# One line a pin: name, edge, layer and its rank along the edge, counted from the bottom or the left
# edge's start, with the place in um. A pin in a range has * for its layer and rank.
proc write_pin_order {path} {
  set placed {}
  set ranged {}
  foreach entry $::pin_order {
    if {[lindex $entry 2] eq "*"} {
      lappend ranged $entry
    } else {
      lappend placed $entry
    }
  }
  set file [open $path w]
  puts $file "# pin edge layer rank place_um of [[ord::get_db_block] getName]"
  foreach edge {left right bottom top} {
    set rank 0
    foreach entry [lsort -real -index 3 [lsearch -all -inline -index 1 $placed $edge]] {
      lassign $entry name edge layer along
      puts $file [format "%s %s %s %d %.3f" $name $edge $layer $rank $along]
      incr rank
    }
    foreach entry [lsearch -all -inline -index 1 $ranged $edge] {
      lassign $entry name edge layer range
      puts $file "$name $edge * * $range"
    }
  }
  close $file
  utl::info FLW 722 "Wrote the order of [llength $::pin_order] pins to $path"
}
