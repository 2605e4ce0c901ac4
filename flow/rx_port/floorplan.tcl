# OUTLINE FROM THE SYNTHESIZED AREA
# Every flop becomes a scan flop after the floorplan, so its growth is counted now.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + [microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] - $area}]
  }
}
# The core holds the cells that the final layout will have (the measured
# growth over the synthesized cells and their scan twins) and the SRAMs at
# the target utilization. Each core width on the outline step is tried with
# the heights on the step just below and just above the one that the
# utilization asks for. Of the outlines whose utilization and whose top's
# aspect lie within their tolerances, the one with the shortest reach of
# the CORE_CLK tree is taken: the root gate stands at the middle of the
# north edge, so the farthest register lies a core height down and half a
# width across, and each level that the tree builder adds for it costs
# about 15 ps of the trunk plan's 200 ps from the root gate to its latest
# leaf. Between equals, the aspect nearer the target wins.
set final_cells [expr {($cell_area + $scan_growth) * $cell_growth}]
set needed [expr {($final_cells + $macro_area) / $utilization}]
set best {}
for {set steps [expr {int(sqrt($needed / 2.0) / $floorplan_step)}]} {$steps * $floorplan_step <= sqrt(2.0 * $needed)} {incr steps} {
  set width [expr {$steps * $floorplan_step}]
  set rows [expr {$needed / $width / $floorplan_step}]
  foreach height [list [expr {$floorplan_step * floor($rows)}] [expr {$floorplan_step * ceil($rows)}]] {
    lassign [top_outline [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] top_width top_height
    set aspect_miss [expr {abs($top_width / $top_height - $top_aspect)}]
    set utilization_miss [expr {abs(($final_cells + $macro_area) / ($width * $height) - $utilization)}]
    if {$aspect_miss > $top_aspect_tolerance || $utilization_miss > $utilization_tolerance} continue
    set score [list [format %.2f [expr {$height + $width / 2}]] $aspect_miss]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best [list {*}$score $width $height $top_width $top_height]
    }
  }
}
if {$best eq ""} {
  error [format "no outline on the %.2f um step gives %.1f%% within %.1f points and the top's aspect within %.2f" \
    $floorplan_step [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}] $top_aspect_tolerance]
}
lassign $best reach aspect_miss core_width core_height top_width top_height
puts [format "Floorplan: the CORE_CLK tree reaches %.2f um from the root gate" $reach]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set final_utilization [expr {($final_cells + $macro_area) / ($core_width * $core_height)}]
if {abs($final_utilization - $utilization) > $utilization_tolerance} {
  error [format "no outline on the %.2f um step gives %.1f%% within %.1f points" $floorplan_step \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "Floorplan: final cells estimated at %.1f um2 (growth %.3f), core needed %.1f um2 at %.1f%%" \
  $final_cells $cell_growth $needed [expr {100 * $utilization}]]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.1f um2), final utilization %.1f%% estimated, placed %.1f%% expected" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {100 * $final_utilization}] \
  [expr {100 * ($final_cells / $placed_growth + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: top %.2f x %.2f um, aspect %.2f (target %.2f)" $top_width $top_height \
  [expr {$top_width / $top_height}] $top_aspect]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}

proc set_halo {inst margin} {
  odb::dbBox_create $inst [dbu $margin] [dbu $margin] [dbu $margin] [dbu $margin]
}

proc sram_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# LANE FIFOS
# The FIFOs stand in the south band in pairs, flush with the south edge and a
# halo apart, each pair on the border between its two lanes' quarters. Each
# FIFO faces its pins outwards to its own lane's pins and capture logic. Pairs
# leave rows of full width between them, where single FIFOs would cut rows
# too short for a tap, and move inwards where the rows outside them would be
# too short.
set lane_span [expr {$core_width / $lane_count}]
set lane_pin_span {}
foreach fifo [instances_of $lane_fifo_master] {
  set lane [port_index [functional_clock [$fifo findITerm wclk]]]
  lassign [sram_size $fifo] width height
  set border [expr {$core_left + (2 * ($lane / 2) + 1) * $lane_span}]
  set inset [expr {$row_min_width + $floorplan_step + $sram_halo + $width + $sram_halo / 2}]
  set border [expr {min(max($border, $core_left + $inset), $core_right - $inset)}]
  if {$lane % 2 == 0} {
    set x [expr {$border - $sram_halo / 2 - $width}]
    place_sram $fifo $x $core_bottom R0
    dict set lane_pin_span $lane [list [expr {$core_left + $lane * $lane_span}] [expr {$x - $sram_halo}]]
  } else {
    set x [expr {$border + $sram_halo / 2}]
    place_sram $fifo $x $core_bottom MY
    dict set lane_pin_span $lane [list [expr {$x + $width + $sram_halo}] [expr {$core_left + ($lane + 1) * $lane_span}]]
  }
  set_halo $fifo $sram_halo
  puts "Floorplan: lane $lane FIFO [$fifo getName] at [format %.3f $x] $core_bottom"
}

