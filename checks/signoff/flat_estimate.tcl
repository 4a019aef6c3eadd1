# Stand-in netlist and parasitics of a placed level, for trying the flat checks before routing.
# Run in openroad with odb and prefix set, and PLATFORM_DIR in the environment.

foreach library [concat [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*] \
  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib] {
  read_liberty $library
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Taps and fill have no signal pin and no timing model, so they are left out of the netlist as the
# flow leaves them out of its final one.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lsearch -all [lmap mterm [$master getMTerms] {$mterm getSigType}] SIGNAL]
    if {$signals eq ""} {
      lappend physical [$master getName]
    }
  }
}

# Placement estimates take the nets as Steiner trees, with the clock nets on M5 as the tree is routed.
estimate_parasitics -placement -spef_file $prefix.spef
write_verilog -remove_cells $physical $prefix.v
puts "ESTIMATED [$block getName] [llength [$block getInsts]] $prefix"
