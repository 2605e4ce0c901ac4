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

# BALANCE IN SHIFT
# In shift a partition's registers are clocked from its scan_clk pin through
# the partition's own test muxes, and the top's registers through the top's
# test muxes on the CORE_CLK and CFG_CLK trunks. The partitions' registers
# then sat about 80 ps after the top's at FF: the scan trunk reached the
# scan_clk pins 36 ps after the CORE_CLK trunk reached the core_clk pins,
# and behind scan_clk the partition's registers arrive 43 ps later than
# behind core_clk (the fast view's latency table). Shift hold from the top's
# registers and the crossbar credit inputs into the partitions missed by
# 22.4 ps at FF (run record ananke_pcs whole sign-off 3). A chain of buffers
# on the scan leg of both test muxes delays every top register alike in
# shift, until their mean SCAN_CLK arrival matches the partitions' mean: the
# scan_clk pin's arrival plus the partition's own mean from its views, and
# shift_hold_lead on top. The functional clocks do not pass the chain.
set scan_port_buffer [[lindex [net_loads [[[block] findBTerm $scan_clock_port] getNet]] 0] getInst]
set scan_leg [output_net $scan_port_buffer]
set mux_pins {}
set mux_pin_names {}
foreach load [net_loads $scan_leg] {
  if {![is_buffer [$load getInst]]} {
    lappend mux_pins $load
    lappend mux_pin_names "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
}
if {[llength $mux_pins] != 4} {
  error "the scan leg of the test muxes has [llength $mux_pins] pins, not 4: $mux_pin_names"
}
# Every 16th of the top's registers, in the order of the database
set scan_registers {}
set count 0
foreach inst [[block] getInsts] {
  if {![is_register $inst]} continue
  if {[incr count] % 16} continue
  set clock_pin [$inst findITerm CLK]
  if {[dict exists $register_pins $clock_pin]} {
    lappend scan_registers [dict get $register_pins $clock_pin]
  }
}
set partition_scan_pins [lmap inst [instances_of $partition_master] { get_pins [$inst getName]/$scan_clock_port }]
set target [expr {[mean_arrival $partition_scan_pins SCAN_CLK] + $partition_arrival(SCAN_CLK) + $shift_hold_lead}]
set before [mean_arrival $scan_registers SCAN_CLK]
lassign [inst_center [[lindex $mux_pins 0] getInst]] x y
# The trunk script keeps the muxes; they are freed while the chain goes in.
set scan_muxes [lsort -unique [lmap pin $mux_pins { $pin getInst }]]
foreach mux $scan_muxes {
  $mux setDoNotTouch 0
}
set chain_net $scan_leg
set stages 0
set now $before
set stage_delay 0.0
while {$target - $now > $stage_delay / 2} {
  if {$stages == $balance_stage_limit} {
    error "the top's registers are still [format %.1f [expr {$target - $now}]] ps early in shift after $stages stages"
  }
  set name clock_balance_${scan_clock_port}_$stages
  insert_buffer -net [$chain_net getName] -load_pins [get_pins $mux_pin_names] -buffer_cell $balance_buffer \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  set buffer [[driver_of [[lindex $mux_pins 0] getNet]] getInst]
  place_in_row $buffer $x $y
  lappend balance_cells $buffer
  set chain_net [output_net $buffer]
  incr stages
  estimate_parasitics -placement
  set last $now
  set now [mean_arrival $scan_registers SCAN_CLK]
  set stage_delay [expr {max($stage_delay, $now - $last)}]
}
foreach mux $scan_muxes {
  $mux setDoNotTouch 1
}
puts [format "Clock: SCAN_CLK partitions %.1f ps, top registers %.1f ps before and %.1f ps after %d stages (%d registers, slow)" \
  $target $before $now $stages [llength $scan_registers]]
set_dont_touch $balance_cells
