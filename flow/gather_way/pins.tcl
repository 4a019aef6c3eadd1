source $::env(COMMON_DIR)/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_bottom + $core_top) / 2}]

# MEMORY PORT
# The AXI port takes the whole west edge, requests to the south and read data above them.
set axi [concat [ports_matching {m_axi_ar*}] [ports_matching {m_axi_r*}]]
place_edge_pins $axi left $core_bottom $core_top M4

# SPINE EDGE
# The R0 copy sits north-west of the die centre, so its spine pins take the south half of the east
# edge, with the clock in the corner that faces the centre. The groups run north from the corner in
# the order of their timing: macro data and beat control first, then tokens, fragments and the
# static and scan ports.
place_edge_pins [ports_matching fclk] right $core_bottom [expr {$core_bottom + 1.0}] M4
set spine [concat \
  [ports_matching {beat_*}] [ports_matching {tok_out_*}] [ports_matching {tok_in_*}] \
  [ports_matching {frag_*}] [ports_matching {cfg_* stat_*}] \
  [ports_matching {frst_n scan_en}] [ports_matching {scan_in* scan_out*}]]
place_edge_pins $spine right [expr {$core_bottom + 1.0}] $middle M4

write_pin_order $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_pins.txt
