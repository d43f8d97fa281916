set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [expr {[$die xMin] / $dbu}]
set die_y [expr {[$die yMin] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set core [$block getCoreArea]

# pins sit on their layer's tracks, 0.48 um apart across and 0.42 um up, 10.08 um from one to the next
set pitch 10.08
proc track {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}
proc place_pin_row {names layer x y step_x step_y size} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

# reference edges: the notch blockage and the memories
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_met_ram\\?\[(\d+)\\?\]} $name -> index]} {
    set met($index) [$inst getBBox]
  }
}

# north: clock at the L's centroid, reset east of it, the stream west of it
# the reduced outline places its north pins from the full outline's notch (LVD_PIN_NOTCH, its
# width in um, rounded out to whole sites as the notch is), so that they keep their coordinates
set notch_east [$notch xMax]
if {[info exists ::env(LVD_PIN_NOTCH)] && $::env(LVD_PIN_NOTCH) ne ""} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set notch_east [expr {[$core xMin] + int(ceil($::env(LVD_PIN_NOTCH) * $dbu / $site_width)) * $site_width}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set notch_area [expr {double($notch_east - [$core xMin]) * ([$notch yMax] - [$core yMin])}]
set centroid [expr {(($core_area * ([$core xMin] + [$core xMax]) - $notch_area * ([$core xMin] + $notch_east)) / 2.0 / ($core_area - $notch_area)) / $dbu}]
set clock_x [track $centroid 0.48]
set north_y [expr {$die_top - 0.5}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x $north_y] -pin_size {0.2 1.0}
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$clock_x + $pitch}] $north_y] -pin_size {0.2 1.0}
set stream {m_axis_tready m_axis_tvalid m_axis_tlast}
for {set bit 6} {$bit >= 0} {incr bit -1} {
  lappend stream "m_axis_tuser\[$bit\]"
}
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend stream "m_axis_tdata\[$bit\]"
}
place_pin_row $stream Metal2 [expr {$clock_x - 2 * $pitch}] $north_y -$pitch 0 {0.2 1.0}

# west: ring and scan in the mouth of the west channel, between the two macro rows
set mouth [expr {([$met(2) yMax] + [$met(0) yMin]) / 2.0 / $dbu}]
set west {ring_clk ring_rst_n ring_in ring_out ring_shift ring_capture ring_update scan_mode scan_en}
for {set chain 0} {$chain < 5} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_top [track [expr {$mouth + ([llength $west] - 1) / 2.0 * $pitch}] 0.42]
place_pin_row $west Metal3 [expr {$die_x + 0.5}] $west_top 0 -$pitch {1.0 0.2}

# notch east edge: the symbol input on its upper part, close to the inner corner
set sym {sym_valid sym_ready sym_first}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend sym "sym_data\[$bit\]"
}
set notch_x [expr {[$notch xMax] / $dbu}]
set sym_top [track [expr {[$notch yMax] / $dbu - 2 * $pitch}] 0.42]
place_pin_row $sym Metal3 [expr {$notch_x + 0.5}] $sym_top 0 -$pitch {1.0 0.2}
