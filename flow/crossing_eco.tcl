# Crossing mends of release 1.2, drawn by flow/excess_eco.tcl after the excess limit's ring field:
# each receiver takes the held data into a register of its own and commits it three edges later,
# and the held snapshot follows the counters while the ring is in reset. The select trees of
# release 1.1's configuration and snapshot copies are kept and driven by the commits.

# registers by name without the synthesis suffix; names here are those with unescaped brackets
proc plain_name {inst} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set cut [string first "\$_" $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $name
  }
}
proc register_name {base} {
  if {![dict exists $::registers $base]} {
    utl::error FLW 920 "crossing_eco: no register $base"
  }
  return [dict get $::registers $base]
}

# flops whose D pins a net reaches through combinational cells; a flop's other pins end the walk
proc reached_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[$load findITerm SCD] ne "NULL" || [$load findITerm GATE] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops [plain_name $load]
      } else {
        lappend flops "[plain_name $load]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    if {$depth == 0} {
      lappend flops "[plain_name $load] (too deep)"
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[reached_flops [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $flops]
}

# moves the function loads of a net that lie in a flop's D cone only to another net; an inverter
# or buffer that also feeds other registers is copied for the cone
proc move_cone_loads {net flop new_net} {
  set count 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [$load findITerm SCD] ne "NULL" || [lsearch -exact $::added $load] >= 0} {
      continue
    }
    set output_net "NULL"
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set output_net [$output getNet]
      }
    }
    if {$output_net eq "NULL"} {
      continue
    }
    set reached [reached_flops $output_net 4]
    if {[lsearch -exact $reached $flop] < 0} {
      continue
    }
    if {[llength $reached] == 1} {
      $iterm disconnect
      $iterm connect $new_net
      incr count
      continue
    }
    set master [[$load getMaster] getName]
    if {![string match sg13g2_inv* $master] && ![string match sg13g2_buf* $master]} {
      utl::error FLW 921 "crossing_eco: [plain_name $load] feeds $flop and $reached"
    }
    set clone [add_cell $master "crossing_eco_copy_[$load getName]" [list A $new_net]]
    set clone_net [source_net "crossing_copy_[$load getName]"]
    [$clone findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] connect $clone_net
    incr count [move_cone_loads $output_net $flop $clone_net]
  }
  return $count
}

# a select root: the gate whose output reaches exactly the given flops
proc select_root {name flops} {
  set gate [find_inst $name]
  set output [pin_net $gate Y]
  set reached [reached_flops $output 10]
  if {$reached ne [lsort $flops]} {
    utl::error FLW 922 "crossing_eco: $name reaches $reached"
  }
  return $gate
}

# three pending flops behind a take, each gated by the other domain's status, and the commit's NAND
proc add_pending {kind take status commit_n reset neighbour} {
  add_register "u_ring.${kind}_pending\[0\]\$_DFF_PN0_" $take $reset $neighbour
  foreach bit {0 1 2} {
    set flop [find_inst "u_ring.${kind}_pending\[$bit\]\$_DFF_PN0_"]
    [$flop findITerm Q] connect [source_net "u_ring.${kind}_pending\[$bit\]"]
    if {$bit < 2} {
      set next [expr {$bit + 1}]
      add_cell sg13g2_and2_1 crossing_eco_${kind}_pending_$next [list A "u_ring.${kind}_pending\[$bit\]" B $status X crossing_${kind}_pending_next_$next]
      add_register "u_ring.${kind}_pending\[$next\]\$_DFF_PN0_" crossing_${kind}_pending_next_$next $reset $neighbour
    }
  }
  add_cell sg13g2_nand2_1 crossing_eco_${kind}_commit [list A "u_ring.${kind}_pending\[2\]" B $status Y $commit_n]
}

set core_active [register_out {u_ring.u_core_status_sync.sync_out$_DFF_P_}]

# configuration: take on the old load, commit after three cycles of an active ring
set cfg_registers {}
foreach bit {0 1 2 3 4} {
  lappend cfg_registers [register_name "u_ring.cfg_list_size_m1\[$bit\]"]
}
foreach bit {0 1 2 3 4 5 6 7 8} {
  lappend cfg_registers [register_name "u_ring.frame_length_m1\[$bit\]"]
}
set cfg_load_gate [select_root _33774_ [concat $cfg_registers [register_name u_ring.cfg_ready]]]
set cfg_commit_n [pin_net $cfg_load_gate Y]
[$cfg_load_gate findITerm Y] disconnect
[$cfg_load_gate findITerm Y] connect [source_net crossing_cfg_load_n]

