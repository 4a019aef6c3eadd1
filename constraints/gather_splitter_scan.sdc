# SCAN PORTS IN FUNCTIONAL MODE
# scan_en is free here, so that the flow also repairs hold on the scan paths. Sign-off's functional
# mode adds gather_splitter_func_mode.sdc, which holds it low.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 555 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 555 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
