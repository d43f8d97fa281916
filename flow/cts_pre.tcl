# The memories' clock pins leave the tree builder's sinks, which would balance them with the registers.
# cts_post.tcl hangs each memory on the tree ahead of its pin registers.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^[AB]_CLK$} $name] && [$iterm getNet] ne "NULL"} {
      lappend ::memory_clock_pins [list $inst $name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
