# UNIQUE NET NAMES
# A net that has the name of a cell cannot be written as Verilog (Yosys: "Cannot add cell ... a signal
# with the same name was already created"), and its parasitics were not annotated in sign-off. The
# tree stage of both levels' runs of 23 December named the nets of its delay buffers after the
# buffers. This renames each such net on a routed database; no shape changes.
# Usage: openroad -exit with in_odb and out_odb set, e.g. -e 'set in_odb A; set out_odb B'.
read_db $in_odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set index 0
  while {[$block findNet ${name}_net$index] ne "NULL" || [$block findInst ${name}_net$index] ne "NULL"} {
    incr index
  }
  $net rename ${name}_net$index
  incr renamed
}
puts "Renamed $renamed nets that had a cell's name"
write_db $out_odb
