# Functional ECO of release 1.2 on a routed database (eco_start.odb): the excess limit and the
# crossing mends (flow/crossing_eco.tcl). The new registers and their cones are drawn here cell by
# cell from the existing registers and ports, the list stop joins the start decision through one
# gate, and only their nets are routed again (flow/eco_finish.tcl).
# Sign-off's equiv proves the result against the patched copy's synthesis.
source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(REPORTS_DIR)
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# the database keeps a bracket of a flattened name escaped
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "excess_eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 911 "excess_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# an input port's net behind its input buffer: sign-off wants a buffer between every port and
# its logic
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$load getMaster] getName]]} {
      return [pin_net $load X]
    }
  }
  utl::error FLW 918 "excess_eco: port $name drives no buffer"
}

# a source is a net object, or the name of a net of this ECO, made on first use
set eco_nets [dict create]
proc source_net {source} {
  if {[string match "_*_p_odb__dbNet" $source]} {
    return $source
  }
  if {[dict exists $::eco_nets $source]} {
    return [dict get $::eco_nets $source]
  }
  set block [ord::get_db_block]
  if {[$block findNet [db_name $source]] ne "NULL"} {
    utl::error FLW 914 "excess_eco: net $source is already in the database"
  }
  set net [odb::dbNet_create $block [db_name $source]]
  dict set ::eco_nets $source $net
  return $net
}

set added {}
proc add_cell {master name connections} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 912 "excess_eco: no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master [db_name $name]]
  foreach {pin source} $connections {
    [$inst findITerm $pin] connect [source_net $source]
  }
  lappend ::added $inst
  return $inst
}

# a register's output; a register reset to one holds its value inverted
proc register_out {name} {
  return [pin_net [find_inst $name] Q]
}

# existing registers, ports and reset nets
set shift_register(14) [register_out {u_ring.shift_register[14]$_DFFE_PN0P_}]
set shift_register(15) [register_out {u_ring.shift_register[15]$_DFFE_PN0P_}]
set ring_active [register_out {u_ring.u_ring_status_sync.sync_out$_DFF_PN0_}]
set sym_ready [register_out {u_sym_in.sym_ready$_DFF_PN0_}]
set load_bank [register_out {u_sym_in.load_bank$_DFF_PN0_}]
set bank_full(0) [register_out {u_sym_in.bank_full[0]$_DFF_PN0_}]
set bank_full(1) [register_out {u_sym_in.bank_full[1]$_DFF_PN0_}]
set met_busy [register_out {u_ctrl.met_busy$_DFFE_PN0P_}]
set frame_bank [register_out {u_ctrl.bm_request_bank$_DFFE_PN0P_}]
foreach bit {25 26 27 28 29 30 31} {
  set stack_top($bit) [register_out "u_stack.top_entry\[$bit\]\$_DFF_P_"]
}
set ring_reset [pin_net [find_inst {u_ring.shift_register[14]$_DFFE_PN0P_}] RESET_B]
set ring_core_reset [pin_net [find_inst {u_ring.update_delayed$_DFF_PN0_}] RESET_B]
set ctrl_reset [pin_net [find_inst {u_ctrl.met_busy$_DFFE_PN0P_}] RESET_B]
set stop_reset [pin_net [find_inst {u_ctrl.last_rank$_DFF_PN0_}] RESET_B]

# scan inputs wait for the stitching; clocks for the leaves
proc add_register {name d reset enable_from} {
  set neighbour [find_inst $enable_from]
  return [add_cell sg13g2_sdfrbpq_1 $name [list D $d RESET_B $reset SCE [pin_net $neighbour SCE]]]
}

