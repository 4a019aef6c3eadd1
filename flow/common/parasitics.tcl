source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is for thin layers. The tree is routed on M5 and up,
# so it is estimated with M5's resistance.
set_wire_rc -clock -layer M5
