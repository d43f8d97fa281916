# The placer leaves the tie cells of the upright memories' unused pins (BIST, bit mask) up to 300 um
# away, most of them beyond the memory, so that their nets cross it where only Metal5 is free and
# the supply vias wall it off. Each such tie cell goes back beside its pin, outside the pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {6 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set memory [[[lindex $loads 0] getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # the nearest edge of the memory is its pin edge
  set edges [list \
    [list [expr {$x - [$memory xMin]}] [expr {[$memory xMin] - $gap - [[$inst getMaster] getWidth]}] $y] \
    [list [expr {[$memory xMax] - $x}] [expr {[$memory xMax] + $gap}] $y] \
    [list [expr {$y - [$memory yMin]}] $x [expr {[$memory yMin] - $gap - [[$inst getMaster] getHeight]}]] \
    [list [expr {[$memory yMax] - $y}] $x [expr {[$memory yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance target_x target_y
  set box [$inst getBBox]
  if {abs([$box xMin] - $target_x) + abs([$box yMin] - $target_y) > 20 * $dbu} {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "tie cells moved beside their memory pins: $moved"
detailed_placement
check_placement -verbose
