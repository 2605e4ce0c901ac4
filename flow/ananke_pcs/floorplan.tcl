# OUTLINE FROM THE PARTITIONS
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set partitions [lmap name [lsort [lmap inst [instances_of $partition_master] { $inst getName }]] { [block] findInst $name }]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count $partition_master instances, found [llength $partitions]"
}
lassign [macro_size [lindex $partitions 0]] partition_width partition_height
lassign [top_outline $partition_width $partition_height] die_width die_height partition_pitch channel
if {$channel > $channel_max} {
  error [format "channel of %.2f um between partitions is over %.2f um" $channel $channel_max]
}

set replay_srams [instances_of $replay_master]
lassign [macro_size [lindex $replay_srams 0]] sram_width sram_height
set north_band [north_band_height]

set partition_bottom [expr {$core_margin + $south_rows + $partition_halo}]
set partition_top [expr {$partition_bottom + $partition_height}]
set trunk_bottom $partition_top
set trunk_top [expr {$trunk_bottom + $trunk_channel}]
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$trunk_top + $north_band}]
set core_right [expr {$die_width - $core_margin}]
if {abs($core_top + $core_margin - $die_height) > 1e-6} {
  error "the bands add up to [expr {$core_top + $core_margin}] um, not the outline's $die_height um"
}

puts [format "Floorplan: partitions %.2f x %.2f um, channels %.2f um, trunk channel %.2f um, north band %.2f um" \
  $partition_width $partition_height $channel $trunk_channel $north_band]
puts [format "Floorplan: die %.2f x %.2f um, %.0f um2, aspect %.2f (target %.2f)" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] $top_aspect]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

proc set_halo {inst margin {west ""} {east ""}} {
  if {$west eq ""} {
    set west $margin
  }
  if {$east eq ""} {
    set east $margin
  }
  odb::dbBox_create $inst [dbu $west] [dbu $margin] [dbu $east] [dbu $margin]
}

proc snap {value step direction} {
  set nudge [expr {$direction eq "ceil" ? -1e-6 : 1e-6}]
  return [expr {$step * [tcl::mathfunc::$direction [expr {$value / $step + $nudge}]]}]
}

# PARTITIONS
# In a row along the south (SerDes) edge, port 0 at the west. A channel
# too narrow for both halos and a step of rows between them (ROWS IN THE
# CHANNELS) takes narrower halos on its sides, which leave the step: the
# power grid refuses rows inside a halo, and rails that reach a partition's
# edge short to its supply shapes there.
set channel_halo [expr {min($partition_halo, ($channel - $floorplan_step) / 2)}]
set partition_x {}
foreach inst $partitions {
  set port [llength $partition_x]
  set x [expr {$side_margin + $port * $partition_pitch}]
  place_fixed $inst $x $partition_bottom R0
  set_halo $inst $partition_halo [expr {$port > 0 ? $channel_halo : $partition_halo}] \
    [expr {$port < $partition_count - 1 ? $channel_halo : $partition_halo}]
  lappend partition_x $x
  puts [format "Floorplan: %s at %.2f %.2f" [$inst getName] $x $partition_bottom]
}

# Each port's column of the north band spans its partition and half of each
# channel; port 0 leaves the west zone to axi_slave and clock_ctrl.
set columns {}
for {set port 0} {$port < $partition_count} {incr port} {
  set x [lindex $partition_x $port]
  set left [expr {$port == 0 ? $core_left + $west_zone : $x - $channel / 2}]
  set right [expr {min($core_right, $x + $partition_width + $channel / 2)}]
  lappend columns [list $left $right]
}