# ring field, ring_clk
# the update decode is drawn again for the two bits: ring_update alone
add_cell sg13g2_nor2_1 excess_eco_ring_quiet [list A [port_net ring_capture] B [port_net ring_shift] Y excess_ring_quiet]
add_cell sg13g2_and2_1 excess_eco_update [list A excess_ring_quiet B [port_net ring_update] X excess_update_action]
foreach bit {14 15} {
  set hold "u_ring.cfg_hold\[$bit\]"
  add_cell sg13g2_mux2_1 excess_eco_hold_$bit [list A0 $hold A1 $shift_register($bit) S excess_update_action X excess_hold_next_$bit]
  add_register "$hold\$_DFFE_PN0P_" excess_hold_next_$bit $ring_reset {u_ring.shift_register[14]$_DFFE_PN0P_}
  [[find_inst "$hold\$_DFFE_PN0P_"] findITerm Q] connect [source_net $hold]

  # the capture returns the field where release 1.1 loaded zero
  set shift [find_inst "u_ring.shift_register\[$bit\]\$_DFFE_PN0P_"]
  set old_next [pin_net $shift D]
  [$shift findITerm D] disconnect
  add_cell sg13g2_a21o_1 excess_eco_capture_$bit [list A1 [port_net ring_capture] A2 $hold B1 $old_next X excess_capture_next_$bit]
  [$shift findITerm D] connect [source_net excess_capture_next_$bit]
}

# crossing mends, with the configuration's take and commit
source [file join [file dirname [info script]] crossing_eco.tcl]

# core copy, clk: committed with the list size and frame length
foreach bit {0 1} {
  set copy "cfg_excess_limit\[$bit\]"
  add_cell sg13g2_mux2_1 excess_eco_copy_$bit [list A0 "u_ring.cfg_take\[[expr {14 + $bit}]\]" A1 $copy S $cfg_commit_n X excess_copy_next_$bit]
  add_register "u_ring.$copy\$_DFFE_PN0P_" excess_copy_next_$bit $ring_core_reset {u_ring.update_delayed$_DFF_PN0_}
  [[find_inst "u_ring.$copy\$_DFFE_PN0P_"] findITerm Q] connect [source_net $copy]
}

# bank copies at a frame's first step, without reset as the list size's
add_cell sg13g2_and3_1 excess_eco_frame_start [list A [port_net sym_valid] B [port_net sym_first] C $sym_ready X excess_frame_start]
add_cell sg13g2_nor2b_1 excess_eco_load_0 [list A $load_bank B_N excess_frame_start Y excess_bank_load_0]
add_cell sg13g2_and2_1 excess_eco_load_1 [list A $load_bank B excess_frame_start X excess_bank_load_1]
foreach bank {0 1} {
  foreach bit {0 1} {
    set index [expr {2 * $bank + $bit}]
    set copy "bank_excess_limit\[$index\]"
    set name "u_sym_in.$copy\$_DFFE_PP_"
    add_cell sg13g2_mux2_1 excess_eco_bank_$index [list A0 $copy A1 "cfg_excess_limit\[$bit\]" S excess_bank_load_$bank X excess_bank_next_$index]
    add_cell sg13g2_tiehi "${name}_tie" [list L_HI excess_bank_tie_$index]
    add_register $name excess_bank_next_$index excess_bank_tie_$index {u_sym_in.load_bank$_DFF_PN0_}
    [[find_inst $name] findITerm Q] connect [source_net $copy]
  }
}

# frame copy at the forward pass's start
add_cell sg13g2_mux2_1 excess_eco_bank_full [list A0 $bank_full(0) A1 $bank_full(1) S $frame_bank X excess_bank_full]
add_cell sg13g2_nor2b_1 excess_eco_forward_start [list A $met_busy B_N excess_bank_full Y excess_forward_start]
foreach bit {0 1} {
  set copy "u_ctrl.frame_excess_limit\[$bit\]"
  add_cell sg13g2_mux2_1 excess_eco_bank_select_$bit [list A0 "bank_excess_limit\[$bit\]" A1 "bank_excess_limit\[[expr {2 + $bit}]\]" S $frame_bank X excess_bank_select_$bit]
  add_cell sg13g2_mux2_1 excess_eco_frame_$bit [list A0 $copy A1 excess_bank_select_$bit S excess_forward_start X excess_frame_next_$bit]
  add_register "$copy\$_DFFE_PN0P_" excess_frame_next_$bit $ctrl_reset {u_ctrl.met_busy$_DFFE_PN0P_}
  [[find_inst "$copy\$_DFFE_PN0P_"] findITerm Q] connect [source_net $copy]
}

