# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails and TopMetal1 north-south straps, which are the block's supply pins.
# Metal5 runs east-west like the rails, so over standard cells it would only shadow the rails beneath it
# from TopMetal1's stacked vias; it is laid where it crosses something, over the landscape memories.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the memories' masters
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
set memories [lsort -unique $memories]

# landscape memories: their Metal4 supply pins run north-south under the Metal5 straps
define_pdn_grid -macro -name landscape -cells $memories -orient {R0 MX MY R180} -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid landscape -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid landscape -layers {Metal4 Metal5}
add_pdn_connect -grid landscape -layers {Metal5 TopMetal1}

# upright memories: their Metal4 pins run east-west, reached from TopMetal1 by stacked vias of one cut
# a level, whose small Metal5 landings leave room for signals crossing the memory on Metal5
define_pdn_grid -macro -name upright -cells $memories -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_connect -grid upright -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
