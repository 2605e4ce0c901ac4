source flow/common/corners.tcl
source flow/common/query.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/parasitics.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/global_route.odb
read_sdc $env(BLOCK_DIR)/cts.sdc
set_routing_layers -signal $routing_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $env(BLOCK_DIR)/route.drc.rpt -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1] -verbose 1

# ANTENNAS
# The platform's technology file has no antenna rules, so this only
# confirms that nothing is found.
set antennas [check_antennas -report_file $env(BLOCK_DIR)/route.antenna.rpt]
puts "Route: $antennas antenna violations"

# FILL AND CHECKS
set markers [finish_routing $env(BLOCK_DIR)/route.drc.rpt]
puts "Route: $markers router violations"

save_stage route
extract_routed route
read_parasitics route
report_stage route
if {$markers > 0} {
  error "$markers router violations, see $env(BLOCK_DIR)/route.drc.rpt"
}
