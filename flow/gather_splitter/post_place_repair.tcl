# SETUP REPAIR
# One setup pass on placement parasitics with ideal clocks. scan_en is held low for it, as in the
# functional mode, because its paths to the scan flops' SE pins only bind in shift mode at 10 ns.
# Hold waits for the tree.
source $::env(PROJECT_ROOT)/constraints/gather_splitter_func_mode.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
detailed_placement
unset_case_analysis [get_ports scan_en]
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
