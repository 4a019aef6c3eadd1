# SETUP REPAIR
# The stock flow repairs timing only after the clock tree. One setup pass here, on placement
# parasitics with ideal clocks, gives the placed database its real margin. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
detailed_placement
utl::info FLW 740 "Placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement

# SUPPLIES
# Buffers from placement and repair come without supply connections until this.
global_connect
