# scan chains, stitched by location once the cells are placed: four in clk, one in ring_clk.
# A flop whose output drives only the data input of another flop of its clock is followed by that flop,
# so a synchronizer's first stage never ends a chain and gains no load.
set block [ord::get_db_block]
set chain_ports {clk {0 1 2 3} ring_clk {4}}
set band [expr {100 * [$block getDbUnitsPerMicron]}]

# clock port of a clock pin, through clock gates, buffers and inverters; an odd number of inverters marks it
proc clock_port {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]~" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    if {[string match sg13g2_inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [lindex $inputs 0]
  }
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_ports $port]} {
    utl::error FLW 901 "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops $port $inst
}

# shift pairs: a flop whose Q has a single load, the D pin of another flop of the same clock
foreach port [dict keys $flops] {
  foreach inst [dict get $flops $port] {
    set domain($inst) $port
  }
}
foreach inst [array names domain] {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  foreach load [$net getITerms] {
    set next [$load getInst]
    if {$next eq $inst || [[$load getMTerm] getName] ne "D" || ![info exists domain($next)]} {
      continue
    }
    if {$domain($next) ne $domain($inst) || [info exists previous($next)]} {
      continue
    }
    # refuse a link that would close a ring of flops
    set head $inst
    while {[info exists previous($head)]} {
      set head $previous($head)
    }
    if {$head eq $next} {
      continue
    }
    set following($inst) $next
    set previous($next) $inst
  }
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# segments in a serpentine over 100 um bands, cut into chains of about equal length
set connected 0
foreach port [dict keys $flops] {
  set segments {}
  foreach inst [dict get $flops $port] {
    if {[info exists previous($inst)]} {
      continue
    }
    set members [list $inst]
    while {[info exists following([lindex $members end])]} {
      lappend members $following([lindex $members end])
    }
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend segments [list $row $key $members]
  }
  # lsort is stable, so rows keep their serpentine order
  set segments [lsort -integer -index 1 $segments]
  set segments [lsort -integer -index 0 $segments]

  set chains [dict get $chain_ports $port]
  set total [llength [dict get $flops $port]]
  set share [expr {double($total) / [llength $chains]}]
  set order {}
  foreach segment $segments {
    lappend order {*}[lindex $segment 2]
  }

  set start 0
  foreach chain $chains {
    set end [expr {round($share * ([lsearch $chains $chain] + 1))}]
    # never cut inside a segment
    while {$end < $total && [info exists previous([lindex $order $end])]} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    if {![llength $members]} {
      utl::error FLW 902 "scan chain $chain in $port is empty"
    }

    # scan_in through an input buffer into the first flop
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    lassign [centre [lindex $members 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_in
    set feed [odb::dbNet_create $block "scan_in_$chain"]
    [$buffer findITerm X] connect $feed
    foreach inst $members {
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $feed
      set feed [[$inst findITerm Q] getNet]
      incr connected
    }

    # the last flop drives scan_out through a buffer; the tie cell that held the port low goes
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set source [$scan_out getFirstOutput]
    set driver [$source getInst]
    if {[is_buffer $driver]} {
      set input [$driver findITerm A]
      set tie [[[$input getNet] getFirstOutput] getInst]
      $input disconnect
    } else {
      set tie $driver
      $source disconnect
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
      lassign [centre [lindex $members end]] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      [$driver findITerm X] connect $scan_out
      set input [$driver findITerm A]
    }
    $input connect $feed

    # drop the tie cell once nothing else uses it
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      set used 0
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          $iterm disconnect
          odb::dbNet_destroy $net
        } else {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    puts "scan chain $chain ($port): [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
puts "scan chains: $connected flops stitched"
