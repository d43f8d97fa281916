# Extraction rewrites the wires in memory and drops the router's patches, after which the detailed
# router stops on non-orthogonal wires (DRT-1010). No session extracts before it routes, so the
# steps run in three sessions (flow/outline_eco.mk), each from the database its predecessor saved.
source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(REPORTS_DIR)
set steps $::env(LVD_OUTLINE_ECO_STEPS)
set results $::env(RESULTS_DIR)
set stage_db [dict create cut outline_eco_start route1 outline_eco_1_cut extract outline_eco_2_route repair outline_eco_2_route]
foreach step $steps {
  if {![dict exists $stage_db $step]} {
    utl::error FLW 920 "LVD_OUTLINE_ECO_STEPS names cut, route1, extract and repair, not '$step'"
  }
}
set start [dict get $stage_db [lindex $steps 0]]
load_design $start.odb outline_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# helpers

proc is_fill {inst} {
  return [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# extraction of the routed wires into both corners, as the final report does (the extraction is
# read back from a SPEF; written databases come before it, since it drops the router's patches)
proc extract {name} {
  if {![info exists ::extract_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/outline_eco_$name.spef
  write_spef $spef
  read_spef $spef
}

# worst setup and hold slack of each corner
proc corner_slacks {} {
  set result {}
  foreach scene {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      dict set result $scene $delay [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
  }
  return $result
}

proc print_slacks {label slacks} {
  foreach scene {slow fast} {
    puts [format "outline_eco: %-28s %s setup %7s ns, hold %7s ns" $label $scene \
      [dict get $slacks $scene max] [dict get $slacks $scene min]]
  }
}

# cells with their master and place, fill aside
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc write_lines {file lines} {
  set out [open $::env(RESULTS_DIR)/$file w]
  foreach line $lines {
    puts $out $line
  }
  close $out
}

proc read_lines {file} {
  set lines {}
  set path $::env(RESULTS_DIR)/$file
  if {![file exists $path]} {
    return $lines
  }
  set in [open $path]
  while {[gets $in line] >= 0} {
    lappend lines $line
  }
  close $in
  return $lines
}

# nets with a wire segment or via in a rectangle (half-widths as margin)
proc nets_crossing {x1 y1 x2 y2} {
  set found {}
  set decoder [odb::dbWireDecoder]
  set margin 300
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![signal_net $net]} {
      continue
    }
    $decoder begin $wire
    set px ""
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
        set px ""
        continue
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$px eq ""} {
          set px $x
          set py $y
        }
        if {max($x, $px) + $margin > $x1 && min($x, $px) - $margin < $x2 && max($y, $py) + $margin > $y1 && min($y, $py) - $margin < $y2} {
          lappend found $net
          break
        }
        set px $x
        set py $y
      }
    }
  }
  return $found
}

# signal nets with pins on two or more objects and no wire
proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}

