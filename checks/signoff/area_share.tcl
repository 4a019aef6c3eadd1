read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY MASTER
# repair_timing names each hold buffer that it inserts holdN, under the module path in a hierarchical
# database, so the leaf name is matched.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![info exists count($name)]} {
    set count($name) 0
    set hold_count($name) 0
    set type($name) [$master getType]
    set cell_area($name) $area
  }
  incr count($name)
  if {[regexp {(^|/)hold[0-9]+$} [string map {\\ {}} [$inst getName]]]} {
    incr hold_count($name)
  }
}

foreach name [lsort [array names count]] {
  puts [format "MASTER %s %s %d %.6f %d" $name $type($name) $count($name) $cell_area($name) $hold_count($name)]
}