# limit compare, registered: score bits 11:5, 11:6 and 11:7 against 32, 64 and 128
add_cell sg13g2_or4_1 excess_eco_score_high [list A $stack_top(28) B $stack_top(29) C $stack_top(30) D $stack_top(31) X excess_score_high]
add_cell sg13g2_or2_1 excess_eco_score_128 [list A excess_score_high B $stack_top(27) X excess_score_128]
add_cell sg13g2_or2_1 excess_eco_score_64 [list A excess_score_128 B $stack_top(26) X excess_score_64]
add_cell sg13g2_or2_1 excess_eco_score_32 [list A excess_score_64 B $stack_top(25) X excess_score_32]
add_cell sg13g2_mux2_1 excess_eco_reach_high [list A0 excess_score_64 A1 excess_score_128 S {u_ctrl.frame_excess_limit[0]} X excess_reach_high]
add_cell sg13g2_and2_1 excess_eco_reach_low [list A {u_ctrl.frame_excess_limit[0]} B excess_score_32 X excess_reach_low]
add_cell sg13g2_mux2_1 excess_eco_reached [list A0 excess_reach_low A1 excess_reach_high S {u_ctrl.frame_excess_limit[1]} X {u_ctrl.excess_reached}]
add_register {u_ctrl.excess_stop$_DFF_PN0_} {u_ctrl.excess_reached} $stop_reset {u_ctrl.last_rank$_DFF_PN0_}
[[find_inst {u_ctrl.excess_stop$_DFF_PN0_}] findITerm Q] connect [source_net {u_ctrl.excess_stop}]

# the one gate: the last rank flag and the stop end a list alike. last_rank feeds only the start
# decision and the list close, so every function load moves behind the gate; its scan load stays.
set last_rank [register_out {u_ctrl.last_rank$_DFF_PN0_}]
set moved {}
foreach iterm [$last_rank getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  set load [$iterm getInst]
  if {[string match sg13g2_dlygate* [[$load getMaster] getName]]} {
    continue
  }
  lappend moved $iterm
}
set gate [add_cell sg13g2_or2_1 excess_eco_list_stop [list A $last_rank B {u_ctrl.excess_stop} X {u_ctrl.list_end}]]
foreach iterm $moved {
  $iterm disconnect
  $iterm connect [source_net {u_ctrl.list_end}]
  puts "excess_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] behind the list stop gate"
}
if {[llength $moved] == 0} {
  utl::error FLW 913 "excess_eco: last_rank has no function load"
}
puts "excess_eco: [llength $added] cells added"

# places: each new cell at the centre of the placed cells on its signal nets, the new ones last
proc signal_neighbours {inst} {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  return $neighbours
}
set placed [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [signal_neighbours $inst] {
      if {[lsearch -exact $added $other] >= 0 && ![dict exists $placed [$other getName]]} {
        continue
      }
      lassign [$other getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 915 "excess_eco: [$inst getName] has no placed neighbour"
  }
}

# clock of a leaf net: its port through buffers and inverters only; a clock gate gives none
proc ungated_clock {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# leaves: nets of the ungated trees that drive clock pins, with room under the fanout limit of 8
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [lsearch -exact $added $inst] >= 0} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set port [ungated_clock $net]
  set driver [$net getFirstOutput]
  if {$port eq "" || $driver eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  dict set leaves [$net getName] [list $net $port $loads [$driver getInst]]
}

# each new flop takes the nearest leaf of its clock with a free load
proc nearest_leaf {inst port} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $::leaves {
    lassign $leaf net leaf_port loads driver
    if {$leaf_port ne $port || $loads >= 8} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 916 "excess_eco: no leaf of $port with a free load for [$inst getName]"
  }
  lassign [dict get $::leaves $best] net leaf_port loads driver
  dict set ::leaves $best [list $net $leaf_port [expr {$loads + 1}] $driver]
  puts "excess_eco: [$inst getName] clocked from $best ([expr {$loads + 1}] loads, [format %.1f [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]] um)"
  return $net
}
proc flop_clock {inst} {
  foreach pattern {u_ring.cfg_hold* u_ring.snapshot_take* u_ring.snapshot_pending*} {
    if {[string match $pattern [$inst getName]]} {
      return ring_clk
    }
  }
  return clk
}
set new_flops {}
foreach inst $added {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
    [$inst findITerm CLK] connect [nearest_leaf $inst [flop_clock $inst]]
  }
}

