source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# SCAN PORTS
# The top brings scan to the spine's south end and gives those ports half the period in every mode.
set scan_budget [expr {[get_property [get_clocks fclk] period] / 2}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
