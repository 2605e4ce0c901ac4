proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match *INV* $master]}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_center [$iterm getInst]]
  }
  return [list [microns $x] [microns $y]]
}

proc swap_master {inst master} {
  set target [[ord::get_db] findMaster $master]
  if {$target eq "NULL"} {
    error "no cell $master"
  }
  $inst swapMaster $target
}

# GATES AND ENABLES
# A regional gate stands at the centre of the registers that it clocks.
proc move_gate_to_sinks {gate row_height} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    lassign [inst_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$row_height * floor($sum_y / $count / $row_height)}]
  place_in_row $gate $x $y
  puts [format "Clock: gate %s moved to the centre of its %d registers, %.2f %.2f" [$gate getName] $count $x $y]
}

# The register that drives a gate's enable, and any inverter or buffer
# between them, go into the rows right below the gate.
proc place_enable_beside {gate row_height} {
  lassign [inst_center $gate] x y
  set net [[$gate findITerm ENA] getNet]
  set row 1
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "the enable of [$gate getName] has no driver"
    }
    set inst [$driver getInst]
    place_in_row $inst $x [expr {$y - $row * $row_height}]
    puts "Clock: enable cell [$inst getName] beside [$gate getName]"
    if {[is_register $inst]} {
      return
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      error "the enable of [$gate getName] comes from logic ([$inst getName]), not from a register"
    }
    set net [[lindex $inputs 0] getNet]
    incr row
  }
  error "no register found behind the enable of [$gate getName]"
}

# PORT BUFFERS
# The tree builder takes each of a clock mux's two pins on the functional
# clock as a sink and builds a small tree to them from the port's own
# buffer, which adds a second buffer delay before every register. The mux
# stands at the pin, so the port's buffer drives both of its pins directly;
# sign-off wants that one buffer between a port and logic.
proc collapse_port_buffers {port} {
  set buffers {}
  set nets {}
  foreach iterm [net_loads [[[block] findBTerm $port] getNet]] {
    if {[is_buffer [$iterm getInst]]} {
      lappend nets [output_net [$iterm getInst]]
    }
  }
  if {![llength $nets]} {
    error "$port reaches its mux through no buffer"
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers [$inst getName]
        lappend nets [output_net $inst]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
    puts "Clock: [llength $buffers] buffers removed between the buffer of $port and its mux"
  }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own. Their clock
# pins come off before it and hang on the register tree afterwards.
proc detach_macro_clocks {pins} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $pins || [$iterm getNet] eq "NULL"} continue
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets of the tree below a net, each with its height: the most buffers
# between it and the registers that it reaches.
proc tree_heights {net} {
  set height 0
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set below [tree_heights [output_net $inst]]
    set found [dict merge $found $below]
    set height [expr {max($height, [dict get $below [output_net $inst]] + 1)}]
  }
  dict set found $net $height
  return $found
}

proc net_distance {net x y} {
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] cell_x cell_y
    set best [expr {min($best, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
  return $best
}

# An SRAM's clock pins get a buffer of their own beside them, fed from the
# nearest net of the register tree that lies `levels` buffers above the
# registers. With two levels the SRAM is clocked about one buffer delay
# before the registers that drive it, which covers most of its input hold.
# The wire to the buffer adds a few ps to that branch of the tree; a buffer
# at the tree's end of the wire instead drives the wire and the SRAM's
# 25 fF pins, and then lands the SRAM after the registers.
proc hang_macro_clock {iterms root levels buffer} {
  lassign [iterm_center [lindex $iterms 0]] pin_x pin_y
  set best ""
  set best_distance 1e9
  dict for {net height} [tree_heights $root] {
    if {$height != $levels} continue
    set distance [net_distance $net $pin_x $pin_y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net $levels buffers above the registers below [$root getName]"
  }
  set inst [[[lindex $iterms 0] getInst] getName]
  set names {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend names $inst/[[$iterm getMTerm] getName]
  }
  set new [insert_buffer -buffer_cell $buffer -load_pins [get_pins $names] -location [list $pin_x $pin_y] \
    -buffer_name ${inst}_clock -net_name ${inst}_clock]
  puts [format "Clock: %s on a buffer from %s, %.1f um from the SRAM" [join $names { }] [$best getName] $best_distance]
  return $new
}

# ARRIVALS
# The clock's rising edge at a pin, midway between early and late, as the
# port budgets take it.
proc middle_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> found early late] && $found eq $clock} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "no arrival of $clock at [get_full_name $pin]"
}

proc mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [middle_arrival $pin $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers below a net, through buffers and clock gates
proc tree_registers {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[tree_registers [output_net $inst]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found {*}[tree_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[is_register $inst]} {
      lappend found $iterm
    }
  }
  return $found
}
