set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

set core_period 888.889
set cfg_period [expr {2 * $core_period}]
set lane_period 1241.1
set scan_period 4000.0
set lane_count 16
set lane_width 32
set neighbour_latency 560.0

# The crossbar and the TX PCS clock their registers at the 560 ps cap; ours
# arrive earlier, so budgets grow by the difference once a tree exists. Both
# trees scale with the corner as our own does, so the cap is scaled by our
# tree's ratio to SS: 0.645 at FF, as measured on the routed partition, and
# 0.80 at TT, taken between them. The flow reads these constraints at the
# slow corner.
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

proc port_lead {clock} {
  set arrival [mean_clock_arrival $clock]
  if {$arrival <= 0.0} {
    return 0.0
  }
  return [expr {max(0.0, [corner_scale] * $::neighbour_latency - $arrival)}]
}

# The partitions are timed by their Liberty models in the top's own runs and
# by their netlists in a flat run, where their inner lane crossings need the
# bounds below as well.
set partitions_flat [expr {[llength [get_lib_cells -quiet */rx_port]] == 0}]

# PORTS BY INTERFACE
set xbar_input_names {xbar_rx_credit* xbar_tx_valid* xbar_tx_flit*}
set xbar_output_names {xbar_rx_valid* xbar_rx_flit* xbar_rx_error* xbar_tx_credit*}
set pcs_input_names {pcs_tx_credit*}
set pcs_output_names {pcs_tx_valid* pcs_tx_flit*}
set axi_input_names {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}
set axi_output_names {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}
set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_lane_rst_n*}]

# CLOCKS
if {$sdc_mode ne "shift"} {
  create_clock -name CORE_CLK -period $core_period [get_ports core_clk]

  # CFG_CLK is defined on the buffer behind the divider flop, because the tree
  # builder fails on a generated clock at a register's own output.
  create_generated_clock -name CFG_CLK -source [get_ports core_clk] -master_clock CORE_CLK -divide_by 2 \
    [get_pins u_clock_ctrl.u_cfg_clk_buf/Y]

  # The AXI master runs on the forwarded clock, so its ports count from this pin.
  create_generated_clock -name CFG_CLK_OUT -source [get_pins u_clock_ctrl.u_cfg_clk_buf/Y] -master_clock CFG_CLK \
    -divide_by 1 [get_ports cfg_clk_out]

  for {set lane 0} {$lane < $lane_count} {incr lane} {
    create_clock -name RX_LANE_CLK$lane -period $lane_period [get_ports "rx_lane_clk\[$lane\]"]
  }
}
if {$sdc_mode ne "func"} {
  create_clock -name SCAN_CLK -period $scan_period [get_ports scan_clk]
}
if {$sdc_mode eq "shift"} {
  # In shift the CFG_CLK test mux forwards the scan clock to the AXI master.
  create_generated_clock -name SCAN_CLK_OUT -source [get_ports scan_clk] -master_clock SCAN_CLK \
    -divide_by 1 [get_ports cfg_clk_out]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
if {$sdc_mode eq "func"} {
  # Functional clocks pass both test muxes
  set_case_analysis 0 [get_ports test_mode]
  # Scan flops take D, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # The tester holds the scan clock low outside shift
  set_case_analysis 0 [get_ports scan_clk]
}
if {$sdc_mode eq "shift"} {
  # SCAN_CLK reaches every register through the test muxes
  set_case_analysis 1 [get_ports test_mode]
  # Scan flops take SI, every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
  # The test muxes shut out the functional clocks in shift
  set_case_analysis 0 [get_ports {core_clk rx_lane_clk*}]
}
if {$sdc_mode eq "flow"} {
  # With test_mode left free every test mux passes the scan clock and the
  # functional clock. The two sets never run together.
  set_clock_groups -logically_exclusive -group [get_clocks SCAN_CLK] \
    -group [get_clocks {CORE_CLK CFG_CLK CFG_CLK_OUT RX_LANE_CLK*}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
# Only the SRAMs' typical views exist, so they carry the wider derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]

# CORE_CLK: CROSSBAR, TX PCS AND SCAN PORTS
if {$sdc_mode ne "shift"} {
  set core_lead [port_lead CORE_CLK]

  set xbar_inputs [get_ports $xbar_input_names]
  set xbar_outputs [get_ports $xbar_output_names]
  set_input_delay {*}[at_mean_arrival CORE_CLK] -max [expr {445 + $core_lead}] $xbar_inputs
  set_input_delay {*}[at_mean_arrival CORE_CLK] -min 0 $xbar_inputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -max 445 $xbar_outputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -min [expr {0 - [hold_lead $core_lead]}] $xbar_outputs

  set pcs_inputs [get_ports $pcs_input_names]
  set pcs_outputs [get_ports $pcs_output_names]
  set_input_delay {*}[at_mean_arrival CORE_CLK] -max [expr {355 + $core_lead}] $pcs_inputs
  set_input_delay {*}[at_mean_arrival CORE_CLK] -min 0 $pcs_inputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -max 355 $pcs_outputs
  set_output_delay {*}[at_mean_arrival CORE_CLK] -min [expr {0 - [hold_lead $core_lead]}] $pcs_outputs

  # Every chain starts and ends on a CORE_CLK register, so outside shift the
  # scan ports are given the crossbar's budget.
  set_input_delay {*}[at_mean_arrival CORE_CLK] -max [expr {445 + $core_lead}] [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival CORE_CLK] -min 0 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival CORE_CLK] -max 445 [get_ports scan_out*]
  set_output_delay {*}[at_mean_arrival CORE_CLK] -min [expr {0 - [hold_lead $core_lead]}] [get_ports scan_out*]

  # scan_in reaches only scan flops' SI pins, which scan_en = 0 deselects, and
  # scan_out is read only in shift, where SCAN_CLK times both at 4 ns. Their
  # hold checks stay.
  set_false_path -setup -from [get_clocks CORE_CLK] -through [get_ports scan_in*]
  # scan_out is not observed outside shift (reason above)
  set_false_path -setup -through [get_ports scan_out*] -to [get_clocks CORE_CLK]
}

# CFG_CLK: AXI4-LITE
# The master takes the divided clock's phase from cfg_clk_out, so it is not
# built to the 560 ps cap and the budgets get no lead. They count from our
# mean CFG_CLK arrival, as the port limits state.
if {$sdc_mode ne "shift"} {
  set axi_inputs [get_ports $axi_input_names]
  set axi_outputs [get_ports $axi_output_names]
  set_input_delay {*}[at_mean_arrival CFG_CLK] -max 980 $axi_inputs
  set_input_delay {*}[at_mean_arrival CFG_CLK] -min 0 $axi_inputs
  set_output_delay {*}[at_mean_arrival CFG_CLK] -max 980 $axi_outputs
  set_output_delay {*}[at_mean_arrival CFG_CLK] -min 0 $axi_outputs

  # The slave's handshake outputs are gated by the core-side register that
  # requests the cfg reset. It changes only on the core edges that raise
  # CFG_CLK, or while CFG_CLK stands still, and the next core edge never
  # raises CFG_CLK (an assertion in clock_ctrl checks both). Its paths to the
  # outputs therefore have a whole CFG_CLK period from launch to capture, and
  # hold is checked at the launch edge.
  set gated_axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rresp*}]
  set_multicycle_path 2 -setup -start -from [get_cells u_clock_ctrl.cfg_rst_n_port*] -to $gated_axi_outputs
  set_multicycle_path 1 -hold -start -from [get_cells u_clock_ctrl.cfg_rst_n_port*] -to $gated_axi_outputs
}

