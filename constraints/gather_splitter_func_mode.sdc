# MODE
# Functional mode holds scan_en low. The flow leaves this file out and keeps scan_en free, so that
# hold repair also covers the scan paths.
set_case_analysis 0 [get_ports scan_en]
