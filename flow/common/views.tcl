# VIEWS OF ONE CORNER
# A session of one corner reads the technology, the cells and SRAMs, and the
# hardened blocks' abstracts with their timing models of that corner.
proc read_corner_views {corner {block_lefs {}} {block_libs {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $block_lefs] {
    read_lef $lef
  }
  set cell_libs [dict get [list slow $::env(SLOW_CELL_LIBS) typical $::env(TYPICAL_CELL_LIBS) fast $::env(FAST_CELL_LIBS)] $corner]
  foreach lib [concat $cell_libs $::env(SRAM_LIBS) $block_libs] {
    read_liberty $lib
  }
}
