set design $env(BLOCK)
set corner $env(VIEW_CORNER)
set out $env(VIEW_DIR)
file mkdir $out

# VIEWS OF ONE CORNER
# Each corner has a session of its own: with several corners loaded, every
# model would get the slow corner's clock-to-output. A level that holds
# hardened blocks reads their abstracts and this corner's models.
source flow/common/views.tcl
read_corner_views $corner $env(VIEW_BLOCK_LEFS) $env(VIEW_BLOCK_LIBS)
read_db $env(BLOCK_DIR)/final.odb
read_spef $env(BLOCK_DIR)/final.spef

# CONSTRAINTS
# The flow mode leaves scan_en and test_mode free, so the model carries the
# arcs of both the functional and the shift clocks. set_driving_cell is
# skipped, because the model would count the port driver into every arc and
# the next level has its own drivers.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
# The constraints give CFG_CLK the lead that the top's trunk brings it at
# the pin. The model, the latencies and the mean arrivals count from the
# bare pins instead, since the top times its own trunk up to them.
unset_clock_latency -source [all_clocks]

# MODEL
# From the routed block with its extracted wires and its built trees,
# whose delays the model carries from each clock pin. The SRAMs have a
# typical view only, so figures through them are estimates.
report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# CLOCK LATENCIES
# A partition's latencies go to the top's tree, the integration notes and
# the hand-off. The top's are read flat across both levels instead, by the
# clock report.
if {$env(VIEW_LATENCIES)} {
  # Earliest and latest arrival at the registers and SRAMs from each clock
  # pin.
  with_output_to_variable latency { report_clock_latency -digits 1 }
  set file [open $out/${design}_$corner.latency.txt w]
  puts $file $latency
  close $file

  # The mean arrival at the registers behind each clock pin, midway between
  # early and late as the port budgets take it. The top balances its own
  # registers to the partition pin's arrival plus this mean: in func behind
  # core_clk and cfg_clk, and in shift behind scan_clk, which reaches every
  # register of the partition through its test muxes.
  set file [open $out/${design}_$corner.arrival.tcl w]
  foreach clock {CORE_CLK CFG_CLK SCAN_CLK} {
    puts $file [format "set partition_arrival(%s) %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $file

  # One row a clock pin, with the derates: the earliest and latest rising
  # edge at any register, latch or SRAM, and the mean over the registers.
  set file [open $out/${design}_$corner.latency.tsv w]
  puts $file [join {pin clock min_ps mean_ps max_ps} \t]
  foreach clock [lsort -dictionary [lmap item [all_clocks] { get_name $item }]] {
    set pin [get_full_name [get_property [get_clocks $clock] sources]]
    with_output_to_variable text { report_clock_latency -clock $clock -digits 1 }
    set rising [string first "rise -> rise" $text]
    if {$rising < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} [string range $text $rising end] -> early late]} {
      error "no rising-edge latency of $clock in:\n$text"
    }
    puts $file [join [list $pin $clock $early [format %.1f [mean_clock_arrival $clock]] $late] \t]
  }
  close $file
}

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, so the
# next level routes over it on the layers above alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
