# Abstract of the routed block: the flow's abstract, whose obstructions are the die's rectangle on
# every layer used, and the notch's corner, which scripts/abstract_lef.py cuts out of it.
# LVD_ABSTRACT_IN names the database, LVD_ABSTRACT_OUT the abstract before the cut.
read_db $::env(LVD_ABSTRACT_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the notch is the hard placement blockage at the die's southwest corner
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
    set notch [list [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
if {$notch eq ""} {
  error "abstract: no notch blockage at the die's southwest corner"
}
write_abstract_lef -bloat_occupied_layers $::env(LVD_ABSTRACT_OUT)
set out [open $::env(LVD_ABSTRACT_OUT).notch w]
puts $out $notch
close $out
puts "abstract: notch x < [lindex $notch 0] um, y < [lindex $notch 1] um"
