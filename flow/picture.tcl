read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS) $env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells and macros without wires. Without a GUI only save_image's own
# display options take effect, and cells narrower than a pixel are not drawn,
# so the scale is fixed rather than the width.
save_image -resolution 0.125 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $env(PICTURE)
