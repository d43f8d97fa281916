# Abstract of the routed block and the notch's corner, from which scripts/abstract_lef.py makes the
# L. LVD_ABSTRACT_IN names the database, LVD_ABSTRACT_OUT the flow's abstract.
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

# the bloated obstructions span the block's shapes, not the die, and stop at the core's east edge,
# so scripts/abstract_lef.py replaces them by the L
write_abstract_lef -bloat_occupied_layers $::env(LVD_ABSTRACT_OUT)
set out [open $::env(LVD_ABSTRACT_OUT).notch w]
puts $out $notch
close $out
puts "abstract: notch x < [lindex $notch 0] um, y < [lindex $notch 1] um"
