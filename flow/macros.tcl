set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

# the notch is the placement blockage in the die's southwest corner
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [[$block getDieArea] xMin] && [$box yMin] == [[$block getDieArea] yMin]} {
    set notch_x [expr {[$box xMax] / $dbu}]
    set notch_y [expr {[$box yMax] / $dbu}]
  }
}

# the memories by their instance names
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_met_ram\\?\[(\d+)\\?\]} $name -> index]} {
    set met($index) $name
  } elseif {[string match *u_sym_ram* $name]} {
    set sym $name
  } elseif {[string match *u_cand_ram* $name]} {
    set cand $name
  }
}
set met_master [[$block findInst $met(0)] getMaster]
set met_long [expr {[$met_master getWidth] / $dbu}]
set met_short [expr {[$met_master getHeight] / $dbu}]
set cand_master [[$block findInst $cand] getMaster]

# signal pins lie on the macros' south edge, so R0 faces them south, MX north, R90 east and R270 west;
# x and y give the lower left corner of the placed macro, on the manufacturing grid
proc place_memory {name orient x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts "placed $name $orient at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

set side_gap 10.0
set channel 200.0

# west arm: two rows facing across the west channel
place_memory $met(0) R0 $core_x [expr {$core_top - $met_short}]
place_memory $met(1) R0 [expr {$core_x + $met_long + $side_gap}] [expr {$core_top - $met_short}]
place_memory $met(2) MX $core_x $notch_y
place_memory $met(3) MX [expr {$core_x + $met_long + $side_gap}] $notch_y

# south arm: upright against the south edge, channels open to the north
set met6_x [expr {$core_right - $met_short}]
set met5_x [expr {$met6_x - $channel - $met_short}]
set met4_x [expr {$met5_x - $channel - $met_short}]
place_memory $met(6) R270 $met6_x $core_y
place_memory $met(5) R270 $met5_x $core_y
place_memory $met(4) R90 $met4_x $core_y

# corner quadrant: one upright against the east edge, the candidate store west of its channel, the symbol buffer below
place_memory $met(7) R270 $met6_x [expr {$core_top - $met_long}]
set cand_x [expr {$met6_x - $channel - [$cand_master getWidth] / $dbu}]
place_memory $cand R0 $cand_x [expr {$core_top - [$cand_master getHeight] / $dbu}]
place_memory $sym MX $cand_x [expr {$notch_y + 40.0}]
