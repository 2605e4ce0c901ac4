set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

set core_period 888.889
set cfg_period 1777.778
set lane_period 1241.1
set scan_period 4000.0
set neighbour_latency 560.0
set trunk_latency 278.3
# The top's share of the crossbar budget: about 100 um of wire and two
# buffers between our north pins and the die's north pins (SS, derated).
set top_crossbar_share 120.0

# The crossbar's registers sit at the 560 ps cap from the top's clock pin,
# and the top's trunk takes 278.3 ps of that to reach our core_clk pin (SS,
# derated, port 0, the latest of the routed 561.60 x 280.80 um top, run
# record ananke_pcs outline at 2:1). Both trees scale with the corner as our
# own does, so the lead is scaled by our tree's ratio to SS: 0.645 at FF, as
# measured on the routed partition, and 0.80 at TT, taken between them.
# The flow reads these constraints at the slow corner.
proc corner_scale {} {
  set role slow
  if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
  }
  return [dict get {slow 1.0 typical 0.80 fast 0.645} $role]
}

# The flow reads these constraints once, at the slow corner, and repairs
# hold at the fast one, where our trees and the neighbours' run at about
# 0.645 of their slow delay. Its hold budgets therefore take the lead scaled
# to the fast corner; a sign-off session reads them at its own corner.
proc hold_lead {lead} {
  if {[info exists ::SIGNOFF_ROLE]} {
    return $lead
  }
  return [expr {[dict get {slow 1.0 typical 0.80 fast 0.645} fast] * $lead}]
}

proc crossbar_lead {} {
  set arrival [mean_clock_arrival CORE_CLK]
  if {$arrival <= 0.0} {
    return 0.0
  }
  set outside [expr {[corner_scale] * ($::neighbour_latency - $::trunk_latency)}]
  return [expr {max(0.0, $outside - $arrival)}]
}

