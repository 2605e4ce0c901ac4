source flow/flat_netlists.tcl

# CONSTRAINTS
# The top's constraints of one mode, with each partition read as its
# netlist, so that they also bound the partitions' lane crossings.
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The layout tool's timer takes the CFG_CLK test mux for a clock gate in
# shift and checks the divider's output against the scan clock's other edge.
# With test_mode at 1 the mux cell gives scan & (scan | divider), which is
# the scan clock whatever the divider does, so the check is false; the
# sign-off's timer infers none there, and it is disabled on that cell.
set cfg_mux [get_cells -of_objects [get_pins -of_objects [get_nets clock_trunk_cfg_source] -filter "direction == output"]]
if {[llength $cfg_mux] != 1} {
  error "no single driver of clock_trunk_cfg_source"
}
set_disable_inferred_clock_gating $cfg_mux

# REPORTS
set report $env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figures [format "Flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $flat_mode $flat_corner $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
puts $figures
set file [open $report.txt w]
puts $file $figures
close $file

if {$setup < 0 || $hold < 0} {
  puts "Flat: $flat_mode $flat_corner misses timing"
  exit 1
}
