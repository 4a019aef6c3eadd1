# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND MARGIN CELLS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 STRAPS OVER THE WHOLE DIE
# They cross every partition's M6 supply pins and the spine's M6 straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 AND M9 MESH
# The mesh follows the bump array centred on the die: a VDD and a VSS strap 2.5 um either side of every
# bump's centre line and every 10 um beyond, so each 16 um pad covers two straps of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set mesh_pitch [expr {$::env(BUMP_PITCH) / 5.0}]
set x_offset [expr {fmod(([$die xCenter] - [$core xMin]) / double($dbu) - 2.5, $mesh_pitch)}]
set y_offset [expr {fmod(([$die yCenter] - [$core yMin]) / double($dbu) - 2.5, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch $mesh_pitch -offset $y_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch $mesh_pitch -offset $x_offset -extend_to_boundary

# VIAS
# The stock via arrays between M6 and M7, and between M8 and M9, are packed closer than the rule deck
# allows, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Only vias here: the top's M7 straps land on each partition's M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells gather_way -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}