# scan: the flop whose scan input a register's output reaches, through the hold cells of the shift path
proc scan_next {inst} {
  set queue [list [pin_net $inst Q]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $load $net]
      }
      set master [[$load getMaster] getName]
      if {[string match sg13g2_dlygate* $master] || [string match sg13g2_buf* $master]} {
        set output [[$load findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return {}
}

# chains from their scan inputs, in order
set chain_ports {clk {0 1 2 3} ring_clk {4}}
proc chain_members {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set first ""
  for {set depth 0} {$first eq "" && $depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set first [$iterm getInst]
      } elseif {[[$iterm getInst] findITerm X] ne "NULL"} {
        set net [pin_net [$iterm getInst] X]
      }
    }
  }
  if {$first eq ""} {
    utl::error FLW 917 "excess_eco: scan_in\[$chain\] reaches no scan flop"
  }
  set members [list $first]
  while {[llength [set next [scan_next [lindex $members end]]]] > 0} {
    lappend members [lindex $next 0]
  }
  return $members
}

# each new flop follows the nearest flop of its clock's chains. A shift pair keeps its order, so a
# synchronizer's first stage gains no load, and a chain's last flop keeps its place.
foreach inst $new_flops {
  set port [flop_clock $inst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach chain [dict get $chain_ports $port] {
    foreach member [chain_members $chain] {
      set next [scan_next $member]
      if {[llength $next] == 0 || [lsearch -exact $new_flops $member] >= 0} {
        continue
      }
      lassign $next follower scan_net
      if {[pin_net $follower D] eq $scan_net} {
        continue
      }
      lassign [$member getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
  }
  lassign [scan_next $best] follower scan_net
  [$follower findITerm SCD] disconnect
  [$follower findITerm SCD] connect [pin_net $inst Q]
  [$inst findITerm SCD] connect $scan_net
  puts "excess_eco: [$inst getName] in the chain after [$best getName], before [$follower getName]"
}

# chain lengths for the scan shift check, in the stitching log's form
set lines {}
dict for {port chains} $chain_ports {
  foreach chain $chains {
    set members [chain_members $chain]
    lappend lines "scan chain $chain ($port): [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
set log_file $::env(LOG_DIR)/3_3_place_gp.log
set log [open $log_file]
set kept {}
foreach line [split [read -nonewline $log] "\n"] {
  if {![string match "scan chain *" $line]} {
    lappend kept $line
  }
}
close $log
set log [open $log_file w]
puts $log [join [concat $kept [list "scan chains after the excess ECO, as flow/excess_eco.tcl stitched them:"] $lines] "\n"]
close $log
foreach line $lines {
  puts "excess_eco: $line"
}

# parasitics: estimates for the new nets, sign-off's extraction for the others when LVD_ECO_SPEF
# names it
global_connect
estimate_parasitics -placement
if {[info exists ::env(LVD_ECO_SPEF)] && $::env(LVD_ECO_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner [lindex [glob $::env(LVD_ECO_SPEF)/${corner}_*.spef] 0]
  }
}

# timing of the new logic, then slew, fanout and any miss that it brings
proc report_excess {} {
  report_checks -through [get_pins excess_eco_list_stop/X] -path_delay max -format full_clock_expanded
  report_checks -through [get_pins excess_eco_list_stop/X] -path_delay min
  report_checks -to [get_pins {u_ctrl.excess_stop$_DFF_PN0_/D}] -path_delay max
  report_worst_slack -max
  report_worst_slack -min
}
report_excess
# Repair stays on the nets that the ECO made or loaded: release 1.1's reduced outline has flops
# above Liberty's fanout of 8 (the metric banks' mouth registers), which its sign-off accepts, and
# buffering them would change logic that the ECO does not touch.
set_dont_use $::env(DONT_USE_CELLS)
report_check_types -max_slew -max_capacitance -max_fanout -violators
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $added [$iterm getInst]] >= 0} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
# release 1.1 left no miss, so a repair here serves the new logic; its margins stay at zero, so that
# paths that release 1.1 closed with less than the timing ECO's margins are left alone. It may only
# insert buffers: resizing, removing or cloning a start cell would break the frozen placement.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  if {[catch {repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -sequence buffer -skip_buffer_removal \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -verbose} message]} {
    puts "excess_eco: repair_timing stopped: $message"
  }
  report_excess
}
foreach net $held {
  $net setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/6_0_excess_edit.odb

source [file join [file dirname [info script]] eco_finish.tcl]
