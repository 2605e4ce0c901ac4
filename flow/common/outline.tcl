# TOP OUTLINE
# The top's outline follows from its partitions' outline and a few fixed
# bands. Both levels read these figures: the top builds its floorplan from
# them, and the partition chooses its own width and height so that the top
# comes out about top_aspect wide to high, with its long side on the SerDes
# row (Architecture, Floorplan, "Outline at RTL freeze").
set top_aspect 2.0
set top_aspect_tolerance 0.1
set partition_count 4
# Partitions start on multiples of the M7 strap pitch, so that each is fed
# where its own power runs expect the top's straps.
set partition_grid 8.64
set partition_halo 2.16
# A channel carries the next partition's scan and test wires to its west edge.
set channel_min 4.32
set channel_max 12.0
# Rows under the partitions for the lane and TX PCS port buffers.
set south_rows 4.32
set trunk_channel 10.8
set side_margin 8.64
# Each port's transmitter stands in the north band between its two replay
# SRAMs, which are flush with the core's north edge.
set replay_master fakeram_256x128
set replay_halo 2.16
# Both levels step their outlines in 2.16 um (eight rows, 45 M4 tracks) and
# keep this margin between die and core.
set outline_step 2.16
set outline_margin 2.16

# The north band holds a replay SRAM, its halo on both sides and one step
# of rows on both sides.
proc north_band_height {} {
  set master [[ord::get_db] findMaster $::replay_master]
  if {$master eq "NULL"} {
    error "no master $::replay_master to size the north band"
  }
  set height [expr {[ord::dbu_to_microns [$master getHeight]]}]
  return [expr {$::outline_step * ceil(($height + 2 * ($::replay_halo + $::outline_step)) / $::outline_step - 1e-6)}]
}

# Die width and height of the top, partition pitch and channel for a
# partition die of the given size: the partitions in a row at the pitch,
# with a side margin at the west and east; under them the port buffer rows,
# over them the trunk channel and the north band.
proc top_outline {partition_width partition_height} {
  set pitch [expr {$::partition_grid * ceil(($partition_width + $::channel_min) / $::partition_grid - 1e-6)}]
  set channel [expr {$pitch - $partition_width}]
  set width [expr {2 * $::side_margin + ($::partition_count - 1) * $pitch + $partition_width}]
  set height [expr {2 * $::outline_margin + $::south_rows + $::partition_halo + $partition_height \
    + $::trunk_channel + [north_band_height]}]
  return [list $width $height $pitch $channel]
}