add_cell sg13g2_inv_1 crossing_eco_cfg_load [list A crossing_cfg_load_n Y crossing_cfg_load]
set neighbour [lindex $cfg_registers 0]
add_pending cfg crossing_cfg_load $ring_active $cfg_commit_n [pin_net [find_inst $neighbour] RESET_B] $neighbour

# the take holds each bit in the polarity of its held and committed registers
for {set bit 0} {$bit < 16} {incr bit} {
  set hold [find_inst [register_name "u_ring.cfg_hold\[$bit\]"]]
  set hold_net [pin_net $hold Q]
  set suffix [string range [$hold getName] [string first "\$_" [$hold getName]] end]
  set take "u_ring.cfg_take\[$bit\]$suffix"
  add_cell sg13g2_mux2_1 crossing_eco_cfg_take_$bit [list A0 $hold_net A1 "u_ring.cfg_take\[$bit\]" S crossing_cfg_load_n X crossing_cfg_take_next_$bit]
  add_register $take crossing_cfg_take_next_$bit [pin_net [find_inst [lindex $cfg_registers [expr {$bit % 14}]]] RESET_B] [lindex $cfg_registers [expr {$bit % 14}]]
  [[find_inst $take] findITerm Q] connect [source_net "u_ring.cfg_take\[$bit\]"]
  if {$bit < 14 && [move_cone_loads $hold_net [lindex $cfg_registers $bit] [source_net "u_ring.cfg_take\[$bit\]"]] == 0} {
    utl::error FLW 923 "crossing_eco: cfg_hold\[$bit\] has no load in [lindex $cfg_registers $bit]"
  }
}

# snapshot: take on the old load, copy after three edges of an active core
set copies {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend copies [register_name "u_ring.snapshot_copy\[$bit\]"]
}
set snapshot_load_gate [select_root _33811_ $copies]
set snapshot_commit_n [pin_net $snapshot_load_gate Y]
[$snapshot_load_gate findITerm Y] disconnect
[$snapshot_load_gate findITerm Y] connect [source_net crossing_snapshot_load_n]

add_cell sg13g2_nor2b_1 crossing_eco_snapshot_load [list A crossing_snapshot_load_n B_N $core_active Y crossing_snapshot_load]
set neighbour [lindex $copies 0]
add_pending snapshot crossing_snapshot_load $core_active $snapshot_commit_n [pin_net [find_inst $neighbour] RESET_B] $neighbour

for {set bit 0} {$bit < 48} {incr bit} {
  set hold_net [register_out [register_name "u_ring.snapshot_hold\[$bit\]"]]
  set copy [lindex $copies $bit]
  set take "u_ring.snapshot_take\[$bit\]\$_DFFE_PN0P_"
  add_cell sg13g2_mux2_1 crossing_eco_snapshot_take_$bit [list A0 $hold_net A1 "u_ring.snapshot_take\[$bit\]" S crossing_snapshot_load_n X crossing_snapshot_take_next_$bit]
  add_register $take crossing_snapshot_take_next_$bit [pin_net [find_inst $copy] RESET_B] $copy
  [[find_inst $take] findITerm Q] connect [source_net "u_ring.snapshot_take\[$bit\]"]
  if {[move_cone_loads $hold_net $copy [source_net "u_ring.snapshot_take\[$bit\]"]] == 0} {
    utl::error FLW 924 "crossing_eco: snapshot_hold\[$bit\] has no load in $copy"
  }
}

# held snapshot: its gate also opens while the ring is in reset
set send_gate [find_inst u_ring.u_send_gate.u_cell]
set send [pin_net $send_gate GATE]
[$send_gate findITerm GATE] disconnect
add_cell sg13g2_nand2b_1 crossing_eco_send [list A_N $send B $ring_active Y crossing_send_enable]
[$send_gate findITerm GATE] connect [source_net crossing_send_enable]
puts "crossing_eco: [llength $added] cells added with the excess limit's"