# CLOCKS
# CFG_CLK is CORE_CLK divided by two at the top, so both rise together and
# the paths between them are timed.
if {$sdc_mode ne "shift"} {
  create_clock -name CORE_CLK -period $core_period [get_ports core_clk]
  create_clock -name CFG_CLK -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
  for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name RX_LANE_CLK$lane -period $lane_period [get_ports "rx_lane_clk\[$lane\]"]
  }
}
if {$sdc_mode ne "func"} {
  create_clock -name SCAN_CLK -period $scan_period [get_ports scan_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
if {$sdc_mode eq "func"} {
  # Functional clocks reach every register
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops take D, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the scan clock low outside shift
  set_case_analysis 0 [get_ports scan_clk]
}
if {$sdc_mode eq "shift"} {
  # SCAN_CLK reaches every register through the clock muxes
  set_case_analysis 1 [get_ports test_mode]
  # Scan flops take SI, every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
  # The clock muxes shut out the functional clocks in shift
  set_case_analysis 0 [get_ports {core_clk cfg_clk rx_lane_clk*}]
}
if {$sdc_mode eq "flow"} {
  # The scan clock replaces every functional clock behind the partition's
  # clock muxes, which test_mode left free lets both through. The two sets
  # never run together.
  set_clock_groups -logically_exclusive -group [get_clocks SCAN_CLK] \
    -group [get_clocks {CORE_CLK CFG_CLK RX_LANE_CLK*}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The top's wires load an output pin with more than the budget's 4 fF, and
# hold repair had turned 125 output buffers into delay cells, which the top
# then read as 446 ps from the clock to the pin. The flow keeps a driver at
# every output that holds its edge within 60 ps.
if {$sdc_mode eq "flow"} {
  set_max_transition 60 [all_outputs]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# CFG_CLK AT ITS PIN
# The top divides CFG_CLK from CORE_CLK at its trunk root, and the divider
# flop, its output stage and CFG_CLK's own test mux bring cfg_clk later to
# our pin than CORE_CLK reaches core_clk: by 123.1 to 136.9 ps at SS,
# derated, at the clock steps of two builds of the top (run record
# partition core and CFG_CLK lead). The middle of that range is taken, so
# that neither the hold checks into our CFG_CLK registers nor those out of
# them rest on more than half of it. It is CFG_CLK's source latency, scaled
# with the corner as the crossbar's lead is. Timed from bare pins, hold
# repair would delay the register bus's paths into the core by the whole
# lead, which the top, that brings it, would then lose from their setup.
set cfg_pin_lead 130.0
if {$sdc_mode ne "shift"} {
  set_clock_latency -source [hold_lead [expr {[corner_scale] * $cfg_pin_lead}]] [get_clocks CFG_CLK]
}

# CORE_CLK: CROSSBAR, LINK AND SCAN PORTS
if {$sdc_mode ne "shift"} {
  set core_lead [crossbar_lead]
  set xbar_inputs [get_ports xbar_rx_credit]
  set xbar_outputs [get_ports {xbar_rx_valid xbar_rx_flit* xbar_rx_error}]
  set_input_delay {*}[at_mean_arrival CORE_CLK] -max [expr {445 + $top_crossbar_share + $core_lead}] $xbar_inputs
  set_input_delay {*}[at_mean_arrival CORE_CLK] -min 0 $xbar_inputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -max [expr {445 + $top_crossbar_share}] $xbar_outputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -min [expr {0 - [hold_lead $core_lead]}] $xbar_outputs

  # Acknowledgments go to the transmitter in the top's north band, and its
  # link_running comes back; we keep half the period and the top has the
  # other half. The top balances its registers to ours, so these ports take
  # no lead.
  set link_outputs [get_ports {link_rseq* link_ack* link_init* link_port_enable}]
  set_output_delay {*}[at_mean_arrival CORE_CLK] -max 445 $link_outputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -min 0 $link_outputs
  set_input_delay {*}[at_mean_arrival CORE_CLK] -max 445 [get_ports link_running]
  set_input_delay {*}[at_mean_arrival CORE_CLK] -min 0 [get_ports link_running]

  # Every chain starts and ends on a CORE_CLK register, so outside shift the
  # scan ports are given the link ports' budget.
  set_input_delay {*}[at_mean_arrival CORE_CLK] -max 445 [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival CORE_CLK] -min 0 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival CORE_CLK] -max 445 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival CORE_CLK] -min 0 [get_ports scan_out*]

  # scan_in reaches only scan flops' SI pins, which scan_en = 0 deselects, and
  # scan_out is read only in shift, where SCAN_CLK times both at 4 ns. Their
  # hold checks stay.
  set_false_path -setup -from [get_clocks CORE_CLK] -through [get_ports scan_in*]
  # scan_out is not observed outside shift (reason above)
  set_false_path -setup -through [get_ports scan_out*] -to [get_clocks CORE_CLK]
}

# CFG_CLK: REGISTER BUS
# The register bus runs to the AXI slave at the top, whose tree is balanced
# to ours, so it takes no lead.
if {$sdc_mode ne "shift"} {
  set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
  set cfg_outputs [get_ports {cfg_ready cfg_rdata*}]
  set cfg_budget [expr {$cfg_period / 2}]
  set_input_delay {*}[at_mean_arrival CFG_CLK] -max $cfg_budget $cfg_inputs
  set_input_delay {*}[at_mean_arrival CFG_CLK] -min 0 $cfg_inputs
  set_output_delay {*}[at_mean_arrival CFG_CLK] -max $cfg_budget $cfg_outputs
  set_output_delay {*}[at_mean_arrival CFG_CLK] -min 0 $cfg_outputs
}

# RX_LANE_CLK: LANE DATA AT THE PIN
if {$sdc_mode ne "shift"} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set lane_data {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
      lappend lane_data "rx_lane_data\[$bit\]"
    }
    set_input_delay -clock RX_LANE_CLK$lane -max 500 [get_ports $lane_data]
    set_input_delay -clock RX_LANE_CLK$lane -min 60 [get_ports $lane_data]
  }
}

# SCAN_CLK: SHIFT
if {$sdc_mode ne "func"} {
  set scan_budget [expr {$scan_period / 4}]
  # In shift the tester drives every input and reads every output. The
  # flow's constraints give them the same budgets, so that hold repair sees
  # the tester's inputs into registers that the scan clock reaches late.
  set shift_inputs [get_ports {scan_in* scan_en xbar_rx_credit cfg_valid cfg_write cfg_addr* cfg_wdata* rx_lane_data* link_running}]
  set shift_outputs [all_outputs]
  # The tester's budgets count from the scan clock's mean arrival at the
  # registers, as every other port's do.
  set_input_delay {*}[at_mean_arrival SCAN_CLK] -max $scan_budget -add_delay $shift_inputs
  set_input_delay {*}[at_mean_arrival SCAN_CLK] -min 0 -add_delay $shift_inputs
  set_output_delay {*}[at_mean_arrival SCAN_CLK] -max $scan_budget -add_delay $shift_outputs
  set_output_delay {*}[at_mean_arrival SCAN_CLK] -min 0 -add_delay $shift_outputs
}

# RESETS
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_lane_rst_n*}]
if {$sdc_mode eq "shift"} {
  set_input_delay 0 -clock SCAN_CLK $reset_inputs
} else {
  set_input_delay 0 -clock CORE_CLK [get_ports core_rst_n]
  set_input_delay 0 -clock CFG_CLK [get_ports cfg_rst_n]
  for {set lane 0} {$lane < 4} {incr lane} {
    set_input_delay 0 -clock RX_LANE_CLK$lane [get_ports "rx_lane_rst_n\[$lane\]"]
  }
}

# The resets are asynchronous pins, each caught by a two-flop synchronizer in
# every domain that uses it. The bound keeps the pin-to-synchronizer wire
# within one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# No hold check on an asynchronous reset pin
set_false_path -hold -from $reset_inputs

# LANE CROSSINGS
# Each lane clock is asynchronous to the core. Only Gray-coded FIFO pointers
# and synchronized flags cross, and a bound of one core period keeps the bits
# of a pointer within one sample of the synchronizer.
if {$sdc_mode ne "shift"} {
  for {set lane 0} {$lane < 4} {incr lane} {
    # Write pointer and lane flags into the core
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks RX_LANE_CLK$lane] -to [get_clocks CORE_CLK]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks RX_LANE_CLK$lane] -to [get_clocks CORE_CLK]
    # Read pointer and flush request into the lane
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks RX_LANE_CLK$lane]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks RX_LANE_CLK$lane]
  }
}
