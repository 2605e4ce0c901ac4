# TRUNK STAGES
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc trunk_stage {clock stage x y input} {
  set name "clock_trunk_${clock}_$stage"
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $::trunk_buffer] $name]
  # A net named as a cell is refused by netlist readers.
  set output [odb::dbNet_create [block] ${name}_out]
  $output setSigType CLOCK
  if {![string match tap_* $stage]} {
    lappend ::trunk_nets $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_in_row $inst $x $y
  lappend ::trunk_cells $inst
  return $output
}

# Buffers on a straight run from x to x_to, at most trunk_repeat apart.
proc trunk_run {clock stage input from to y} {
  set segments [expr {max(1, int(ceil(abs($to - $from) / $::trunk_repeat)))}]
  set net $input
  for {set i 1} {$i < $segments} {incr i} {
    set net [trunk_stage $clock ${stage}_$i [expr {$from + $i * ($to - $from) / $segments}] $y $net]
  }
  return $net
}

# The trunk of one clock: root, stem, centre split, two pair nodes, four taps.
# The old net of the test mux output becomes port 0's tap net, and every
# load on it goes to the tap of its own port. Without a root buffer the
# driver of the mux net drives the stem itself.
proc build_trunk {clock mux_net tap_pin row keep_at_root {with_root 1}} {
  set mux_output [net_driver $mux_net]
  set source [odb::dbNet_create [block] "clock_trunk_${clock}_source"]
  $source setSigType CLOCK
  $mux_output disconnect
  $mux_output connect $source
  foreach iterm $keep_at_root {
    $iterm disconnect
    $iterm connect $source
  }

  set taps [lmap inst $::partitions { pin_x [$inst findITerm $tap_pin] }]
  set centre [mean $taps]
  set tap_row [expr {$::trunk_bottom + $::partition_halo}]

  set net $source
  if {$with_root} {
    set net [trunk_stage $clock root $::trunk_root_x $row $source]
  }
  set net [trunk_run $clock stem $net $::trunk_root_x $centre $row]
  set net [trunk_stage $clock centre $centre $row $net]
  set tap_nets {}
  foreach half {0 1} {
    set pair [mean [lrange $taps [expr {2 * $half}] [expr {2 * $half + 1}]]]
    set branch [trunk_run $clock branch_$half $net $centre $pair $row]
    set branch [trunk_stage $clock pair_$half $pair $row $branch]
    foreach port [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set tap_x [lindex $taps $port]
      set feed [trunk_run $clock feed_$port $branch $pair $tap_x $row]
      set tap [trunk_stage $clock tap_$port $tap_x $tap_row $feed]
      lappend tap_nets $tap
    }
  }

  # port 0's tap takes over the old net with the port, if any, and the
  # west-end loads
  set tap_0 [lindex $tap_nets 0]
  set tap_0_buffer [[net_driver $tap_0] getInst]
  [$tap_0_buffer findITerm Y] disconnect
  odb::dbNet_destroy $tap_0
  [$tap_0_buffer findITerm Y] connect $mux_net
  lset tap_nets 0 $mux_net

  set moved 0
  foreach iterm [$mux_net getITerms] {
    set name [[$iterm getInst] getName]
    for {set port 1} {$port < [llength $tap_nets]} {incr port} {
      if {$name eq [[lindex $::partitions $port] getName] || [string match "u_gbn$port.*" $name]} {
        $iterm disconnect
        $iterm connect [lindex $tap_nets $port]
        incr moved
      }
    }
  }
  foreach port {0 1 2 3} net $tap_nets {
    puts [format "Trunk: %s tap %d at %.2f, %d loads" $clock $port [lindex $taps $port] [llength [$net getITerms]]]
  }
  return $tap_nets
}

# TEST MUXES AND DIVIDER
set core_mux_net [[[lindex $partitions 0] findITerm core_clk] getNet]
set cfg_mux_net [[[lindex $partitions 0] findITerm cfg_clk] getNet]
set core_mux [[net_driver $core_mux_net] getInst]
set cfg_mux [[net_driver $cfg_mux_net] getInst]
set divider_buffer ""
foreach iterm [input_iterms $cfg_mux] {
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set divider_buffer [$driver getInst]
  }
}
# The divider flop has QN alone, so an inverter may stand before the buffer.
set divider [[net_driver [[$divider_buffer findITerm A] getNet]] getInst]
while {![is_register $divider]} {
  set divider [[net_driver [[lindex [input_iterms $divider] 0] getNet]] getInst]
}