# REPLAY SRAMS
# Two per port, flush with the north edge of the core at the two sides of
# the port's column, each mirrored so that its pins face the transmitter
# between them.
set sram_y [snap [expr {$core_top - $sram_height}] $floorplan_step floor]
for {set port 0} {$port < $partition_count} {incr port} {
  lassign [lindex $columns $port] left right
  set pair {}
  foreach inst $replay_srams {
    if {[string match "u_gbn$port.*" [$inst getName]]} {
      lappend pair [$inst getName]
    }
  }
  set pair [lsort -decreasing $pair]
  if {[llength $pair] != 2} {
    error "port $port has replay SRAMs {$pair}"
  }
  set west [[block] findInst [lindex $pair 0]]
  set east [[block] findInst [lindex $pair 1]]
  set west_x [snap [expr {$left + $sram_halo}] $floorplan_step ceil]
  set east_x [snap [expr {$right - $sram_halo - $sram_width}] $floorplan_step floor]
  place_fixed $west $west_x $sram_y MY
  place_fixed $east $east_x $sram_y R0
  set_halo $west $sram_halo
  set_halo $east $sram_halo
  puts [format "Floorplan: port %d replay SRAMs %s at %.2f, %s at %.2f, y %.2f" \
    $port [$west getName] $west_x [$east getName] $east_x $sram_y]
}

# REGIONS
# Each transmitter stays in its port's column of the north band, and the
# register slave in the west zone. Other cells, such as port buffers, may
# still stand in a region.
proc add_region {name box pattern} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Floorplan: region %s %.2f %.2f %.2f %.2f holds %d cells" $name {*}$box $count]
}

for {set port 0} {$port < $partition_count} {incr port} {
  lassign [lindex $columns $port] left right
  add_region gbn_column_$port [list $left $trunk_top $right $core_top] "u_gbn$port.*"
}
add_region register_slave [list $core_left $trunk_top [expr {$core_left + $west_zone}] $core_top] "u_axi_slave.*"

# PINS
# Lanes and TX PCS flits on the south edge, crossbar flits on the north edge,
# each within its own partition's width; the rest on the west edge.
proc place_on_edge {name layer x edge} {
  set y [expr {$edge eq "south" ? 0 : $::die_height}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Ports wired straight to a partition pin on its south or north edge stand
# right under or above that pin, so that the wire is one straight run.
set straight_pins 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} continue
    set port [[lindex $bterms 0] getName]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$box yMin] == [dbu $partition_bottom]} {
      place_on_edge $port $lane_pin_layer $x south
      incr straight_pins
    } elseif {[$box yMax] == [dbu $partition_top] && [string match xbar_rx_* $port]} {
      place_on_edge $port $xbar_rx_pin_layer $x north
      incr straight_pins
    }
  }
}
puts "Floorplan: $straight_pins pins straight under or over their partition pins"

# Ports of the transmitters spread evenly over the partition's width on M7
# tracks clear of the M7 supply straps.
proc free_tracks {layer from to} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [microns $x]
    if {$x < $from || $x > $to} continue
    set phase [expr {fmod($x - $::top_strap_offset + $::top_strap_pitch / 4, $::top_strap_pitch / 2)}]
    if {abs($phase - $::top_strap_pitch / 4) < $::top_strap_width / 2 + $::strap_clearance} continue
    lappend tracks $x
  }
  return $tracks
}

proc spread_pins {names layer from to edge} {
  set tracks [free_tracks $layer $from $to]
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "$count pins do not fit on [llength $tracks] free $layer tracks"
  }
  set i 0
  foreach name $names {
    set track [expr {$count == 1 ? 0 : round(double($i) * ([llength $tracks] - 1) / ($count - 1))}]
    place_on_edge $name $layer [lindex $tracks $track] $edge
    incr i
  }
}

