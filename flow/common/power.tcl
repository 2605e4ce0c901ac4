# The partition's M6 straps and the top's M7 straps share one pitch, so that
# every partition, wherever its column starts on a multiple of the pitch, is
# fed at the same crossings.
set strap_pitch 4.32
set strap_offset 1.08
set top_strap_pitch 8.64
set top_strap_offset 1.08

# FEED POINTS
# Where the top's M7 straps cross the block's M6 straps of the same net, as
# the block's own power runs count its supply.
proc write_feed_points {file} {
  set die [[block] getDieArea]
  set out [open $file w]
  foreach net {VDD VSS} shift {0 0.5} {
    set rows {}
    foreach swire [[[block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
        lappend rows [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
    set points {}
    for {set x [expr {$::top_strap_offset + $shift * $::top_strap_pitch}]} {$x < [microns [$die xMax]]} {set x [expr {$x + $::top_strap_pitch}]} {
      foreach y [lsort -real -unique $rows] {
        lappend points [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
    puts "Power: $net fed at [llength $points] crossings"
  }
  close $out
}