# legalize the given cells with every other cell held in place
proc legalize {moving} {
  set block [ord::get_db_block]
  set moving_set [dict create]
  foreach inst $moving {
    dict set moving_set $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# registers on the symbol pins' paths (through logic forwards from the inputs, through buffers
# backwards from the output) and the clock's mean arrival at all of its registers
proc sym_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend queue [list [$bterm getNet] 0]
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
        break
      }
      set next "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      set net $next
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] 1
      } elseif {$depth < 8} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [list [$out getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_register_report {label} {
  set registers [sym_port_registers]
  set registers [lsort -unique $registers]
  foreach clock {clk} {
    foreach kind {arrival_min_rise arrival_max_rise} {
      set all {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name==CLK"] {
        lappend all [get_property $pin $kind]
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set worst 0.0
      set count 0
      foreach name $registers {
        set pin [get_pins -quiet "$name/CLK"]
        if {$pin eq ""} {
          continue
        }
        incr count
        set arrival [get_property $pin $kind]
        if {abs($arrival - $mean) > abs($worst)} {
          set worst [expr {$arrival - $mean}]
        }
      }
      puts [format "outline_eco: %s %s %s: mean over %d registers %.3f ns, %d symbol port registers within %+.3f ns of it" \
        $label $clock $kind [llength $all] $mean $count $worst]
    }
  }
}

# clock nets of the tree from the clock ports, through buffers and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set seen [dict create]
  set queue {}
  foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || ([string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"))} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# pass 1: the cut

set old_notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [[$block getDieArea] xMin] && [$box yMin] == [[$block getDieArea] yMin]} {
    set old_notch $blockage
  }
}
if {$old_notch eq ""} {
  utl::error FLW 921 "no notch blockage at the die's southwest corner"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
lassign $::env(LVD_NOTCH) notch_width notch_height
set new_x [expr {[$core xMin] + int(ceil($notch_width * $dbu / double($site_width))) * $site_width}]
set notch_y [expr {[$core yMin] + int(ceil($notch_height * $dbu / double($row_height))) * $row_height}]
lassign $::env(LVD_STRIP) strip_from strip_to
set strip_x1 [expr {[$core xMin] + round($strip_from * $dbu)}]
set strip_x2 [expr {[$core xMin] + round($strip_to * $dbu)}]

if {"cut" in $steps} {
  set old_x [[$old_notch getBBox] xMax]
  if {[[$old_notch getBBox] yMax] != $notch_y} {
    utl::error FLW 922 "the start's notch top [expr {[[$old_notch getBBox] yMax] / double($dbu)}] um is not the outline's [expr {$notch_y / double($dbu)}] um"
  }
  if {$old_x != $strip_x1 || $new_x != $strip_x2 || $new_x <= $old_x} {
    utl::error FLW 923 "the start's notch edge [expr {$old_x / double($dbu)}] um and the new one [expr {$new_x / double($dbu)}] um are not LVD_STRIP's ($::env(LVD_STRIP) um from the core's west edge)"
  }
  set shift [expr {$new_x - $old_x}]
  puts [format "outline_eco: notch x < %.2f um moves to x < %.2f um (y < %.2f um), %.2f um" \
    [expr {$old_x / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$notch_y / double($dbu)}] [expr {$shift / double($dbu)}]]

  # figures of the start, from its own extraction (REDUCED_FROM's 6_final.spef), else estimated
  if {[file exists $results/outline_eco_start.spef]} {
    read_spef $results/outline_eco_start.spef
    set label "start (full outline)"
  } else {
    set label "start (estimated)"
  }
  set slacks_start [corner_slacks]
  print_slacks $label $slacks_start
  write_lines outline_eco_slacks.txt [list [list $label $slacks_start]]
  port_register_report start
  set start_state [cell_state]
  set lines {}
  dict for {name state} $start_state {
    lappend lines [list $name {*}$state]
  }
  write_lines outline_eco_start_cells.txt $lines

  # nets whose wires cross the strip, found on the start's wires
  set crossing [nets_crossing $old_x [$die yMin] $new_x $notch_y]
  puts "outline_eco: [llength $crossing] nets have wires in the strip"

  # notch: blockage and routing obstructions extended over the strip
  set notch_box [list [$die xMin] [$die yMin] $old_x $notch_y]
  odb::dbBlockage_destroy $old_notch
  odb::dbBlockage_create $block [$die xMin] [$die yMin] $new_x $notch_y
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_box} {
      lappend layers [[$box getTechLayer] getName]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] $new_x $notch_y
  }
  puts "outline_eco: notch blockage and obstructions on [join $layers {, }] extended to the new edge"

  # rows: those in the strip go, those that cross the new edge start at it, as flow/floorplan.tcl
  # cuts them (the row on the notch's top included)
  set cut_areas {}
  set rows_removed 0
  set rows_cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $notch_y || [$box xMin] >= $new_x || [$box xMax] <= $old_x} {
      continue
    }
    lappend cut_areas [list [$box xMin] [$box yMin] [expr {min([$box xMax], $new_x)}] [$box yMax]]
    set name [$row getName]
    set orient [$row getOrient]
    set row_site [$row getSite]
    set x [expr {[$box xMin] + (($new_x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {([$box xMax] - $x) / $site_width}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $site_width
      incr rows_cut
    } else {
      incr rows_removed
    }
  }
  puts "outline_eco: rows: $rows_cut cut to start at the new edge, $rows_removed removed"

  # grid: the rails of the cut rows start at the new edge as they started at the old one, the
  # TopMetal1 straps over the strip stop at the notch's top as those over the old notch do, and
  # the vias and landings below it go; the supply pins on those straps follow them
  set strap_y ""
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box xMax] <= $old_x} {
          if {$strap_y eq "" || [$box yMin] < $strap_y} {
            set strap_y [$box yMin]
          }
        }
      }
    }
  }
  if {$strap_y eq "" || $strap_y < $notch_y} {
    utl::error FLW 924 "no TopMetal1 strap over the old notch to take the straps' start from"
  }
  set grid_cut [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set edits {}
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          if {$cx >= $old_x && $cx < $new_x && $cy < $strap_y} {
            lappend edits [list destroy $box]
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[$box xMax] <= $old_x || [$box xMin] >= $new_x || [$box yMin] >= $notch_y} {
          continue
        }
        if {$layer eq "TopMetal1" && [$box yMax] > $strap_y} {
          lappend edits [list recreate $box [list [$box xMin] $strap_y [$box xMax] [$box yMax]]]
        } elseif {[$box xMin] >= $old_x && [$box xMax] > $new_x && [$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} {
          lappend edits [list recreate $box [list [expr {[$box xMin] + $shift}] [$box yMin] [$box xMax] [$box yMax]]]
        } elseif {$cy < $strap_y} {
          lappend edits [list destroy $box]
        }
      }
      foreach edit $edits {
        lassign $edit action box rect
        set key "$name [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}] $action"
        dict incr grid_cut $key
        if {$action eq "recreate"} {
          set layer [$box getTechLayer]
          set type [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer {*}$rect $type
        } else {
          odb::dbSBox_destroy $box
        }
      }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        set moved 0
        set shapes {}
        foreach box $boxes {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box xMin] >= $old_x && [$box xMax] <= $new_x && [$box yMin] < $notch_y && [$box yMax] > $strap_y} {
            set rect [list [$box xMin] $strap_y [$box xMax] [$box yMax]]
            set moved 1
          }
          lappend shapes [list [$box getTechLayer] $rect]
        }
        if {$moved} {
          set status [$bpin getPlacementStatus]
          odb::dbBPin_destroy $bpin
          set bpin [odb::dbBPin_create $bterm]
          foreach shape $shapes {
            odb::dbBox_create $bpin [lindex $shape 0] {*}[lindex $shape 1]
          }
          $bpin setPlacementStatus $status
          dict incr grid_cut "$name supply pin cut"
        }
      }
    }
  }
  dict for {key count} $grid_cut {
    puts "outline_eco: grid $key: $count"
  }

  # symbol pins: every shape moves east with the edge, same layer, shape and height
  set sym_nets {}
  foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]]} {
      continue
    }
    lappend sym_nets [$bterm getNet]
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "outline_eco: [llength $sym_nets] symbol pins moved [expr {$shift / double($dbu)}] um east"

  remove_fillers

  # the strip's cells: each starts where it moves least, east of the new edge or north of the
  # notch; the cells on the symbol pins' nets west of the new edge (their buffers and antenna
  # diodes) start beside their pin, as the base flow's port cells sit beside theirs
  set top_free [expr {$notch_y + $row_height}]
  set moving [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $cut_areas {
      lassign $area ax1 ay1 ax2 ay2
      if {[$box xMin] < $ax2 && [$box xMax] > $ax1 && [$box yMin] < $ay2 && [$box yMax] > $ay1} {
        set east [expr {$new_x - [$box xMin]}]
        set north [expr {$top_free - [$box yMin]}]
        if {$east <= $north} {
          dict set moving $inst [list $new_x [$box yMin]]
        } else {
          dict set moving $inst [list [$box xMin] $top_free]
        }
        break
      }
    }
  }
  set port_cells 0
  foreach net $sym_nets {
    set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getBBox] xMin] >= $new_x} {
        continue
      }
      set row_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
      dict set moving $inst [list $new_x $row_y]
      incr port_cells
    }
  }
  dict for {inst target} $moving {
    lassign $target x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "outline_eco: [dict size $moving] cells to move out of the strip, $port_cells of them on the symbol pins' nets"
  legalize [dict keys $moving]
  set moved_names {}
  set registers 0
  foreach inst [dict keys $moving] {
    lappend moved_names [$inst getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      incr registers
    }
  }
  write_lines outline_eco_moved.txt $moved_names
  puts "outline_eco: [llength $moved_names] cells moved by legalization, $registers of them registers"

  # the nets to route again: wires in the strip, pins moved
  set touched [dict create]
  foreach net [concat $crossing $sym_nets] {
    dict set touched $net 1
  }
  foreach inst [dict keys $moving] {
    foreach iterm [$inst getITerms] {
      if {[signal_net [$iterm getNet]]} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
  set names {}
  foreach net [dict keys $touched] {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_lines outline_eco_rerouted_1.txt $names
  puts "outline_eco: [llength $names] nets lose their wires (strip crossings, moved pins and cells)"

  # nothing of the grid or the cells may remain in the notch
  set left 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $new_x && [$box yMin] < $notch_y && [$box xMax] > [$die xMin] && [$box yMax] > [$die yMin]} {
          incr left
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] < $new_x && [$box yMin] < $notch_y} {
      incr left
    }
  }
  if {$left} {
    utl::error FLW 925 "$left grid shapes or cells remain in the new notch"
  }
  global_connect
  orfs_write_db $results/outline_eco_1_cut.odb
}

