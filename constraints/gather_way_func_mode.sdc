# MODE
# Functional mode holds scan_en low. The flow reads the functional SDC without this file, so that
# the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
