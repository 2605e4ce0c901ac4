# VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(SLOW_CELL_LIBS) $env(SRAM_LIBS)] {
  read_liberty $lib
}

source flow/common/session.tcl