proc bus_names {name port width} {
  set names {}
  for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

for {set port 0} {$port < $partition_count} {incr port} {
  set from [expr {[lindex $partition_x $port] + $floorplan_step}]
  set to [expr {[lindex $partition_x $port] + $partition_width - $floorplan_step}]
  set pcs [concat "pcs_tx_valid\[$port\]" [bus_names pcs_tx_flit $port 256] "pcs_tx_credit\[$port\]"]
  spread_pins $pcs $pcs_pin_layer $from $to south
  # The valid bit stands in the middle of its port's flit pins.
  set flits [bus_names xbar_tx_flit $port 256]
  set xbar [concat [lrange $flits 0 127] "xbar_tx_valid\[$port\]" [lrange $flits 128 end] "xbar_tx_credit\[$port\]"]
  spread_pins $xbar $xbar_tx_pin_layer $from $to north
}

# The trunk starts at core_clk, level with the trunk channel's middle row.
set trunk_row [expr {$trunk_bottom + $partition_halo + $row_height * round(($trunk_channel - $partition_halo) / 2 / $row_height)}]
place_pin -pin_name core_clk -layer $west_pin_layer -location [list 0 [expr {$trunk_row + $row_height / 2}]] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[format %.2f-%.2f $trunk_bottom $core_top]
place_pins -hor_layers $west_pin_layer -ver_layers $lane_pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

# ROWS IN THE CHANNELS
# The tap step removes every row that is narrower than row_min_width beside
# a macro, which left no row at all level with the partitions. OpenROAD's
# check_placement sizes its grid by the rows that it finds but indexes it by
# height, so on this layout it stopped with an out-of-range index (624 >=
# 394) in each of the top's whole sign-off runs. Each channel between two
# partitions gets its rows back, outside the partitions' halos, on the core's
# site grid and with the orientation that the core's row at that height
# has, and each new row a tap at its west end; a row of the channel is a
# few um long, well inside the tap distance. The core grid's rails and M5 straps
# cover them. A placement blockage keeps every other cell out of them: with
# the rows open, the legaliser put 2,010 repair buffers into the channels,
# away from their nets, and the routed top missed setup by 47.6 ps at the
# crossbar's outputs (first build with these rows).
set core [[block] getCoreArea]
set first_row [lindex [[block] getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_step [$site getHeight]
set row_heights {}
foreach row [[block] getRows] {
  dict set row_heights [[$row getBBox] yMin] [$row getOrient]
}
set base_y [[$first_row getBBox] yMin]
set base_orient [$first_row getOrient]
set other_orient [expr {$base_orient eq "R0" ? "MX" : "R0"}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set channel_rows 0
for {set port 0} {$port < $partition_count - 1} {incr port} {
  set from [dbu [expr {[lindex $partition_x $port] + $partition_width + $channel_halo}]]
  set to [dbu [expr {[lindex $partition_x [expr {$port + 1}]] - $channel_halo}]]
  set from [expr {[$core xMin] + $site_width * int(ceil(double($from - [$core xMin]) / $site_width))}]
  set sites [expr {($to - $from) / $site_width}]
  if {$sites < 2} {
    error "the channel after partition $port has room for $sites sites"
  }
  for {set y [$core yMin]} {$y + $row_step <= [$core yMax]} {incr y $row_step} {
    if {[dict exists $row_heights $y]} continue
    set orient [expr {(($y - $base_y) / $row_step) % 2 ? $other_orient : $base_orient}]
    odb::dbRow_create [block] channel_row_${port}_[expr {($y - [$core yMin]) / $row_step}] $site $from $y $orient HORIZONTAL $sites $site_width
    set tap [odb::dbInst_create [block] $tap_master channel_tap_${port}_[expr {($y - [$core yMin]) / $row_step}]]
    $tap setOrient $orient
    $tap setLocation $from $y
    $tap setPlacementStatus FIRM
    incr channel_rows
    lappend channel_ys $y
  }
  set blockage [odb::dbBlockage_create [block] [expr {$from + [$tap_master getWidth]}] [tcl::mathfunc::min {*}$channel_ys] \
    [expr {$from + $sites * $site_width}] [expr {[tcl::mathfunc::max {*}$channel_ys] + $row_step}]]
  unset channel_ys
}
puts [format "Floorplan: %d rows of %.2f um in the %d channels, each with a tap" $channel_rows \
  [microns [expr {$sites * $site_width}]] [expr {$partition_count - 1}]]

# CLOCK TRUNK
source flow/ananke_pcs/trunk.tcl
