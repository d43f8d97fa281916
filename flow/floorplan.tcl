# scan flops replace plain ones here, because scan_replace fails on IHP once the power grid exists
scan_replace

set block [ord::get_db_block]

# every scan flop's enable comes from the scan_en pin; the chains are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $enable connect $scan_enable
  }
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# notch, rounded out to whole sites and rows
lassign $::env(LVD_NOTCH) notch_width notch_height
set notch_x [expr {[$core xMin] + int(ceil($notch_width * $dbu / double($site_width))) * $site_width}]
set notch_y [expr {[$core yMin] + int(ceil($notch_height * $dbu / double($row_height))) * $row_height}]
puts "notch: x < [expr {$notch_x / double($dbu)}] um, y < [expr {$notch_y / double($dbu)}] um"

# rows start at the notch's east edge below its top, and in the row just above it, whose rail
# would lie on the notch's edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $notch_y} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {([$box xMax] - $notch_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $notch_x [$box yMin] $orient HORIZONTAL $sites $site_width
}

# no cells and no wires in the notch, up to TopMetal1; TopMetal2 stays free for the chip
odb::dbBlockage_create $block [$die xMin] [$die yMin] $notch_x $notch_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$die xMin] [$die yMin] $notch_x $notch_y
}
