# Pin order of a database built before the pin scripts wrote it. The pin script places the pins again
# in this session only, so the database file is not changed.
read_db $::env(RESULTS_DIR)/$::env(PIN_ORDER_SOURCE).odb
source $::env(PRE_IO_PLACEMENT_TCL)
