# asynchronous resets and their clocks
set resets {rst_n clk ring_rst_n ring_clk}

# check of the two written views on a one-instance wrapper: every output has a clock-to-output arc,
# faster at the fast corner than at the slow one, which a view written with several corners loaded
# misses, every symbol input has a setup and a hold arc against clk, and the resets have no arc
if {[info exists ::env(LVD_VIEW_CHECK)]} {
  lassign $::env(LVD_VIEW_CHECK) slow fast wrapper
  define_corners slow fast
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
  set file [open $wrapper w]
  puts $file "module lvd_wrapper;\n  lvd u_lvd ();\nendmodule"
  close $file
  read_verilog $wrapper
  link_design lvd_wrapper

  # arcs of each file, pin by pin
  set failures {}
  foreach lib [list $slow $fast] {
    set file [open $lib]
    set text [read $file]
    close $file
    set pins {}
    foreach group [lrange [split [string map [list "\n    pin(" \x01] $text] \x01] 1 end] {
      set group [string range $group 0 [string first "\n    \}" $group]]
      regexp {^"([^"]+)"} $group -> name
      set needed {}
      if {[regexp {direction : output;} $group]} {
        set needed rising_edge
      } elseif {[string match sym_* $name]} {
        set needed {setup_rising hold_rising}
      }
      foreach type $needed {
        if {![regexp "timing_type : $type;" $group]} {
          lappend failures "$name has no $type arc in $lib"
        }
      }
      if {[dict exists $resets $name]} {
        foreach {line type} [regexp -all -inline {timing_type : (\w+);} $group] {
          lappend failures "$name has a $type arc in $lib"
        }
      }
      lappend pins $name
    }
    if {$pins eq ""} {
      lappend failures "no pin in $lib"
    }
    foreach reset [dict keys $resets] {
      if {$reset ni $pins} {
        lappend failures "no pin $reset in $lib"
      }
    }
  }

  # clock to output of both corners on the instance
  foreach pin [get_pins u_lvd/*] {
    if {[sta::pin_direction $pin] ne "output"} {
      continue
    }
    sta::redirect_string_begin
    report_edges -to $pin
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set name [get_name $pin]
    set delays [regexp -all -inline -line {^\s+\S -> \S ([-\d.]+):([-\d.]+):([-\d.]+):([-\d.]+)$} $text]
    if {$delays eq ""} {
      lappend failures "$name has no clock-to-output arc on the instance"
    }
    foreach {line slow_min slow_max fast_min fast_max} $delays {
      if {$fast_max >= $slow_max} {
        lappend failures "$name clock to output $fast_max ns at the fast corner, $slow_max ns at the slow one"
      }
    }
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "timing_view: [llength $failures] failures in $slow and $fast"
  exit [expr {[llength $failures] > 0}]
}

foreach lib $::env(LVD_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LVD_VIEW_ODB)

# the extraction names nets with its own divider
proc read_parasitics {spef} {
  set header [open $spef]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $header
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(LVD_VIEW_SPEF)

# mode constraints as sign-off reads them
# write_timing_model counts a clock port's driving cell into every arc, and a data port's into its
# setup and hold, while the top level times its own drivers, so a Liberty view is written without them
source [file join [file dirname [info script]] integration_sdc.tcl]
set liberty [expr {[info exists ::env(LVD_VIEW_LIB)] ? $::env(LVD_VIEW_LIB) : ""}]
set ::plain::drop_drivers [expr {$liberty ne ""}]
set ::clock_tree_built 1
::plain::constrain $::env(LVD_VIEW_SDC)
if {$::plain::drop_drivers && $::plain::dropped == 0} {
  error "timing_view: no set_driving_cell in $::env(LVD_VIEW_SDC) to leave out"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# the constraints asked for arrivals, after which the timer keeps each net's reduced model, so the
# parasitics are read again before the model's loads are applied
read_parasitics $::env(LVD_VIEW_SPEF)

set corner $::env(LVD_VIEW_CORNER)
set mode $::env(LVD_VIEW_MODE)
set sources [lmap file $::env(LVD_VIEW_SDC) { file join [file tail [file dirname $file]] [file tail $file] }]

# Liberty model of this corner alone
# write_timing_model leaves out the derates and the clock uncertainty: the arcs are those of the
# nominal corner, and the top level applies its own on-chip variation and uncertainty to them
if {$liberty ne ""} {
  write_timing_model -library_name lvd_$corner -cell_name lvd $liberty.raw
  set raw [open $liberty.raw]
  set text [read $raw]
  close $raw

  # resets without arcs
  # write_timing_model has no recovery or removal role and writes the recovery check of each reset
  # synchronizer as a setup arc, which the top level would time as one. The arc is taken out, since
  # the release is synchronized in the block and needs no relation to the clock at the pin.
  foreach {reset clock} $resets {
    set start [string first "\n    pin(\"$reset\") \{\n" $text]
    set end [string first "\n    \}\n" $text $start]
    set group [string range $text $start $end+5]
    set pattern [string map [list @reset $reset @clock $clock] {^\n    pin\("@reset"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n(      timing\(\) \{\n        related_pin : "@clock";\n        timing_type : setup_rising;\n        rise_constraint\(scalar\) \{\n          values\("(-?[0-9.]+)"\);\n        \}\n      \}\n)    \}$}]
    if {$start < 0 || ![regexp -indices $pattern $group -> arc value]} {
      error "timing_view: $reset in $liberty.raw is not an input pin with one setup arc against $clock"
    }
    puts "timing_view: setup arc of $reset against $clock ([string range $group {*}$value] ns) left out"
    set group [string replace $group {*}$arc ""]
    set text [string replace $text $start $end+5 $group]
  }

  set file [open $liberty w]
  puts $file "/* lvd at $corner, mode $mode, generated by flow/timing_view.tcl (make handoff) from [join $sources { and }] without driving cells and without arcs on the resets */"
  puts -nonewline $file $text
  close $file
  file delete $liberty.raw
  puts "timing_view: $liberty, $::plain::dropped set_driving_cell commands left out"
}

# stand-alone constraints of this mode and corner
if {[info exists ::env(LVD_VIEW_PLAIN_SDC)]} {
  if {$::plain::drop_drivers} {
    error "timing_view: the stand-alone SDC keeps the driving cells, so it is written in a session of its own"
  }
  ::plain::write $::env(LVD_VIEW_PLAIN_SDC) [list \
    "# lvd, mode $mode, corner $corner, generated by flow/timing_view.tcl and flow/integration_sdc.tcl (make handoff) from [join $sources { and }]" \
    "# times in ns and loads in pF; each port delay counts from the clock's edge at the block's pin and holds" \
    "# this corner's arrival at the port registers of the budget's reference, late for -max and early for -min"]
  puts "timing_view: $::env(LVD_VIEW_PLAIN_SDC)"
}

# netlist without the physical-only cells, as the flow writes it
if {[info exists ::env(LVD_VIEW_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
      if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
          || ([get_lib_cells -quiet */[$master getName]] eq "" && $signals eq "")} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(LVD_VIEW_NETLIST)
  puts "timing_view: $::env(LVD_VIEW_NETLIST) without [llength $physical] physical-only masters"
}
