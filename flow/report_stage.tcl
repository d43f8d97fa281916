# figures of a saved stage (LVD_STAGE, e.g. 5_1_grt), read in the flow's environment
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LVD_STAGE).odb $::env(LVD_STAGE).sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$::env(LVD_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# setup binds at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set block [ord::get_db_block]
set cells 0
set area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    incr fill
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "standard cells without fill: %d, area %.0f um2, fill cells %d" $cells $area $fill]
