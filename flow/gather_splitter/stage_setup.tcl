source $::env(PLATFORM_DIR)/setRC.tcl

# M8 AND M9
# The platform gives the power-only layers no resistance, which stops the flow's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
