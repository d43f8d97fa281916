namespace eval ::plain {
  variable paragraphs {}
  variable emitted {}
  variable arrivals
  variable drop_drivers 0
  variable dropped 0
}

# each constraint command runs as written and leaves its plain form, with names for the objects
# and numbers for the helpers' words, behind in ::plain::emitted
proc ::plain::record {command real args} {
  variable emitted
  variable dropped
  if {$command eq "set_driving_cell" && $::plain::drop_drivers} {
    incr dropped
    return
  }
  uplevel 1 [list $real {*}$args]
  set words $args
  if {$command in {set_input_delay set_output_delay}} {
    set words [port_delay $command $words]
  }
  lappend emitted [join [concat $command [lmap word $words { text $word }]]]
}

proc ::plain::text {word} {
  set getters {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
  if {[llength $word] && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0]]} {
    set groups {}
    foreach object $word {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] || ![dict exists $getters $type]} {
        error "integration_sdc: no getter for $object"
      }
      dict lappend groups [dict get $getters $type] [sta::get_full_name $object]
    }
    set parts [lmap {getter names} $groups { string cat "\[$getter " [list [lsort -dictionary $names]] "\]" }]
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
  }
  if {[string is double -strict $word]} {
    return [format %.6g $word]
  }
  return [list $word]
}

# a port delay against a register's clock pin becomes one against the clock's edge at the block's
# pin: the pin's rising arrival at this corner is added to an input delay and taken from an output
# delay, late for -max and early for -min, as the timer applies it
proc ::plain::port_delay {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return $words
  }
  set pin [lindex $words $at+1]
  set words [lreplace $words $at $at+1]
  set clock [lindex $words [lsearch -exact $words -clock]+1]
  set sides [lmap side {max min} { if {"-$side" ni $words} continue; set side }]
  if {[llength $sides] != 1} {
    error "integration_sdc: $command with -reference_pin needs one of -max or -min: $words"
  }
  set position [lsearch -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
  set delay [lindex $words $position]
  set arrival [arrival $pin $clock [lindex $sides 0]]
  set plain [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
  return [lreplace $words $position $position [format %.4f $plain]]
}

proc ::plain::arrival {pin clock side} {
  variable arrivals
  set key [list [sta::get_full_name $pin] $clock $side]
  if {![info exists arrivals($key)]} {
    set found {}
    dict for {tag time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if {[lindex $tag 0] eq $clock && [lindex $tag 2] eq "rise"} {
        lappend found $time
      }
    }
    if {[llength $found] != 1} {
      error "integration_sdc: [llength $found] rising $side arrivals of $clock at [lindex $key 0], one expected"
    }
    set arrivals($key) [sta::time_sta_ui [lindex $found 0]]
  }
  return $arrivals($key)
}

# a mode's constraint files, command by command, each paragraph's comments kept with the plain
# commands it gives; a paragraph that gives none, such as the helpers' setup, is left out but for
# its first comment line, which heads the next paragraph
proc ::plain::constrain {files} {
  variable paragraphs
  variable emitted
  set commands {create_clock set_clock_uncertainty set_clock_latency set_timing_derate set_driving_cell set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_clock_groups set_case_analysis set_disable_timing}
  foreach command $commands {
    dict set origins $command [namespace origin ::$command]
    rename ::$command {}
    interp alias {} ::$command {} ::plain::record $command [dict get $origins $command]
  }
  set heading {}
  foreach path $files {
    set file [open $path]
    set text [read $file]
    close $file
    foreach paragraph [split [regsub -all {\n([ \t]*\n)+} [string trim $text] \x01] \x01] {
      set lines {}
      set given 0
      set pending ""
      foreach line [split $paragraph \n] {
        if {$pending eq "" && [string match #* [string trim $line]]} {
          lappend lines [string trim $line]
          continue
        }
        append pending $line \n
        if {![info complete $pending]} {
          continue
        }
        set emitted {}
        if {[catch { uplevel #0 $pending } message]} {
          error "integration_sdc: $path: $message\n  in: [string trim $pending]"
        }
        set pending ""
        lappend lines {*}$emitted
        incr given [llength $emitted]
      }
      if {$given} {
        lappend paragraphs [concat $heading $lines]
        set heading {}
      } elseif {[string match #* [lindex $lines 0]]} {
        set heading [lrange $lines 0 0]
      }
    }
  }
  foreach command $commands {
    interp alias {} ::$command {}
    namespace eval :: [list namespace import [dict get $origins $command]]
  }
}

proc ::plain::write {path header} {
  variable paragraphs
  set file [open $path w]
  puts $file [join $header \n]
  foreach paragraph $paragraphs {
    puts $file "\n[join $paragraph \n]"
  }
  puts $file "\n# clocks propagated through the block's tree, whose arrival the port delays above hold"
  puts $file "set_propagated_clock \[all_clocks\]"
  close $file
}
