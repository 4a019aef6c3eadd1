proc microns {value} {
  return [format %.4f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box {rect} {
  return "[microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]"
}

read_db $odb
set block [ord::get_db_block]
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"

# AREA BY MASTER CLASS
# Clock tree and hold buffers come after the outline is fixed, so their area is given apart.
set late 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {![info exists area($kind)]} {
    set area($kind) 0.0
    set count($kind) 0
  }
  set area($kind) [expr {$area($kind) + [$master getWidth] * double([$master getHeight])}]
  incr count($kind)
  if {$kind eq "BLOCK"} {
    puts "BLOCK [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    puts "OUTLINE [$master getName] [microns [$master getWidth]] [microns [$master getHeight]]"
  } elseif {[regexp {(^|/)(hold[0-9]+$|clkbuf_|clkload)} [string map {\\ {}} [$inst getName]]]} {
    set late [expr {$late + [$master getWidth] * double([$master getHeight])}]
  }
}

set dbu [$block getDbUnitsPerMicron]
foreach kind [lsort [array names area]] {
  puts [format "CLASS %s %d %.4f" $kind $count($kind) [expr {$area($kind) / $dbu / $dbu}]]
}
puts [format "LATE %.4f" [expr {$late / $dbu / $dbu}]]
