source $env(BLOCK_DIR)/abstract/rx_port_slow.arrival.tcl

# PARTITION CLOCK PINS, RETRY GATES AND INTAKE BUFFERS
# The tree builder may have moved a tap's loads to a new net, so each pin
# goes back onto whatever net its tap buffer drives now.
foreach item [concat $partition_pins $tap_gates $intake_buffers] {
  lassign $item iterm tap
  $iterm connect [output_net $tap]
}

# TREE BUFFERS TO THEIR LOADS
# The tree builder put 371 of the top's 376 leaf buffers into the top rows
# of the trunk channel, just below the north band and 40 to 90 um below the
# registers that they drive, and its level buffers beside them (cts database
# of commit cfe5257). The long leaf wires gave clock pin slews up to 175 ps
# at SS there, and 720 clock pins over sign-off's 60 ps at TT in the top's
# fourth whole run.
# The legaliser keeps every cell that is not in a region's group out of the
# regions, and the whole north band is the transmitters' and the register
# slave's regions, so the tree builder's cells had to stand below it. Each
# of the tree's buffers moves to the centre of its loads, leaves first, so
# that a level buffer follows the leaves that it drives, and joins the group
# of the region that it lands in; the legaliser then finds each a free site
# near that point.
proc tree_buffer_height {inst heights} {
  upvar $heights known
  set name [$inst getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set height 0
  foreach iterm [net_loads [output_net $inst]] {
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]]} {
      set height [expr {max($height, [tree_buffer_height $load known] + 1)}]
    }
  }
  set known($name) $height
  return $height
}
set tree_buffers {}
array set heights {}
foreach inst [[block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [is_buffer $inst]} {
    lappend tree_buffers [list $inst [tree_buffer_height $inst heights]]
  } elseif {[regexp {_clock[0-9]*$} [$inst getName]] && [is_buffer $inst]} {
    # an SRAM's own clock buffer, which the clock step put beside its pins
    lappend tree_buffers [list $inst 0]
  }
}
set moved 0.0
set grouped 0
foreach item [lsort -integer -index 1 $tree_buffers] {
  set inst [lindex $item 0]
  set sum_x 0.0
  set sum_y 0.0
  set loads [net_loads [output_net $inst]]
  if {![llength $loads]} continue
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [inst_center $inst] old_x old_y
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set group [region_group_at [dbu $x] [dbu $y]]
  if {$group ne "NULL"} {
    $group addInst $inst
    incr grouped
  }
}
detailed_placement
puts [format "Clock: %d tree buffers moved to the centre of their loads, %.1f um on average before legalisation, %d of them into a region" \
  [llength $tree_buffers] [expr {$moved / max(1, [llength $tree_buffers])}] $grouped]
