source /opt/signoff/sdc.tcl

# SCAN ENABLE IN THE FLOW
# scan_en is constant in both sign-off modes (low in func, high in shift) and changes only between
# shift and capture, which run at the 10 ns shift clock. The flow leaves it free against fclk so that
# hold repair covers the scan paths, and times its setup from the clock edge, since the functional
# port budget would have repair chase a net that never switches at speed.
set_input_delay {*}[at_mean_arrival fclk] -max 0 [get_ports scan_en]
