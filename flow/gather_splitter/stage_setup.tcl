source $::env(PLATFORM_DIR)/setRC.tcl

# M8 AND M9
# The platform gives the power-only layers no resistance, which stops the flow's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# DERATES
# write_sdc leaves set_timing_derate out of each stage's SDC, so they are set again after it is read.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