set far 0
foreach item $tree_buffers {
  set inst [lindex $item 0]
  set loads [net_loads [output_net $inst]]
  if {![llength $loads]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [inst_center $inst] x y
  if {abs($x - $sum_x / [llength $loads]) + abs($y - $sum_y / [llength $loads]) > 15} {
    incr far
  }
}
puts "Clock: $far tree buffers stand more than 15 um from the centre of their loads after legalisation"
estimate_parasitics -placement

# CFG_CLK AT THE PARTITION PINS
# A partition is timed with cfg_clk reaching its pin a fixed lead after
# core_clk reaches its own (the partition's constraints, cfg_pin_lead),
# which the divider and the CFG_CLK trunk give. Each pin's lead is reported
# here; the clock report's CORE_CLK to CFG_CLK skew and timing across both
# levels judge it.
foreach item $partition_pins {
  lassign $item iterm tap
  if {[[$iterm getMTerm] getName] ne "cfg_clk"} continue
  set instance [[$iterm getInst] getName]
  set core_at [middle_arrival [get_pins $instance/core_clk] CORE_CLK]
  set cfg_at [middle_arrival [get_pins $instance/cfg_clk] CFG_CLK]
  puts [format "Clock: %s core_clk pin %.1f ps, cfg_clk pin %.1f ps, lead %.1f ps (slow)" $instance $core_at $cfg_at [expr {$cfg_at - $core_at}]]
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
array set top_registers {CORE_CLK {} CFG_CLK {}}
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
  lappend top_registers($clock) {*}$registers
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
puts [format "Clock: SCAN_CLK partitions %.1f ps, top registers %.1f ps before and %.1f ps after %d stages (%d registers, slow)" \
  $target $before $now $stages [llength $scan_registers]]

# SCAN LEG OF THE CFG_CLK TEST MUX
# In shift the top's CFG_CLK registers take SCAN_CLK through their test mux
# without the divider's delay, and behind one balance stage where the
# CORE_CLK registers have five or six. They stood 135 ps before the
# CORE_CLK registers at FF (clock tree stage of the top at commit 243f09e),
# so shift hold from the register slave into the transmitters needed about
# 300 ps of delay cells at SS on the register index lines, which cost those
# lines 61 ps of func setup. A chain on the CFG_CLK mux's scan input alone
# delays the CFG_CLK registers in shift until their mean SCAN_CLK arrival
# matches that of the CORE_CLK registers; func clocks do not pass it.
set cfg_mux [[driver_of [[[[block] findInst clock_trunk_cfg_root] findITerm A] getNet]] getInst]
# The mux takes the scan leg on two pins, and both go behind the chain: with
# one pin alone the early arrival kept the short way, and shift hold into the
# transmitters' intake registers missed by 57.6 ps at TT (the top's layout
# of commit 05660d2).
set cfg_mux_pins {}
foreach load [net_loads $chain_net] {
  if {[$load getInst] eq $cfg_mux} {
    lappend cfg_mux_pins "[$cfg_mux getName]/[[$load getMTerm] getName]"
  }
}
if {![llength $cfg_mux_pins]} {
  error "the CFG_CLK test mux [$cfg_mux getName] is not on the scan leg"
}
set core_sample {}
set count 0
foreach pin $top_registers(CORE_CLK) {
  if {[incr count] % 8 == 0} {
    lappend core_sample $pin
  }
}
set target [mean_arrival $core_sample SCAN_CLK]
set before [mean_arrival $top_registers(CFG_CLK) SCAN_CLK]
lassign [inst_center $cfg_mux] x y
set leg_net $chain_net
set stages 0
set now $before
set stage_delay 0.0
while {$target - $now > $stage_delay / 2} {
  if {$stages == $balance_stage_limit} {
    error "the top's CFG_CLK registers are still [format %.1f [expr {$target - $now}]] ps early in shift after $stages stages"
  }
  set name clock_balance_cfg_scan_$stages
  insert_buffer -net [$leg_net getName] -load_pins [get_pins $cfg_mux_pins] -buffer_cell $balance_buffer \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out
  set buffer [[driver_of [[$cfg_mux findITerm [lindex [split [lindex $cfg_mux_pins 0] /] end]] getNet]] getInst]
  place_in_row $buffer $x $y
  lappend balance_cells $buffer
  set leg_net [output_net $buffer]
  incr stages
  estimate_parasitics -placement
  set last $now
  set now [mean_arrival $top_registers(CFG_CLK) SCAN_CLK]
  set stage_delay [expr {max($stage_delay, $now - $last)}]
}
foreach mux $scan_muxes {
  $mux setDoNotTouch 1
}
puts [format "Clock: SCAN_CLK top CORE_CLK registers %.1f ps, top CFG_CLK registers %.1f ps before and %.1f ps after %d stages on %d mux pins (%d and %d registers, slow)" \
  $target $before $now $stages [llength $cfg_mux_pins] [llength $core_sample] [llength $top_registers(CFG_CLK)]]
set_dont_touch $balance_cells