# RX_LANE_CLK: LANE DATA AT THE PIN
if {$sdc_mode ne "shift"} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set lane_data {}
    for {set bit [expr {$lane_width * $lane}]} {$bit < $lane_width * ($lane + 1)} {incr bit} {
      lappend lane_data "rx_lane_data\[$bit\]"
    }
    set_input_delay -clock RX_LANE_CLK$lane -max 500 [get_ports $lane_data]
    set_input_delay -clock RX_LANE_CLK$lane -min 60 [get_ports $lane_data]
  }
}

# SCAN_CLK: SHIFT
if {$sdc_mode ne "func"} {
  set scan_budget [expr {$scan_period / 4}]
  set shift_input_names {scan_in* scan_en}
  set shift_output_names {scan_out*}
  if {$sdc_mode eq "shift"} {
    lappend shift_input_names {*}$xbar_input_names {*}$pcs_input_names {*}$axi_input_names rx_lane_data*
    lappend shift_output_names {*}$xbar_output_names {*}$pcs_output_names {*}$axi_output_names
  }
  # The flow also times the lane data and the AXI ports in shift, so that
  # hold repair sees the tester's budgets there; both have setup to spare in
  # their own clocks. The crossbar and TX PCS ports are left out, because
  # their shift hold padding would lie on the core clock's tightest paths.
  if {$sdc_mode eq "flow"} {
    lappend shift_input_names {*}$axi_input_names rx_lane_data*
    lappend shift_output_names {*}$axi_output_names
  }
  set shift_inputs [get_ports $shift_input_names]
  set shift_outputs [get_ports $shift_output_names]
  # The tester's budgets count from the scan clock's mean arrival at the
  # registers, as every other port's do.
  set_input_delay {*}[at_mean_arrival SCAN_CLK] -max $scan_budget -add_delay $shift_inputs
  set_input_delay {*}[at_mean_arrival SCAN_CLK] -min 0 -add_delay $shift_inputs
  set_output_delay {*}[at_mean_arrival SCAN_CLK] -max $scan_budget -add_delay $shift_outputs
  set_output_delay {*}[at_mean_arrival SCAN_CLK] -min 0 -add_delay $shift_outputs
}

# The partitions' models check test_mode at their lane clock muxes. The
# tester sets it before a test and holds it, so in the flow it counts from
# the scan clock's edge with no delay outside, and the die-wide wire to the
# farthest mux has the rest of the half period.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}[at_mean_arrival SCAN_CLK] -max 0 [get_ports test_mode]
  set_input_delay {*}[at_mean_arrival SCAN_CLK] -min 0 [get_ports test_mode]
}

# RESETS
if {$sdc_mode eq "shift"} {
  set_input_delay 0 -clock SCAN_CLK $reset_inputs
} else {
  # cfg_rst_n is first caught on the core clock, in clock_ctrl
  set_input_delay 0 -clock CORE_CLK [get_ports {core_rst_n cfg_rst_n}]
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set_input_delay 0 -clock RX_LANE_CLK$lane [get_ports "rx_lane_rst_n\[$lane\]"]
  }
}

# The resets are asynchronous pins, each caught by a two-flop synchronizer in
# every domain that uses it, here and in the partitions. The bound keeps the
# pin-to-synchronizer wire within one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# No hold check on an asynchronous reset pin
set_false_path -hold -from $reset_inputs

# LANE CROSSINGS
# Each lane clock is asynchronous to the core. Inside the partitions only
# Gray-coded FIFO pointers and synchronized flags cross, and a bound of one
# core period keeps the bits of a pointer within one sample of the
# synchronizer. The partitions' models carry no such path, so the bounds are
# set only when the partitions are read flat.
if {$sdc_mode ne "shift" && $partitions_flat} {
  for {set lane 0} {$lane < $lane_count} {incr lane} {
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