if {"route1" in $steps} {
  # pass 1 routing: every net without wires is routed again. The incremental global router of a
  # fresh session leaves the guides of the start as they are, and those of the rerouted nets cross
  # the strip, whose obstructions the detailed router then shorts (20,000 markers): the global
  # route is made again over the new outline, and the detailed router keeps the wires it finds
  puts "outline_eco: pass 1 routes [llength [unrouted_nets]] nets again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/outline_eco_congestion.rpt -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/outline_eco_drc_1.rpt -droute_end_iter 64 -verbose 1
  orfs_write_db $results/outline_eco_2_route.odb
}

# pass 2: timing repair by sizing and buffering against the extraction of pass 1's layout

if {"extract" in $steps} {
  extract route1
  set slacks_cut [corner_slacks]
  print_slacks "after the cut, before repair" $slacks_cut
  write_lines outline_eco_slacks.txt [concat [read_lines outline_eco_slacks.txt] [list [list "after the cut, before repair" $slacks_cut]]]
  port_register_report cut
}
if {"repair" ni $steps} {
  exit
}
read_spef $results/outline_eco_route1.spef
set before [cell_state]

set_dont_use $::env(DONT_USE_CELLS)

# a clock net of a moved register whose loads now lie over 400 um from its buffer gives the far
# loads a buffer of their own, as flow/eco.tcl does for the tree
set moved_set [dict create]
foreach name [read_lines outline_eco_moved.txt] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set moved_set $inst 1
  }
}
set split 0
set split_nets {}
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set touched_net [dict exists $moved_set [$driver getInst]]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved_set [$iterm getInst]]} {
      set touched_net 1
    }
  }
  if {!$touched_net} {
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
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "outline_clock_buffer_$split"]
  set leaf [odb::dbNet_create $block "outline_clock_$split"]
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
puts "outline_eco: $split clock buffers for far loads of moved registers"
global_connect
if {$split} {
  estimate_parasitics -placement
  read_spef $results/outline_eco_route1.spef
  port_register_report "clock repaired"
}

