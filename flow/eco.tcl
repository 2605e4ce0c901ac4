source flow/common/scenes.tcl
source flow/common/query.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/parasitics.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/route.odb
set_routing_layers -signal $routing_layers -clock $clock_layers

# EXTRACTED TIMING
# The last misses show only on the routed wires, with the port budgets read
# again on them.
define_routed_scenes route route
report_stage eco_before

# NOTHING TO REPAIR
# The scenes read the routed layout within about 2 ps of the sign-off's
# timer, either way (eco_tolerance). A repair in that band is not needed,
# and each repair routes nets again: on the first ECO of the 2:1 top, hold
# repair put 3,712 buffers round one end at -1.3 ps that it never mended,
# and the routes taken again cost 24 ps of setup on the TX PCS outputs,
# where OpenROAD read the unrepaired layout at +0.9 ps setup and +0.2 ps
# hold. Within the tolerance the routed layout goes on as it is.
#
# A routed wire can still carry more slew than its load allows: on the
# 2:1 top a 324 um wire in the trunk channel reached 355 ps at SS against
# the 320 ps limit. Each such load gets a buffer of its own halfway along
# the wire, with no other repair.
proc slew_violations {} {
  with_output_to_variable limits { report_check_types -max_slew -violators }
  set found {}
  foreach line [split $limits "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set slew_pins [slew_violations]
set timing_repair [expr {$setup_before < -$eco_tolerance || $hold_before < -$eco_tolerance}]
puts [format "ECO: setup %.1f ps, hold %.1f ps (tolerance %.1f ps), %d pins over the slew limit" \
  $setup_before $hold_before $eco_tolerance [llength $slew_pins]]
if {!$timing_repair && ![llength $slew_pins]} {
  puts "ECO: nothing repaired"
  save_stage eco
  exit
}

# STARTING POINT
# Every cell placed so far is locked, so that only new and resized cells
# move. Each net's pins and each cell's master are noted, to find the nets
# whose wires must go.
remove_fillers
set locked {}
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set pins [dict create]
foreach net [[block] getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# LONG WIRES OVER THE SLEW LIMIT
# A wire from the north band to the rows under the partitions runs about
# 170 um down a channel between two partitions (333 ps of slew at SS on
# M5). The legalizer keeps new cells out of the channel's placement
# blockage and put such a buffer 90.5 um away, which left the slew over the
# limit and cost the path 169 ps. Where the halfway point lies in a hard
# placement blockage or a hardened block, the buffer goes on the free site
# nearest to it in the channel rows at that height, within channel_reach,
# and stays locked there. Where no channel row is that near, the net keeps
# its driver and load and is routed again at double spacing instead, which
# takes the coupling off its long run.
# A channel's middle lies at most half a partition pitch from any point
# over a partition.
set channel_reach 70
proc channel_site {x y} {
  set at_y [dbu $y]
  set best ""
  set best_distance [dbu $::channel_reach]
  foreach row [[block] getRows] {
    if {![string match channel_row_* [$row getName]]} continue
    set box [$row getBBox]
    if {$at_y < [$box yMin] || $at_y >= [$box yMax]} continue
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set distance [expr {abs($center - [dbu $x])}]
    if {$distance < $best_distance} {
      set best [microns $center]
      set best_distance $distance
    }
  }
  return $best
}
proc placeable {x y} {
  set at_x [dbu $x]
  set at_y [dbu $y]
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && $at_x >= [$box xMin] && $at_x <= [$box xMax] && $at_y >= [$box yMin] && $at_y <= [$box yMax]} {
      return 0
    }
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$at_x >= [$box xMin] && $at_x <= [$box xMax] && $at_y >= [$box yMin] && $at_y <= [$box yMax]} {
      return 0
    }
  }
  return 1
}
create_ndr -name slew_wire -spacing *2
global_route -start_incremental
set slew_buffers 0
foreach pin $slew_pins {
  set slash [string last / $pin]
  set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  set load [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [$load getNet]
  lassign [inst_center [[driver_of $net] getInst]] from_x from_y
  lassign [iterm_center $load] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set at_x [expr {($from_x + $to_x) / 2}]
  set at_y [expr {($from_y + $to_y) / 2}]
  set in_channel 0
  if {![placeable $at_x $at_y]} {
    set channel_x [channel_site $at_x $at_y]
    if {$channel_x eq ""} {
      puts [format "ECO: %s keeps its wire of %.1f um, whose halfway point takes no cell, at double spacing" $pin $length]
      assign_ndr -ndr slew_wire -net [$net getName]
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set at_x $channel_x
    set in_channel 1
  }
  set buffer_name slew_buffer_$slew_buffers
  puts [format "ECO: %s gets %s halfway along %.1f um of wire%s" $pin $buffer_name $length [expr {$in_channel ? ", in a channel row" : ""}]]
  insert_buffer -net [$net getName] -load_pins [get_pins $pin] -buffer_cell $wire_buffer \
    -location [list $at_x $at_y] -buffer_name $buffer_name -net_name ${buffer_name}_out
  if {$in_channel} {
    # The new buffer drives the load; its name carries a number on top.
    set buffer [[driver_of [$load getNet]] getInst]
    place_in_row $buffer $at_x $at_y
    # The placement check refuses a cell under a hard blockage, so the
    # channel's blockage turns soft, which the legalizer may then fill.
    lassign [inst_center $buffer] buffer_x buffer_y
    foreach blockage [[block] getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [dbu $buffer_x] >= [$box xMin] && [dbu $buffer_x] <= [$box xMax] &&
          [dbu $buffer_y] >= [$box yMin] && [dbu $buffer_y] <= [$box yMax]} {
        $blockage setSoft
        puts "ECO: the blockage of that channel is soft from here on"
      }
    }
  }
  incr slew_buffers
}
if {$slew_buffers} {
  join_regions
  detailed_placement
}

# REPAIR
set moved_cells [dict create]
if {$setup_before < -$eco_tolerance} {
  repair_timing -setup -setup_margin $eco_setup_margin
}

# SETUP MISSES THAT THE REPAIR LEAVES
# On the routed top of commit dd4fc14 two ends missed setup at SS by 1.1 ps
# in OpenROAD after the repair. One, a crossbar input, stood behind three
# delay cells (112 ps at SS) from the earlier hold repairs, with 45.8 ps of
# hold to spare at FF; the other, a crossbar credit input, behind an RVT
# BUFx2 at the far end of a 14 fF wire (65 ps at SS), with 17.2 ps to
# spare. On each missing path a delay cell steps down one size, the
# smallest to a BUFx2 of its threshold voltage, and a buffer to the next
# faster threshold voltage, while every path through the cell keeps
# trim_hold_reserve of hold. A delay cell costs setup at SS about three
# times the hold it gives at FF (HB4xp67: 120.6 ps against 41.1 ps on one
# path of the partition), and on the routed top of commit 8a7cdbb crossbar
# inputs behind three HB1xp67 still missed setup by 3.5 ps.
# The reserve is the tolerance within which the flow's scenes and OpenROAD,
# the sign-off's timer, read the same layout (eco_tolerance). On the routed
# top of commit 8a7cdbb the crossbar inputs into the intake registers still
# missed setup by 3.8 ps in the scenes (2.9 ps in OpenROAD) with 5 or 10 ps
# kept, at 6.8 ps of shift hold at FF in the scenes (10.5 ps in OpenROAD).
set trim_hold_reserve $eco_tolerance
proc setup_miss_ends {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path_end endpoint]]
  }
  return [lsort -unique $ends]
}
proc worst_slack_at {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args]
  if {![llength $paths]} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}
