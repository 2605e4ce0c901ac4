source flow/flat_netlists.tcl

# CONSTRAINTS
# The top's constraints of one mode, with each partition read as its
# netlist, so that they also bound the partitions' lane crossings.
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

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