# slew first, then setup and hold with the base ECO's margins; sizing and buffering only
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -hold -setup_margin $::env(LVD_ECO_SETUP_MARGIN) -hold_margin $::env(LVD_ECO_HOLD_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose

# hold endpoints that repair_timing leaves get a delay cell at their load pin, as in flow/eco.tcl
proc residual_hold {margin cell setup_need} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  set pins {}
  foreach {name hold} $ends {
    set setup [get_property [find_timing_paths -to [get_pins $name] -path_delay max] slack]
    if {$setup < $setup_need} {
      puts "outline_eco: hold at $name left, [format %.3f $hold] ns, setup slack [format %.3f $setup] ns"
      continue
    }
    lappend pins $name
  }
  set count 0
  foreach name $pins {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name "outline_hold_$count" -net_name "outline_hold_net_$count"
    incr count
  }
  puts "outline_eco: $count delay cells for hold endpoints that repair_timing left"
  return $count
}
residual_hold $::env(LVD_ECO_HOLD_MARGIN) sg13g2_dlygate4sd1_1 1.5

# new and resized cells are legalized with every other cell held
set changing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] || [$inst getPlacementStatus] ne "PLACED"} {
    lappend changing $inst
  }
}
legalize $changing

# the nets of every new, resized or moved cell lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst] || ([dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]])} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[signal_net [$iterm getNet]]} {
      dict set touched [$iterm getNet] 1
    }
  }
}
set names {}
foreach net [dict keys $touched] {
  lappend names [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_lines outline_eco_rerouted_2.txt $names
puts "outline_eco: pass 2 routes [llength [unrouted_nets]] nets again"
# as in pass 1, the global router routes the nets without wires over the new outline
global_route -congestion_report_file $::env(REPORTS_DIR)/outline_eco_congestion_2.rpt -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/outline_eco_drc_2.rpt -droute_end_iter 64 -verbose 1
# rerouted nets can break the antenna rule again after a repair: up to three rounds
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
  detailed_route -output_drc $::env(REPORTS_DIR)/outline_eco_drc_2.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc

# figures against the start

extract final
set slacks_final [corner_slacks]
port_register_report final
set start_state [dict create]
foreach line [read_lines outline_eco_start_cells.txt] {
  dict set start_state [lindex $line 0] [lrange $line 1 end]
}
set final_state [cell_state]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $final_state {
  if {![dict exists $start_state $name]} {
    incr added
    continue
  }
  set old [dict get $start_state $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $old 1 end] ne [lrange $state 1 end]} {
    incr moved
  }
}
dict for {name state} $start_state {
  if {![dict exists $final_state $name]} {
    incr removed
  }
}
set rerouted [lsort -unique [concat [read_lines outline_eco_rerouted_1.txt] [read_lines outline_eco_rerouted_2.txt]]]
puts "outline_eco: figures against $::env(RESULTS_DIR)/outline_eco_start.odb (fill aside)"
puts "outline_eco: cells added $added, removed $removed, resized $resized, moved $moved"
puts "outline_eco: nets rerouted [llength $rerouted] ([llength [read_lines outline_eco_rerouted_1.txt]] in the cut, [llength [read_lines outline_eco_rerouted_2.txt]] in the repair)"
foreach line [read_lines outline_eco_slacks.txt] {
  lassign $line label slacks
  print_slacks $label $slacks
}
print_slacks "final (reduced outline)" $slacks_final
