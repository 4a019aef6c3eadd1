# The fragment table's supply vias of a routed database that predates flow/gather_way/table_vias.tcl
# in the power grid stage. The M4 under them lies inside the macros' obstruction, so no signal wire
# is touched.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source [file join [file dirname [info script]] table_vias.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
