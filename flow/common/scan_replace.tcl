set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# SCAN FLOPS
# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt under
# the same name. With SE low both give QN = !D. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan replace: $swapped flops swapped to SDFH"

# CLOCK GATES
# Synthesis ties SE low, because scan_en is not visible inside the kept modules.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_enable} {
    $test disconnect
    $test connect $scan_enable
    incr moved
  }
}
puts "Scan replace: $moved clock gate SE pins moved to $::env(SCAN_ENABLE_PORT)"

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Every register must now be a scan flop.
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 700 "Registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
