source $env(BLOCK_DIR)/abstract/rx_port_slow.arrival.tcl

# PARTITION CLOCK PINS, RETRY GATES AND INTAKE BUFFERS
# The tree builder may have moved a tap's loads to a new net, so each pin
# goes back onto whatever net its tap buffer drives now.
foreach item [concat $partition_pins $tap_gates $intake_buffers] {
  lassign $item iterm tap
  $iterm connect [output_net $tap]
}
estimate_parasitics -placement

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

# BALANCE TO THE PARTITIONS
# A chain of buffers between each tap and the root of its tree delays the
# top's registers on that tap until their mean arrival matches the
# partition's: the partition pin's arrival plus the partition's own mean
# from its views. Stages are added while the registers are early by more
# than half the largest step seen so far.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
set balance_cells {}
foreach item $partition_pins {
  lassign $item iterm tap
  set net [output_net $tap]
  set iterms {}
  foreach register [tree_registers $net] {
    if {![matches_any [[$register getInst] getName] $intake_registers]} {
      lappend iterms $register
    }
  }
  if {![llength $iterms]} continue
  set registers [lmap register $iterms { dict get $register_pins $register }]
  set pin_name [[$iterm getMTerm] getName]
  set clock [dict get {core_clk CORE_CLK cfg_clk CFG_CLK} $pin_name]
  regexp {([0-9]+)$} [[$iterm getInst] getName] -> port
  set partition_pin [get_pins [[$iterm getInst] getName]/$pin_name]
  set target [expr {[middle_arrival $partition_pin $clock] + $partition_arrival($clock)}]
  set before [mean_arrival $registers $clock]

  set roots {}
  set root_names {}
  set intake_inputs [lmap item $intake_buffers { lindex $item 0 }]
  foreach load [net_loads $net] {
    if {$load ne $iterm && $load ni $intake_inputs} {
      lappend roots $load
      lappend root_names "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  lassign [inst_center $tap] x y
  set chain_net $net
  set stages 0
  set now $before
  set stage_delay 0.0
  while {$target - $now > $stage_delay / 2} {
    if {$stages == $balance_stage_limit} {
      error "the registers on $clock tap $port are still [format %.1f [expr {$target - $now}]] ps early after $stages stages"
    }
    set name clock_balance_${pin_name}_${port}_$stages
    insert_buffer -net [$chain_net getName] -load_pins [get_pins $root_names] -buffer_cell $balance_buffer \
      -location [list $x $y] -buffer_name $name -net_name ${name}_out
    set buffer [[driver_of [[lindex $roots 0] getNet]] getInst]
    place_in_row $buffer $x $y
    lappend balance_cells $buffer
    set chain_net [output_net $buffer]
    incr stages
    estimate_parasitics -placement
    set last $now
    set now [mean_arrival $registers $clock]
    set stage_delay [expr {max($stage_delay, $now - $last)}]
  }
  puts [format "Clock: %s tap %d, partition pin %.1f ps, partition mean %.1f ps, top registers %.1f ps before and %.1f ps after %d stages (%d registers, slow)" \
    $clock $port [middle_arrival $partition_pin $clock] $partition_arrival($clock) $before $now $stages [llength $registers]]
}
set_dont_touch $balance_cells