proc faster_master {master} {
  if {[regexp {^HB([2-4])xp67_(ASAP7_75t_\S+)$} $master -> size flavour]} {
    return HB[expr {$size - 1}]xp67_$flavour
  }
  if {[regexp {^HB1xp67_(ASAP7_75t_\S+)$} $master -> flavour]} {
    return BUFx2_$flavour
  }
  if {[regexp {^(BUF\S+_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return $base[dict get {R L L SL} $flavour]
  }
  return ""
}
# The misses are taken again after each round, since a trim on one path
# changes others, until a round trims nothing.
set trimmed 0
set rounds 0
set round_trimmed 1
while {$setup_before < 0 && $round_trimmed && [incr rounds] <= 4} {
  set round_trimmed 0
  foreach end [setup_miss_ends] {
    with_output_to_variable text { report_checks -path_delay max -to [get_pins $end] }
    foreach line [split $text "\n"] {
      if {![regexp {\s(\S+)/Y \((\S+)\)$} $line -> name master]} continue
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      while {[set faster [faster_master [[$inst getMaster] getName]]] ne "" && [worst_slack_at max -to [get_pins $end]] < 0} {
        set old [[$inst getMaster] getName]
        replace_cell $name $faster
        if {[worst_slack_at min -through [get_pins $name/Y]] < $trim_hold_reserve} {
          replace_cell $name $old
          break
        }
        puts "ECO: $name from $old to $faster on the path to $end"
        # A wider cell (a BUFx2 for a delay cell) is legalized again.
        if {[[$inst getMaster] getWidth] > [[[ord::get_db] findMaster $old] getWidth]} {
          $inst setPlacementStatus PLACED
        }
        incr trimmed
        incr round_trimmed
      }
    }
  }
  puts "ECO: round $rounds made $round_trimmed cells faster"
}
if {$trimmed} {
  join_regions
  detailed_placement
}
if {$setup_before < 0} {
  puts "ECO: $trimmed cells made faster on paths that miss setup"
}
# Hold is repaired only where it misses. The hold repair also pads ends that
# meet hold by little unless its margin is below 0: on the routed top of
# commit cab0939 it put 5,139 delay cells on ends that all met hold, and the
# 14,910 nets routed again cost the layout 26 ps of setup.
if {$hold_before < -$eco_tolerance} {
  # Hold repair keeps the setup margin too: on the routed top of commit 930cf24
  # it inserted 1,013 hold buffers where 9 ends missed, and two of them on an
  # intake path left that path 1.5 ps short of setup in the sign-off (run
  # record ananke_pcs whole sign-off 2).
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

  # DELAY CELLS ON LONG WIRES
  # Hold repair puts each delay cell beside the driver that it delays. Where
  # the loads are far off, the weak delay cell then drives the long wire: on
  # the routed top of commit 703bbed, twelve pins reached up to 450 ps of slew
  # at SS against the limit of 320, behind HB1xp67 cells at a partition's link
  # pins 65 um from the transmitter's registers and beside a driver 82 um from
  # a replay SRAM (run record ananke_pcs whole sign-off 3). A delay cell whose
  # farthest load lies more than hold_cell_reach away first moves to its
  # loads, so that the stronger driver ahead of it takes the long wire. One
  # that is still far after that, because the rows at an SRAM's pins are
  # full, gets a buffer of its own beside it for the wire. Hold repair then
  # mends what the shorter wires lost, and the round repeats.
  proc far_delay_cells {reach} {
    set far {}
    foreach inst [[block] getInsts] {
      if {![string match HB* [[$inst getMaster] getName]]} continue
      lassign [inst_center $inst] x y
      set loads [net_loads [output_net $inst]]
      set farthest 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [iterm_center $load] load_x load_y
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      if {[llength $loads] && $farthest > $reach} {
        lappend far [list $inst [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $farthest]
      }
    }
    return $far
  }
  set moved_cells [dict create]
  set wire_buffers 0
  for {set round 1} {$round <= 3} {incr round} {
    set far [far_delay_cells $hold_cell_reach]
    puts "ECO: round $round, [llength $far] delay cells more than $hold_cell_reach um from a load"
    if {![llength $far]} break
    foreach item $far {
      lassign $item inst x y farthest
      set name [$inst getName]
      if {![dict exists $moved_cells $name]} {
        puts [format "ECO: %s moves %.1f um to its loads at %.2f %.2f" $name $farthest $x $y]
        dict set moved_cells $name 1
        $inst setPlacementStatus PLACED
        $inst setLocation [dbu $x] [dbu $y]
      } else {
        set net [output_net $inst]
        set loads [lmap load [net_loads $net] { string cat [[$load getInst] getName] / [[$load getMTerm] getName] }]
        lassign [inst_center $inst] at_x at_y
        set buffer_name wire_buffer_$wire_buffers
        puts [format "ECO: %s is still %.1f um from its loads and gets %s" $name $farthest $buffer_name]
        insert_buffer -net [$net getName] -load_pins [get_pins $loads] -buffer_cell $wire_buffer \
          -location [list $at_x $at_y] -buffer_name $buffer_name -net_name ${buffer_name}_out
        incr wire_buffers
      }
    }
    join_regions
    detailed_placement
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
  }
  puts "ECO: [llength [far_delay_cells $hold_cell_reach]] delay cells left more than $hold_cell_reach um from a load"
  set_dont_use $hold_cells
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES TO REDO
# A net whose pins changed, or that touches a cell of a new master or a
# moved delay cell, loses its wires, and the incremental routes take it
# again. The repairs already take the wires off most of the nets that they
# change.
set redo {}
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName] ||
          [dict exists $moved_cells [$inst getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend redo $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Every signal net without wires is routed again, those that the repairs
# made or unwired and those above; their names go to eco.rerouted.txt.
set unwired {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
set file [open $env(BLOCK_DIR)/eco.rerouted.txt w]
puts $file [join [lsort $unwired] "\n"]
close $file
puts "ECO: [llength $redo] nets changed by pins or cells, [llength $unwired] nets without wires routed again (eco.rerouted.txt)"
global_route -end_incremental
detailed_route -output_drc $env(BLOCK_DIR)/eco.drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# FILL AND CHECKS
set markers [finish_routing $env(BLOCK_DIR)/eco.drc.rpt]
puts "ECO: $markers router violations"

save_stage eco
if {$markers > 0} {
  error "$markers router violations, see $env(BLOCK_DIR)/eco.drc.rpt"
}
