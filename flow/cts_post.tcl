# Each memory is hung on the clock tree about LVD_MEMORY_CLOCK_LEAD ahead of the mean arrival at its pin
# registers, at the fast corner, through a buffer of its own; then the constraints are read again against
# the built tree and timing is repaired at both corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(LVD_MEMORY_CLOCK_LEAD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# early arrival (the fast corner) and late arrival (the slow corner) of a rising clock
proc arrivals {iterm} {
  set pin [pin_of $iterm]
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers wired to a memory's signal pins, through buffers and inverters
proc memory_registers {memory} {
  set found [dict create]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set queue [list [list $net [$iterm isInputSignal]]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net input
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      if {$input} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
          lappend queue [list [input_net $inst] 1]
        } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
          dict set found $inst 1
        }
      } else {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_buffer $inst]} {
            lappend queue [list [output_net $inst] 0]
          } elseif {[[$load getMTerm] getName] eq "D"} {
            dict set found $inst 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# nets of the tree below a root net, through the tree's buffers, with their driving pin
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match memory_clock_buffer* [$inst getName]]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

# the tree net whose driver's early arrival plus the buffer's delay comes nearest the target;
# a net that already drives 8 loads is full, and distance costs 0.1 ps per um
proc choose_tap {taps target delay x y} {
  set best {}
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y loads
    if {$loads >= 8} {
      continue
    }
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set cost [expr {abs($arrival + $delay - $target) + 1e-4 * $distance}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $tap]
    }
  }
  return [lindex $best 1]
}

proc hang {buffer tap} {
  lassign $tap net arrival x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# the tree's nets with their driver's arrival, place and load count
proc tree_taps {root} {
  set taps {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      lassign [centre [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]] x y
    } else {
      set arrival [lindex [arrivals $driver] 0]
      lassign [centre [[$driver getInst] getBBox]] x y
    }
    lappend taps [list $net $arrival $x $y [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]]
  }
  return $taps
}

# Small gated nets get a root buffer that drives up to 16 leaf buffers, over Liberty's fanout limit of 8:
# such a net's loads are split by place into groups of 8, each behind a buffer of the driver's kind.
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || ([string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"))} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $found
}

set split 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set loads [lsort -integer -index 1 $loads]
  set master [[$driver getInst] getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set buffer [odb::dbInst_create $block $master "clock_split_buffer_$split"]
    set leaf [odb::dbNet_create $block "clock_split_$split"]
    $leaf setSigType CLOCK
    incr split
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}
puts "clock buffers added for the fanout limit: $split"
estimate_parasitics -placement

# memories with their pins, pin registers and the target arrival at the fast corner
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry memory pin root
  dict lappend memories $memory [list $pin $root]
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
dict for {memory pins} $memories {
  set registers [memory_registers $memory]
  set early 0.0
  set late 0.0
  foreach register $registers {
    lassign [arrivals [$register findITerm CLK]] fast slow
    set early [expr {$early + $fast}]
    set late [expr {$late + $slow}]
  }
  set count [llength $registers]
  set target [expr {$early / $count - $lead}]
  set root [$block findNet [lindex $pins 0 1]]
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$index"]
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [$memory findITerm [lindex $pin 0]] connect $net
  }
  incr index
  lassign [centre [[$memory findITerm [lindex $pins 0 0]] getBBox]] x y
  set taps [tree_taps $root]
  hang $buffer [choose_tap $taps $target 0.08 $x $y]
  dict set hung $memory [list $buffer $net $target $count [expr {$early / $count}] [expr {$late / $count}] $x $y $root]
}
estimate_parasitics -placement

# second round: the measured delay from tap to memory replaces the estimate where the lead is off by over 40 ps
dict for {memory entry} $hung {
  lassign $entry buffer net target count early late x y root
  set pin [lindex [$net getITerms] end]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $memory} {
      set pin $iterm
    }
  }
  set arrival [lindex [arrivals $pin] 0]
  if {abs($arrival - $target) > 0.04} {
    set tap_driver [[[$buffer findITerm A] getNet] getFirstOutput]
    set tap_arrival [expr {$tap_driver eq "NULL" ? 0.0 : [lindex [arrivals $tap_driver] 0]}]
    hang $buffer [choose_tap [tree_taps $root] $target [expr {$arrival - $tap_arrival}] $x $y]
  }
}
detailed_placement
estimate_parasitics -placement

puts "memory clock leads (ns, early at the fast corner and late at the slow corner)"
puts [format "%-40s %9s %9s %9s %9s %9s %9s %s" memory registers reg_fast mem_fast lead_fast reg_slow lead_slow tap]
dict for {memory entry} $hung {
  lassign $entry buffer net target count early late
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $memory} {
      set pin $iterm
    }
  }
  lassign [arrivals $pin] fast slow
  puts [format "%-40s %9d %9.3f %9.3f %9.3f %9.3f %9.3f %s" [$memory getName] $count $early $fast [expr {$early - $fast}] $late [expr {$late - $slow}] [[[$buffer findITerm A] getNet] getName]]
}

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(LVD_SDC)
estimate_parasitics -placement
report_clock_skew
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# repair at both corners, counting the cells that hold repair puts before the memories' inputs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set added 0
set pins_delayed 0
dict for {memory entry} $hung {
  foreach iterm [$memory getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set chain 0
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set inst [$driver getInst]
      if {![dict exists $before [$inst getName]]} {
        incr chain
      }
      set net [input_net $inst]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    }
    if {$chain} {
      incr pins_delayed
      incr added $chain
    }
  }
}
puts "hold cells before memory inputs: $added on $pins_delayed pins"
puts "cells added by repair: [expr {[llength [$block getInsts]] - [dict size $before]}]"

report_clock_skew
foreach clock {clk ring_clk} {
  set fast {}
  set slow {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name==CLK"] {
    lappend fast [get_property $pin arrival_min_rise]
    lappend slow [get_property $pin arrival_max_rise]
  }
  puts [format "%s register clock arrival, fast: %.3f to %.3f, mean %.3f; slow: %.3f to %.3f, mean %.3f" $clock \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]]
}
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
