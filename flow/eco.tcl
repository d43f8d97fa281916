# Timing ECO on a routed database (eco_start.odb): hold and setup repair against extracted parasitics,
# then new and moved cells are legalized and only their nets are routed again.
# LVD_ECO_SPEF names a folder with slow_*.spef and fast_*.spef (sign-off's extraction); without it the
# flow's own extraction serves both corners.
source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(REPORTS_DIR)
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_parasitics {} {
  if {[info exists ::env(LVD_ECO_SPEF)] && $::env(LVD_ECO_SPEF) ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner [lindex [glob $::env(LVD_ECO_SPEF)/${corner}_*.spef] 0]
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 20 -format end

# cells and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Setup is repaired first, while every net still has sign-off's parasitics. Repaired after the clock
# split below, the stack's worst paths read over 0.3 ns better than extracted, so their X1 drivers
# on long wires were left alone (run 17).
repair_timing -setup -setup_margin $::env(LVD_ECO_SETUP_MARGIN) -verbose

# A tree net whose loads lie over 400 um from its buffer gives those loads a slow edge
# (157 ps at the typical corner, against 150 ps): the far loads get a buffer of their own.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set far {}
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getBBox]
    if {[$iterm isInputSignal] && abs([$load xMin] - [$box xMin]) + abs([$load yMin] - [$box yMin]) > 400 * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] < 2} {
    continue
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clock_eco_buffer_$split"]
  set leaf [odb::dbNet_create $block "clock_eco_$split"]
  $leaf setSigType CLOCK
  incr split
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    set load [[$iterm getInst] getBBox]
    incr sum_x [$load xMin]
    incr sum_y [$load yMin]
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
}
puts "eco: $split clock buffers for far loads"
global_connect
estimate_parasitics -placement
read_parasitics

# slew first, with a tenth of margin on Liberty's limits, then setup and hold
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -hold -setup_margin $::env(LVD_ECO_SETUP_MARGIN) -hold_margin $::env(LVD_ECO_HOLD_MARGIN) -verbose

# repair_timing can leave a few hold endpoints (RSZ-0064): each endpoint still under the margin whose
# setup slack exceeds a slow-corner delay cell by the setup margin gets a delay cell at its load pin
proc residual_hold {margin cell setup_need} {
  # a later search frees the paths of an earlier one: names and slacks are copied out first
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set pins {}
  foreach {name hold} $ends {
    set setup [get_property [find_timing_paths -to [get_pins $name] -path_delay max] slack]
    if {$setup < $setup_need} {
      puts "eco: hold at $name left, [format %.3f $hold] ns, setup slack [format %.3f $setup] ns"
      continue
    }
    lappend pins $name
  }
  set count 0
  foreach name $pins {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name "hold_eco_$count" -net_name "hold_eco_net_$count"
    incr count
  }
  puts "eco: $count delay cells for hold endpoints that repair_timing left"
  return $count
}
if {[residual_hold $::env(LVD_ECO_HOLD_MARGIN) sg13g2_dlygate4sd1_1 1.5] > 0} {
  estimate_parasitics -placement
  report_worst_slack -min
}

source [file join [file dirname [info script]] eco_finish.tcl]
