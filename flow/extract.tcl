read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS) $env(EXTRACT_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $env(EXTRACT_DEF)

# VIA RESISTANCE
# The platform gives the cut layers' resistance with its wire figures, in
# the Liberty units that the cell libraries set.
foreach lib $env(SLOW_CELL_LIBS) {
  read_liberty $lib
}
source $env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# The platform has one set of rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
