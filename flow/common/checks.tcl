proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# MACROS
# Fixed, inside the core, on the manufacturing grid, in an allowed
# orientation, and none inside another's halo.
proc check_macros {orients} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      puts "Error: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name leaves the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "Error: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni $orients} {
      puts "Error: macro $name has orientation [$inst getOrient]"
      incr faults
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      puts "Error: macro $name has no halo"
      incr faults
      set halo_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      set halo_box [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set body [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $boxes {
      lassign $other other_name other_body other_halo
      if {[boxes_overlap $body $other_halo] || [boxes_overlap $other_body $halo_box]} {
        puts "Error: macro $name and $other_name reach into each other's halo"
        incr faults
      }
    }
    lappend boxes [list $name $body $halo_box]
  }
  if {$faults} {
    error "$faults illegal macro placements"
  }
  puts "Check: [llength $boxes] macros fixed, inside the core, on grid and apart"
}

# SUPPLIES
# Every supply pin on its net, and each net one connected grid.
proc check_supplies {nets} {
  set faults 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
  puts "Check: every supply pin connected, grids of $nets whole"
}

# CONSTRAINTS
# Every endpoint timed in the flow's mode.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [string trim [read $file]]
  close $file

  # A forwarded clock's own output port is where that clock starts, not a
  # data endpoint.
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]] && [get_property $source direction] eq "output"} {
        lappend forwarded $name
      }
    }
  }
  set ends {}
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name ne "" && $name ni $forwarded} {
      lappend ends $name
    }
  }
  if {[llength $ends]} {
    puts $text
    error "unconstrained endpoints, see $report"
  }
  if {[llength $forwarded]} {
    puts "Check: forwarded clock ports $forwarded are no data endpoints"
  }
  puts "Check: no unconstrained endpoint"
}

# THRESHOLD FLAVOURS
proc flavour_count {flavour} {
  set total 0
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr total
    if {[string match *_ASAP7_75t_$flavour [$master getName]]} {
      incr count
    }
  }
  return [list $count $total]
}

proc flavour_share {flavour} {
  lassign [flavour_count $flavour] count total
  return [expr {double($count) / $total}]
}

proc check_flavour_share {flavour limit} {
  lassign [flavour_count $flavour] count total
  set share [expr {double($count) / $total}]
  puts [format "Check: %d of %d cells are %sVT (%.1f%%, at most %.1f%%)" $count $total $flavour [expr {100 * $share}] [expr {100 * $limit}]]
  if {$share > $limit} {
    error "too many ${flavour}VT cells"
  }
}

# FILL AND ROUTER MARKERS
# The routed stages end alike: fill, supplies joined and checked, and the
# markers that the router left counted from its report.
proc finish_routing {drc_report} {
  filler_placement $::fill_cells
  global_connect
  check_placement
  check_supplies {VDD VSS}
  set markers 0
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  return $markers
}
