proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc input_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# CLOCK SOURCES
# Top-level input ports that reach a net through the clock path: buffers,
# inverters, muxes, and only the CLK pin of clock gates and registers.
proc clock_ports {net} {
  global clock_port_memo
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists clock_port_memo($key)]} {
    return $clock_port_memo($key)
  }
  set clock_port_memo($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock [$inst findITerm CLK]
    set inputs [expr {$clock ne "NULL" ? [list $clock] : [input_iterms $inst]}]
    foreach input $inputs {
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set clock_port_memo($key) [lsort -unique $ports]
  return $clock_port_memo($key)
}

# The functional clock port of a register or macro clock pin, with the test
# clock and the mux select left out.
proc functional_clock {iterm} {
  set ports {}
  foreach port [clock_ports [$iterm getNet]] {
    if {$port ni $::test_clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] != 1} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has functional clocks {$ports}"
  }
  return [lindex $ports 0]
}

proc port_index {name} {
  if {![regexp {\[([0-9]+)\]$} $name -> index]} {
    error "$name has no index"
  }
  return $index
}

# Puts a cell on the free site nearest to x in the row at y, and locks it.
proc place_in_row {inst x y} {
  set want_x [dbu $x]
  set want_y [dbu $y]
  set width [[$inst getMaster] getWidth]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$want_y < [$box yMin] || $want_y >= [$box yMax] || $want_x < [$box xMin] || $want_x >= [$box xMax]} continue
    set taken {}
    foreach other [[block] getInsts] {
      if {![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        lappend taken [list [$other_box xMin] [$other_box xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + $site * round(double($want_x - [$box xMin]) / $site)}]
    for {set step 0} {$step < 1000} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus LOCKED
          return
        }
      }
    }
  }
  error "no free site for [$inst getName] near $x $y"
}

# The clock gates that a net reaches first, through muxes and buffers.
proc first_clock_gates {net {depth 6}} {
  set gates {}
  if {$net eq "NULL" || $depth == 0} {
    return $gates
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {![is_register $inst] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend gates {*}[first_clock_gates [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $gates]
}

# A port's first register in the row nearest its pin, out of any region
proc place_at_pin {inst port} {
  set bterm [[block] findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  set nearest {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$box yMin]]
    }
  }
  place_in_row $inst [microns $x] [microns [lindex $nearest 1]]
}

# REGIONS
proc region_group_at {x y} {
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# The legaliser keeps a cell out of an inclusive region unless the cell is
# in the region's group, so the buffers that repair puts beside a
# transmitter's cells would land at the region's edge, away from their
# nets. Each new cell that stands in a region joins its group before
# legalisation.
proc join_regions {} {
  if {![llength [[block] getRegions]]} {
    return
  }
  set joined 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set group [region_group_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "Regions: $joined cells joined the group of the region they stand in"
}
