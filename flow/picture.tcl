read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS) $env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Cells and macros over the power grid, without the signal wires.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 1200 $env(PICTURE)
