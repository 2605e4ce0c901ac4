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

source flow/common/session.tcl
