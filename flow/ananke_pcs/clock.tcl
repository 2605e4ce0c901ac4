set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]

# RETRY GATES
# The floorplan put each retry gate in the north band's second row, above
# its port's tap. It moves up three rows, so that its enable register and
# the cells between them fit in the rows below it and still inside the
# transmitter's region.
set gate_lift 3
set clock_gates [instances_of ICG*]
foreach gate $clock_gates {
  regsub {_(R|L|SL)$} [[$gate getMaster] getName] _$clock_path_flavour master
  swap_master $gate $master
  lassign [inst_center $gate] x y
  $gate setPlacementStatus PLACED
  place_in_row $gate $x [expr {$y + $gate_lift * $row_height}]
  place_enable_beside $gate $row_height
}

# The trunk script keeps the test muxes.
set clock_muxes {}

# PARTITION CLOCK PINS AND RETRY GATES
# The tree builder would hang each partition's clock pin some buffers down
# its tap's tree, and each retry gate among the registers, which would put
# the gate's own tree about 100 ps after them. Both come off before the
# trees are built and go back onto the tap nets afterwards, so that every
# partition is clocked straight from its tap; the top's registers are then
# balanced to it.
set tap_nets {}
foreach inst [[block] getInsts] {
  if {[string match clock_trunk_*_tap_* [$inst getName]] && ![string match clock_trunk_scan_* [$inst getName]]} {
    lappend tap_nets [output_net $inst]
  }
}
set partition_pins {}
set tap_gates {}
foreach net $tap_nets {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partition_pins [list $iterm [[driver_of $net] getInst]]
    } elseif {$inst in $clock_gates} {
      lappend tap_gates [list $iterm [[driver_of $net] getInst]]
    } else {
      continue
    }
    $iterm disconnect
  }
}

# EARLY INTAKE CLOCK
# The crossbar's inputs may change at the mean clock arrival, and behind the
# balance chain the intake registers were clocked up to 100 ps after that
# mean at FF, because the chain's lightly loaded buffers speed up less from
# SS to FF than the partitions' trees. Hold padding on every flit pin then
# cost setup at SS. Each port's intake registers get a buffer of their own
# on the tap, ahead of the chain, with a tree below it; the buffer joins the
# tap net after the trees are built, as the partition pins do. The TX PCS
# credit register joins them: it stands at its pin on the south edge, and
# behind the chain its clock came 70 ps after the mean at FF, so hold repair
# laid 110 ps of delay cells on its input, which took 328 ps at SS.
set intake_buffers {}
set intake_nets {}
foreach tap [[block] getInsts] {
  if {![regexp {^clock_trunk_core_tap_([0-9]+)$} [$tap getName] -> port]} continue
  set net [output_net $tap]
  set registers {}
  foreach iterm [net_loads $net] {
    if {[matches_any [[$iterm getInst] getName] $intake_registers]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    error "no intake register on the CORE_CLK tap of port $port"
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_clock_buffer] clock_intake_$port]
  set output [odb::dbNet_create [block] clock_intake_${port}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $output
  }
  place_in_row $buffer {*}[inst_center $tap]
  lappend intake_buffers [list [$buffer findITerm A] $tap]
  lappend intake_nets [$output getName]
  puts "Clock: [llength $registers] intake registers of port $port on [$buffer getName]"
}
global_connect

# DIVIDER
# The divider flop is clocked at the trunk root, about 420 ps at SS ahead of
# the next flop in its scan chain, and its output net is part of CFG_CLK's
# source, where timing repair adds nothing. Hold padding on that hop cost
# 53 ps of setup at SS, so its scan load takes the divider's output through
# a lock-up latch on the divider's own clock instead, which holds it for the
# clock's high phase.
set divider {}
foreach iterm [net_loads [[block] findNet clock_trunk_core_source]] {
  if {[is_register [$iterm getInst]]} {
    set divider [$iterm getInst]
  }
}
foreach iterm [[output_net $divider] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set latch [odb::dbInst_create [block] [[ord::get_db] findMaster $lockup_cell] scan_lockup_divider]
    [$latch findITerm CLK] connect [[$divider findITerm CLK] getNet]
    [$latch findITerm D] connect [$iterm getNet]
    set latch_out [odb::dbNet_create [block] scan_lockup_divider_q]
    [$latch findITerm Q] connect $latch_out
    $iterm disconnect
    $iterm connect $latch_out
    place_in_row $latch {*}[inst_center $divider]
    $latch setPlacementStatus PLACED
    puts "Clock: [[$iterm getInst] getName]/SI behind lock-up latch [$latch getName]"
  }
}
global_connect

# TREE NETS
# The gates' nets come first, so that each tap's tree is balanced with the
# tree behind its gate already built. A tap that only fed its partition
# gets no tree.
set tree_nets {}
foreach gate $clock_gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach net $tap_nets {
  if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets {*}$intake_nets

# SCAN CLOCK
# The scan clock pin gets a buffer of its own, which drives the two test
# muxes beside it and the scan trunk to the partitions.
set scan_port [[block] findBTerm $scan_clock_port]
lassign [$scan_port getFirstPinLocation] found x y
set scan_at [list [microns $x] [microns $y]]
set scan_loads [lmap iterm [net_loads [$scan_port getNet]] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
# The muxes and the trunk are kept from every change, which also stops a
# buffer ahead of them, so that guard is lifted for the insertion.
set kept {}
foreach iterm [net_loads [$scan_port getNet]] {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
insert_buffer -net [[$scan_port getNet] getName] -load_pins [get_pins $scan_loads] -buffer_cell $port_clock_buffer \
  -location $scan_at -buffer_name ${scan_clock_port}_port -net_name ${scan_clock_port}_port_out
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "Clock: trees below [llength $tree_nets] nets: $tree_nets"
lappend cts_args -clk_nets $tree_nets
