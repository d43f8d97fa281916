# figures and checks of the placed design, read in the flow's environment
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

puts "check_placement"
check_placement -verbose

# a failed supply check is reported and the figures still follow
foreach net {VDD VSS} {
  catch {check_power_grid -net $net}
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
}
puts "supply pins on no net: $floating"
if {$floating} {
  puts "Unconnected supply pins: $floating"
}

# setup binds at the slow corner and hold at the fast one
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
