set corner $env(VIEW_CORNER)
set out $env(VIEW_DIR)
file mkdir $out

# VIEWS OF ONE CORNER
# Each corner has a session of its own: with several corners loaded, every
# model would get the slow corner's clock-to-output.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(SRAM_LEFS)] {
  read_lef $lef
}
set cell_libs [dict get [list slow $env(SLOW_CELL_LIBS) typical $env(TYPICAL_CELL_LIBS) fast $env(FAST_CELL_LIBS)] $corner]
foreach lib [concat $cell_libs $env(SRAM_LIBS)] {
  read_liberty $lib
}
read_db $env(BLOCK_DIR)/final.odb
read_spef $env(BLOCK_DIR)/final.spef
set_thread_count $env(THREADS)

# CONSTRAINTS
# The flow mode leaves scan_en and test_mode free, so the model carries the
# arcs of both the functional and the shift clocks. set_driving_cell is
# skipped, because the model would count the port driver into every arc and
# the top has its own drivers.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# MODEL
# From the routed partition with its extracted wires and its built trees,
# whose delays the model carries from each clock pin. The SRAMs have a
# typical view only, so figures through them are estimates.
report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name rx_port_$corner -cell_name rx_port $out/rx_port_$corner.lib

# CLOCK LATENCIES
# Earliest and latest arrival at the registers and SRAMs from each clock
# pin, for the top's tree and the integration notes.
with_output_to_variable latency { report_clock_latency -digits 1 }
set file [open $out/rx_port_$corner.latency.txt w]
puts $file $latency
close $file

# The mean arrival at the registers behind each clock pin, midway between
# early and late as the port budgets take it. The top balances its own
# registers to the partition pin's arrival plus this mean: in func behind
# core_clk and cfg_clk, and in shift behind scan_clk, which reaches every
# register of the partition through its test muxes.
set file [open $out/rx_port_$corner.arrival.tcl w]
foreach clock {CORE_CLK CFG_CLK SCAN_CLK} {
  puts $file [format "set partition_arrival(%s) %.1f" $clock [mean_clock_arrival $clock]]
}
close $file

# ABSTRACT
# Every layer that the partition uses is blocked over its whole area, so the
# top routes over it on M7 alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rx_port.lef
}
