read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS) $env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells and macros, and the signal and clock wires of a routed layout.
# Without a GUI only save_image's own display options take effect, and cells
# narrower than a pixel are not drawn, so the scale is fixed rather than the
# width.
set wires [expr {[info exists env(PICTURE_WIRES)] && $env(PICTURE_WIRES)}]
save_image -resolution 0.125 \
  -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $env(PICTURE)
