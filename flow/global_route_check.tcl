# global routing of the placed design, to judge the channels before the clock tree exists
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(LVD_FLOW)/fastroute.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/lvd_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_wns -max
report_tns -max
report_wns -min
