source flow/common/corners.tcl
source flow/common/query.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/$env(BLOCK)/setup.tcl

read_db $env(BLOCK_DIR)/cts.odb
read_sdc $env(BLOCK_DIR)/cts.sdc
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# CLOCK TRUNK RULE
# Every clock net above the leaves keeps double spacing, against coupling
# on the long runs; the leaf nets keep the default rule, since they end on
# crowded register pins. Double width is not legal here: the width tables
# of M4 to M6 step from the least width to five times it.
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq "NULL"} continue
  set leaf 0
  foreach iterm [net_loads $net] {
    if {![is_buffer [$iterm getInst]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "Route: $trunk_nets clock trunk nets at double spacing"

# GLOBAL ROUTE
# It stops on any overflow, so that detailed routing starts only on a
# route that fits.
global_route -congestion_report_file $env(BLOCK_DIR)/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $env(BLOCK_DIR)/global_route.congestion.rpt
check_placement

estimate_parasitics -global_routing
report_stage global_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes slow > $env(BLOCK_DIR)/global_route.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -scenes fast > $env(BLOCK_DIR)/global_route.hold.txt

# Detailed routing starts only when setup misses by no more than
# route_setup_gate; extraction after it usually gains a little.
if {[sta::worst_slack -max] < -$route_setup_gate} {
  error "setup misses by [format %.1f [expr {-[sta::worst_slack -max]}]] ps at global route, more than $route_setup_gate ps"
}

save_stage global_route
