# worst paths through the excess ECO's cells of a routed variant, with sign-off's extraction
# (LVD_PATHS_SPEF, a folder with slow_*.spef and fast_*.spef)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [lindex [glob $::env(LVD_PATHS_SPEF)/${corner}_*.spef] 0]
}

# the ECO's gates and registers by name
set gates [get_cells excess_eco_*]
set registers [get_cells {u_ring.cfg_hold[14]$_DFFE_PN0P_ u_ring.cfg_hold[15]$_DFFE_PN0P_
  u_ring.cfg_excess_limit[0]$_DFFE_PN0P_ u_ring.cfg_excess_limit[1]$_DFFE_PN0P_
  u_sym_in.bank_excess_limit[0]$_DFFE_PP_ u_sym_in.bank_excess_limit[1]$_DFFE_PP_
  u_sym_in.bank_excess_limit[2]$_DFFE_PP_ u_sym_in.bank_excess_limit[3]$_DFFE_PP_
  u_ctrl.frame_excess_limit[0]$_DFFE_PN0P_ u_ctrl.frame_excess_limit[1]$_DFFE_PN0P_
  u_ctrl.excess_stop$_DFF_PN0_}]
puts "excess_paths: [llength $gates] gates, [llength $registers] registers"
if {[llength $gates] != 29 || [llength $registers] != 11} {
  error "excess_paths: 29 gates and 11 registers expected"
}

# the gate on the start decision, then the rest of the new logic
report_checks -through [get_pins excess_eco_list_stop/X] -path_delay max -scenes slow -format full_clock_expanded
report_checks -through [get_pins excess_eco_list_stop/X] -path_delay min -scenes fast
report_checks -to [get_pins -of_objects $registers -filter "direction == input"] -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -to [get_pins -of_objects $registers -filter "direction == input"] -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -from $registers -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -from $registers -path_delay min -scenes fast -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min
