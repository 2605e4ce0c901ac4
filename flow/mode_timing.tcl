source flow/common/views.tcl
set timing_mode $env(TIMING_MODE)
set timing_corner $env(TIMING_CORNER)

# ONE MODE AT ONE CORNER
# The final layout with its extracted wires and the mode's own constraints,
# as the sign-off times it: one corner in a session, and the constraints
# read after the wires, so that the port budgets count from the routed mean
# clock arrival at that corner. It runs in OpenROAD, whose timer the
# sign-off uses: on the routed partition the layout tool's timer read an
# output 12.5 ps worse than OpenROAD's on the same wires and constraints,
# because it takes another arrival of a port delay's reference pin.
read_corner_views $timing_corner $env(TIMING_BLOCK_LEFS) $env(TIMING_BLOCK_LIBS)
read_def $env(BLOCK_DIR)/final.def
set_thread_count $env(TIMING_THREADS)
read_spef $env(BLOCK_DIR)/final.spef
set ::SIGNOFF_ROLE $timing_corner
set ::clock_tree_built 1
read_sdc $env(TIMING_SDC)
set_propagated_clock [all_clocks]

# REPORTS
set report $env(BLOCK_DIR)/timing/${timing_mode}_$timing_corner
write_sdc $report.sdc
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.hold.txt
set mean_clock [expr {$timing_mode eq "shift" ? "SCAN_CLK" : "CORE_CLK"}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set figures [format "Timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %s mean arrival %.1f ps" \
  $timing_mode $timing_corner $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min] $mean_clock \
  [mean_clock_arrival $mean_clock]]
puts $figures

# REGIONAL GATES
# Setup and hold slack of each regional clock gate's enable.
foreach gate [get_cells -quiet *_gate.u_icg] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to $enable]
    lappend slacks [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "no path"}]
  }
  append figures [format "\nGate: %s %s %s setup %s, hold %s" [get_full_name $gate] $timing_mode $timing_corner {*}$slacks]
}
if {$setup < 0 || $hold < 0} {
  append figures "\nTiming: $timing_mode $timing_corner misses"
}
set file [open $report.txt w]
puts $file $figures
close $file
