# Every register wired to a memory's signal pins is placed beside its pin, within 60 um of the memory's
# pin edge, and held there through global placement, so that read data is captured and write data
# launched next to the pins. global_place_post.tcl releases them for timing repair and detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {60 * $dbu}]
set halo [expr {5 * $dbu}]

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# registers behind a memory pin's net, through buffers and inverters
proc pin_registers {net input} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  if {$input} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $found
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend found {*}[pin_registers [$iterm getNet] 1]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend found {*}[pin_registers [$output getNet] 0]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set held 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }

  # each register with the centre of the first pin it serves
  set targets [dict create]
  set pins {}
  foreach iterm [$memory getITerms] {
    set sig [[$iterm getMTerm] getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend pins $centre
    foreach register [pin_registers [$iterm getNet] [$iterm isInputSignal]] {
      if {![dict exists $targets $register]} {
        dict set targets $register $centre
      }
    }
  }

  # the pin edge, and the direction away from it
  set box [$memory getBBox]
  set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  if {[lindex $ys end] - [$box yMin] < 2 * $dbu} {
    set side south
  } elseif {[$box yMax] - [lindex $ys 0] < 2 * $dbu} {
    set side north
  } elseif {[lindex $xs end] - [$box xMin] < 2 * $dbu} {
    set side west
  } else {
    set side east
  }

  # rows of the band; on a landscape memory's edge a row fills along the edge, beside an upright one
  # it fills outwards from the edge
  set lanes {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    switch $side {
      south {
        set inside [expr {[$rbox yMax] <= [$box yMin] - $halo && [$rbox yMin] >= [$box yMin] - $halo - $depth}]
        set start [$rbox xMin]
      }
      north {
        set inside [expr {[$rbox yMin] >= [$box yMax] + $halo && [$rbox yMax] <= [$box yMax] + $halo + $depth}]
        set start [$rbox xMin]
      }
      east {
        set inside [expr {[$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax] && [$rbox xMin] <= [$box xMax] + 2 * $halo && [$rbox xMax] > [$box xMax]}]
        set start [expr {max([$rbox xMin], [$box xMax] + $halo)}]
      }
      west {
        set inside [expr {[$rbox yMin] >= [$box yMin] && [$rbox yMax] <= [$box yMax] && [$rbox xMax] >= [$box xMin] - 2 * $halo && [$rbox xMin] < [$box xMin]}]
        set start [expr {min([$rbox xMax], [$box xMin] - $halo)}]
      }
    }
    if {$inside} {
      lappend lanes [list $row $start]
    }
  }

  # registers in the order of their pins along the edge, each where it moves least
  set order {}
  dict for {register centre} $targets {
    lappend order [list $register {*}$centre]
  }
  set along [expr {$side in {south north} ? 1 : 2}]
  set order [lsort -integer -index $along $order]
  foreach entry $order {
    lassign $entry register target_x target_y
    set width [[$register getMaster] getWidth]
    set best {}
    for {set lane 0} {$lane < [llength $lanes]} {incr lane} {
      lassign [lindex $lanes $lane] row free
      set rbox [$row getBBox]
      set origin [$rbox xMin]
      switch $side {
        south - north {
          set x [expr {max($free, $target_x - $width / 2)}]
          set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
          if {$x + $width > [$rbox xMax]} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $target_x) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - $target_y)}]
          set next [expr {$x + $width}]
        }
        east {
          set x [expr {$origin + (($free - $origin + $site_width - 1) / $site_width) * $site_width}]
          if {$x + $width > [$box xMax] + $halo + $depth || $x + $width > [$rbox xMax]} {
            continue
          }
          set cost [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $target_y) + ($x - [$box xMax])}]
          set next [expr {$x + $width}]
        }
        west {
          set x [expr {$origin + (($free - $width - $origin) / $site_width) * $site_width}]
          if {$x < [$box xMin] - $halo - $depth || $x < [$rbox xMin]} {
            continue
          }
          set cost [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $target_y) + ([$box xMin] - $x - $width)}]
          set next $x
        }
      }
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $lane $x $next]
      }
    }
    if {![llength $best]} {
      utl::error FLW 910 "no room beside [$memory getName] for [$register getName]"
    }
    lassign $best cost lane x next
    set row [lindex $lanes $lane 0]
    lset lanes $lane 1 $next
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    incr held
  }
  puts "[$memory getName]: [dict size $targets] registers placed along its $side edge"
}
puts "pin registers: $held held beside their memories"
