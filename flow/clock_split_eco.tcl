# Clock ECO on a routed database (eco_start.odb): the buffers that flow/eco.tcl adds for a tree net's
# far loads (clock_eco_buffer_*) take the master of the tree buffer that they split, sg13g2_buf_8 in
# a tree of sg13g2_buf_4 and sg13g2_buf_8. Their loads lie far from that buffer and can lie far apart:
# in run 23 clock_eco_buffer_1 drove two registers and three leaf buffers spread over 1,770 um, and a
# register's clock pin saw 151 ps at the typical corner, against 150 ps. Each such buffer becomes
# sg13g2_buf_16, the split's master in a tree of sg13g2_buf_16 (release 1.0), and only its nets are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
file mkdir $::env(REPORTS_DIR)
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]

# cells and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

set strong [[ord::get_db] findMaster sg13g2_buf_16]
if {$strong eq "NULL"} {
  error "clock_split_eco: no master sg13g2_buf_16"
}
set resized 0
foreach inst [$block getInsts] {
  if {[string match clock_eco_buffer_* [$inst getName]] && [$inst getMaster] ne $strong} {
    puts "clock_split_eco: [$inst getName] [[$inst getMaster] getName] to sg13g2_buf_16"
    $inst swapMaster $strong
    incr resized
  }
}
# a database without such buffers passes through, with nothing to route again
puts "clock_split_eco: $resized buffers resized"

source [file join [file dirname [info script]] eco_finish.tcl]
