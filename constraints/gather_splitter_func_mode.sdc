# MODE
# Functional mode holds scan_en low. The flow leaves this file out, so that its hold repair also covers
# the scan paths.
set_case_analysis 0 [get_ports scan_en]