# CODEWORD BUFFER
# Flush with the west edge, mirrored so that the pins face east into the
# decoder, stacked a halo apart around the middle of the core and clear of
# the lane band.
set codeword [lsort -decreasing [lmap name [get_cells -filter "ref_name == $buffer_master" $codeword_buffers] { get_full_name $name }]]
set stack_height [expr {[llength $codeword] * ([lindex [sram_size [[block] findInst [lindex $codeword 0]]] 1] + $sram_halo) - $sram_halo}]
set south_band [expr {$core_bottom + [lindex [sram_size [lindex [instances_of $lane_fifo_master] 0]] 1] + 2 * $sram_halo}]
set y [expr {$core_bottom + $floorplan_step * round(($core_height - $stack_height) / 2 / $floorplan_step)}]
set y [expr {max($y, $floorplan_step * ceil($south_band / $floorplan_step))}]
foreach name $codeword {
  set inst [[block] findInst $name]
  lassign [sram_size $inst] width height
  place_sram $inst $core_left $y MY
  set_halo $inst $sram_halo
  puts "Floorplan: codeword buffer $name at $core_left [format %.2f $y]"
  set y [expr {$y + $height + $sram_halo}]
}

# BYPASS BUFFER
# Flush with the east and north edges beside link_merge, pins facing west,
# stacked a halo apart.
set bypass [lsort -decreasing [lmap name [get_cells -filter "ref_name == $buffer_master" $bypass_buffers] { get_full_name $name }]]
set y $core_top
foreach name $bypass {
  set inst [[block] findInst $name]
  lassign [sram_size $inst] width height
  set y [expr {$y - $height}]
  place_sram $inst [expr {$core_right - $width}] $y R0
  set_halo $inst $sram_halo
  puts "Floorplan: bypass buffer $name at [format %.2f [expr {$core_right - $width}]] [format %.2f $y]"
  set y [expr {$y - $sram_halo}]
}

# PINS
# Clocks fixed over the root gate, lanes in order along the south edge, the
# rest by wire length on their own edges. cfg_clk follows core_clk 21 M5
# tracks to the east, as the trunk carries both side by side.
set root_x [expr {$core_left + $site_width * round($core_width / 2 / $site_width)}]
place_pin -pin_name core_clk -layer $pin_layer_north_south -location [list $root_x $die_height] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $pin_layer_north_south -location [list [expr {$root_x + 1.008}] $die_height] -force_to_die_boundary

# Each lane's clock, reset and data bits in order, spread over the edge
# beside its FIFO at up to lane_pin_pitch.
set track [microns [[[[ord::get_db] getTech] findLayer $pin_layer_north_south] getPitch]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set names [list "rx_lane_clk\[$lane\]" "rx_lane_rst_n\[$lane\]"]
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    lappend names "rx_lane_data\[[expr {$lane * $lane_width + $bit}]\]"
  }
  lassign [dict get $lane_pin_span $lane] from to
  set pitch [expr {min($lane_pin_pitch, $track * floor(($to - $from) / [llength $names] / $track))}]
  set x [expr {($from + $to - $pitch * ([llength $names] - 1)) / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
place_pins -hor_layers $pin_layer_east_west -ver_layers $pin_layer_north_south -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

# ROOT GATE
# The partition's root clock gate sits in the top row at the middle of the
# north edge, under the core_clk pin where the trunk's port tap ends.
foreach gate [first_clock_gates [[block] findNet $root_clock_port]] {
  place_in_row $gate $root_x [expr {$core_top - $row_height}]
  puts "Floorplan: root gate [$gate getName] at [format %.3f [microns [lindex [$gate getLocation] 0]]]"
}
