# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 straps cover the whole block, and the M6 straps are the
# block's supply pins, which the top joins from M7. The M5 offset puts a strap of each supply on the
# row ends 2 um west of the reorder buffer column. At an offset of 0.3 the VDD strap there missed
# the rails, and the clock buffers at the column's west face dropped 4.1 mV (0.59%) on VDD.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.05
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# FRAGMENT TABLE GRID
# The two banks are stacked edge to edge. With the SRAM grid's halo of 1 um above and below, each
# bank's grid reached into the other's and pdngen left no straps within 1 um of the joint, so the M6
# straps that cross there had no vias down and the lower bank's VSS was fed only through an 0.08 um
# overlap with a strap at its bottom edge (11.4 mV, 1.63%). Their grid has no halo above or below.
# The straps are wider, for four cuts in each via to M6, and a VSS and VDD pair is centred on the
# macro, since the current of each pin bar is drawn at its middle in the static analysis.
set table_master [[ord::get_db] findMaster fakeram7_64x28]
set table_width [expr {[$table_master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set table_offset [expr {fmod($table_width / 2 - 0.144, 1.8)}]
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid table -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset $table_offset
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

# MACRO GRID
# The SRAMs' supply pins are M4 bars across their full width. Denser M5 straps cross them and drop
# to M6, so that the macro current need not run along the thin M4 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
