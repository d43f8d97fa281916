# functional mode
# scan is idle, so the reset synchronizers drive the resets and the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_mode]
# clock gates follow their functional enables
set_case_analysis 0 [get_ports scan_en]
