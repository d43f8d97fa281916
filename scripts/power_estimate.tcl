# power of a routed database with an earlier sign-off run's activity, for judging a change before
# sign-off runs on it
#   LVD_ODB, LVD_SPEF, LVD_SDC      the database, its parasitics (typical) and its constraints
#   LVD_ACTIVITY                    activity/activity.tcl of a sign-off power run
#   LVD_OVERRIDE                    optional lines "pin density probability" that replace it
# pins that the earlier run did not see take the activity that the timer propagates to them

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(LVD_ODB)
read_spef $::env(LVD_SPEF)
read_sdc $::env(LVD_SDC)
set_propagated_clock [all_clocks]

namespace eval ::so {}
source $::env(LVD_ACTIVITY)

# replaced activity
set replaced 0
if {[info exists ::env(LVD_OVERRIDE)]} {
  set file [open $::env(LVD_OVERRIDE)]
  while {[gets $file line] >= 0} {
    lassign $line name density probability
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "power_estimate: no pin $name"
    }
    sta::set_power_pin_activity $pin $density $probability
    incr replaced
  }
  close $file
}
puts "power_estimate: $replaced pins given new activity"

report_power
