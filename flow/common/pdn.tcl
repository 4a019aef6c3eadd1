# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 straps cover the whole block, and the M6 straps are the block's
# supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# FRAGMENT TABLE GRID
# The fragment table macros draw 3.75 mW each in sign-off's power figures, on M4 bars 6 um long,
# and one M6 strap of each supply crosses each of them. In the first pass the lower macro dropped
# 1.63% (VSS) in the partition's whole sign-off run of 23 December 07:38, against 0.5%; no other
# cell passed 0.37%. Wider and denser M5 straps over these two macros carry the current to that M6
# strap: own PSM runs on the first pass's routed database with only the macros' power put the lower
# macro's drop at 0.40 of the first pass's (run record "Partition second pass"). An M6 pitch of
# 2.7 um did better there (0.24 with these straps), but took 15% of M6 and global routing then
# detoured 10% more wire, so it was not kept.
define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid table -layer M5 -width 0.312 -spacing 0.072 -pitch 0.9 -offset 0.6
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

# MACRO GRID
# The SRAMs' supply pins are M4 bars across their full width. Denser M5 straps cross them and drop
# to M6, so that the macro current need not run along the thin M4 bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
