# VIEWS AT TWO CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one
# session, so that neither repair undoes the other.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat $env(SLOW_CELL_LIBS) $env(SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(FAST_CELL_LIBS) $env(SRAM_LIBS)] {
  read_liberty -corner fast $lib
}

# WIRES
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(LAYOUT_DONT_USE)
set_thread_count $env(THREADS)

proc save_stage {name} {
  write_db $::env(BLOCK_DIR)/$name.odb
  write_def $::env(BLOCK_DIR)/$name.def
}