# Every picosecond on this path adds to both clocks' insertion, so the muxes,
# the divider and its output stage run in the fastest flavour, the divider
# flop and its inverter at a stronger drive.
proc swap_to {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
set divider_inverter [[net_driver [[$divider_buffer findITerm A] getNet]] getInst]
foreach inst [list $core_mux $cfg_mux $divider_buffer $divider_inverter $divider] {
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$clock_path_flavour master
  swap_to $inst $master
}
if {$divider_inverter ne $divider} {
  swap_to $divider_inverter INVx4_ASAP7_75t_$clock_path_flavour
}
regsub {x[0-9]+_} [[$divider getMaster] getName] x3_ master
swap_to $divider $master


set core_row $trunk_row
set cfg_row [expr {$trunk_row + 2 * $row_height}]
place_in_row $core_mux [expr {$core_left + 1}] $core_row
place_in_row $divider_buffer [expr {$core_left + 1}] [expr {$core_row + $row_height}]
place_in_row $cfg_mux [expr {$core_left + 1}] $cfg_row
puts "Trunk: test muxes [$core_mux getName] and [$cfg_mux getName], divider [$divider getName] behind [$divider_buffer getName]"

# CORE_CLK PORT BUFFER
# The clock pin meets a buffer of its own, as every port does, in the mux's
# row between the pin and the mux.
set core_port [[block] findBTerm core_clk]
set core_loads {}
foreach iterm [[$core_port getNet] getITerms] {
  lappend core_loads [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}
insert_buffer -net [[$core_port getNet] getName] -load_pins [get_pins $core_loads] -buffer_cell $port_clock_buffer \
  -buffer_name core_clk_port -net_name core_clk_port_out
set core_port_buffer [[lindex [[$core_port getNet] getITerms] 0] getInst]
place_in_row $core_port_buffer $core_left $core_row

# TRUNKS
# The divider is clocked at the CORE_CLK root, so CFG_CLK starts where
# CORE_CLK's trunk does.
set trunk_cells {}
set trunk_nets {}
set trunk_root_x [expr {$core_left + 4}]
set core_taps [build_trunk core $core_mux_net core_clk $core_row [list [$divider findITerm CLK]]]
set cfg_taps [build_trunk cfg $cfg_mux_net cfg_clk $cfg_row {}]

# SCAN_CLK TRUNK
# In shift the partitions' scan_clk pins clock their core and lane trees, so
# the scan clock reaches them on a trunk of the same pattern, two rows above
# CFG_CLK's. The tree builder's own tree was 16 ps later there at FF, and
# shift hold was missing on the paths from the top's registers into the
# partitions (24.8 ps on xbar_rx_credit). Inside the partition the scan clock
# passes the test mux ahead of the core tree, so its registers sit about
# 40 ps later behind scan_clk than behind core_clk (the fast timing view's
# latency table). The trunk has no root buffer of its own: the buffer that
# splits the partitions' scan_clk pins from the port drives the stem. That
# was meant to bring the pins earlier, and did not: they were still reached
# at 196 ps at FF, and xbar_rx_credit missed shift hold by 22.4 ps (run
# record ananke_pcs whole sign-off 3). The clock step's balance script
# therefore delays the top's own registers in shift to the partitions'.
set scan_pins [lmap inst $partitions { string cat [$inst getName] / $scan_clock_port }]
insert_buffer -net [[[block] findBTerm $scan_clock_port] getNet] -load_pins [get_pins $scan_pins] -buffer_cell $trunk_buffer \
  -buffer_name ${scan_clock_port}_partitions -net_name ${scan_clock_port}_partitions_out
set scan_feed_net [[[lindex $partitions 0] findITerm $scan_clock_port] getNet]
set scan_feed [[net_driver $scan_feed_net] getInst]
set scan_row [expr {$trunk_row + 4 * $row_height}]
place_in_row $scan_feed $core_left $scan_row
build_trunk scan $scan_feed_net $scan_clock_port $scan_row {} 0

# Later steps keep the trunk as built, from the root buffers' outputs down
# to the tap buffers' inputs. The muxes' own nets stay free, because the scan
# swap moves the divider flop on the CORE_CLK one. The divider's output stage
# is data to the timer up to u_cfg_clk_buf, where repair would size it down,
# so it is kept too; the flop itself must stay free for the swap.
foreach object [concat $trunk_cells $trunk_nets [list $core_port_buffer $scan_feed $core_mux $cfg_mux $divider_buffer $divider_inverter]] {
  $object setDoNotTouch 1
}
puts "Trunk: [llength $trunk_cells] trunk buffers placed"

# RETRY GATES
# Each port's retry gate stands in the first rows of the north band, right
# above its tap.
foreach net $core_taps {
  set tap_x [pin_x [net_driver $net]]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      place_in_row $gate $tap_x [expr {$trunk_top + $row_height}]
      puts [format "Trunk: retry gate %s at %.2f" [$gate getName] $tap_x]
    }
  }
}
