source $::env(PLATFORM_DIR)/setRC.tcl

# M8 AND M9
# The platform gives the power-only layers no resistance, which stops the flow's drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CLOCK WIRES
# The tree is routed on M5 and up, so its wires are estimated with M5's resistance, not the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5
