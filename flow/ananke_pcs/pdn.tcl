# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the top's own rows, M5 and M6 straps at the
# partition's pitch and phase in the bands and channels around the
# partitions, and M7 straps over the whole die. The M7 straps are the top's
# supply pins, land on every partition's M6 pins, and are fed from the
# chip's M8. Offsets count from the core's corner, so the first strap in
# the core may be a VSS one.
set m7_offset [expr {fmod($top_strap_offset - $core_left + $top_strap_pitch, $top_strap_pitch)}]
set m7_first POWER
if {$m7_offset >= $top_strap_pitch / 2} {
  set m7_offset [expr {$m7_offset - $top_strap_pitch / 2}]
  set m7_first GROUND
}
set m56_offset [expr {fmod($strap_offset - $core_left + $strap_pitch, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - 0.12}] -offset $m56_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2 - 0.288}] -offset $m56_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -pitch $top_strap_pitch -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] \
  -offset $m7_offset -starts_with $m7_first -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITION GRID
# Only vias from the M7 straps down onto the partitions' M6 supply pins.
# West and east as the floorplan set the partitions' halos beside the channels
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $channel_halo $partition_halo $channel_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The replay SRAMs' supply pins are M4 bars across their width; the M5
# straps run over them and drop onto every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $replay_master -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# FEED POINTS
# The top is fed where the chip's M8 straps cross its M7 straps of the same
# net. We take the chip's M8 straps at chip_strap_pitch, VDD and VSS halfway
# apart; the points go to the integration notes and to the power sources of
# the top's sign-off. This replaces the partition's feed points at the
# crossings of M7 over M6.
set chip_strap_pitch 17.28
set chip_strap_offset 4.32

proc write_feed_points {file} {
  set die [[block] getDieArea]
  set out [open $file w]
  foreach net {VDD VSS} shift {0 0.5} {
    set straps {}
    foreach swire [[[block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
        lappend straps [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] [microns [$wire yMin]] [microns [$wire yMax]]]
      }
    }
    set points {}
    for {set y [expr {$::chip_strap_offset + $shift * $::chip_strap_pitch}]} {$y < [microns [$die yMax]]} {set y [expr {$y + $::chip_strap_pitch}]} {
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        if {$y >= $bottom && $y <= $top} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
    puts "Power: $net fed at [llength $points] crossings of M8 over [llength $straps] M7 straps"
  }
  close $out
}
