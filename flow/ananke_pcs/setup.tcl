set design ananke_pcs

# PARTITION VIEWS
# The routed partition's abstract and its timing models. A session with both
# corners takes each corner's own model, since the slow one would give hold
# at FF the slow clock-to-output.
set partition_master rx_port
set block_lefs [list $env(BLOCK_DIR)/abstract/rx_port.lef]
set block_libs [dict create slow $env(BLOCK_DIR)/abstract/rx_port_slow.lib fast $env(BLOCK_DIR)/abstract/rx_port_fast.lib]
read_lef [lindex $block_lefs 0]
if {[info exists scene_corners]} {
  foreach corner $scene_corners {
    read_liberty [dict get $block_libs $corner]
  }
} elseif {[sta::multi_corner]} {
  read_liberty -corner slow [dict get $block_libs slow]
  read_liberty -corner fast [dict get $block_libs fast]
} else {
  read_liberty [dict get $block_libs slow]
}

# FLOORPLAN
# Outline, bands and macro origins step in 2.16 um, eight rows and 45 M4
# tracks, as in the partition.
source flow/common/outline.tcl
set floorplan_step $outline_step
set core_margin $outline_margin
set site asap7sc7p5t
# axi_slave and clock_ctrl west of port 0's replay SRAMs
set west_zone 21.6

# REPLAY SRAMS
set sram_halo $replay_halo
set macro_orients {R0 MY}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24
# Rows shorter than this beside a macro would get no tap, so they are dropped.
set row_min_width 14

# PINS
set lane_pin_layer M5
set pcs_pin_layer M7
set xbar_rx_pin_layer M5
set xbar_tx_pin_layer M7
set west_pin_layer M4
set west_pins {axi_* cfg_clk_out core_clk core_rst_n cfg_rst_n scan_clk test_mode scan_en scan_in* scan_out*}
# The TX PCS credit enters on the south edge, about 185 um below its
# transmitter, so its first register stands in the rows under its pin.
set pin_registers {}
for {set port 0} {$port < $partition_count} {incr port} {
  lappend pin_registers "u_gbn$port.pcs_credit_in*" "pcs_tx_credit\[$port\]"
}

# POWER GRID
# M7 straps at the common top pitch, VDD and VSS halfway apart; pins on M7
# keep this far from a strap's edge.
set top_strap_width 0.544
set strap_clearance 0.2

# ROUTING
set top_layer M7
set routing_layers M2-M7
set clock_layers M4-M7

# CLOCKS
set test_clock_ports {scan_clk test_mode}
set root_clock_port core_clk
set asynchronous_inputs {core_rst_n cfg_rst_n rx_lane_rst_n*}

# TRUNK
# At the slow corner a trunk stage costs about 45 ps, so stages stand about
# 155 um apart: closer ones (100 um) and clock inverters both came out
# slower at placement.
set clock_path_flavour SL
set trunk_buffer BUFx12f_ASAP7_75t_$clock_path_flavour
set trunk_repeat 160.0

# SCAN
set scan_chains 4
set scan_port_offset 16
set scan_enable_port scan_en
set lockup_cell DLLx1_ASAP7_75t_R
set chain_end_clock core_clk

# PLACEMENT
set place_density 0.60
set slvt_share_limit 0.25

# CLOCK TREE
# Trees grow below the trunk's eight tap nets and the four retry gates only,
# so the trunk stays as placed. They are estimated on M5, as the partition's.
set clock_estimate_layer M5
set functional_clock_ports {}
# The transmitters' registers spread over the whole north band. Leaves of
# at most 20 um and 80 ps of slew at SS keep their clock pins sharp; sign-off
# holds them to 60 ps at TT.
set cts_args {-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -sink_clustering_size 32 -sink_clustering_max_diameter 20 -max_slew 80}
set macro_clock_pins {clk}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_levels 3
set balance_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_port scan_clk
set port_clock_buffer BUFx16f_ASAP7_75t_SL
set balance_stage_limit 16
# In shift the top's registers are set this much after the partitions' mean
# at SS. The flow repairs hold on the paths from the partitions into the
# top's registers, but its constraints leave out the tester's inputs into
# the partitions (xbar_rx_credit): balanced to the mean, they kept -1.0 ps
# at FF in the top's own view-based timing, and the paths the other way
# +7.5 ps. A stage of the chain took about 5 ps at SS when placed and
# 9.5 ps at FF when routed (run record ananke_pcs shift balance).
set shift_hold_lead 5
# Registers clocked ahead of the balance chain
set intake_registers {u_gbn*.intake_flit* u_gbn*.intake_arrived* u_gbn*.pcs_credit_in*}

# TIMING REPAIR
set setup_margin 10
set hold_margin 10
# Delay cells for hold, barred elsewhere with the other weak cells
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING
set routing_adjustment 0.25
# Global route came within 21.2 ps on commit c821b14 (run record ananke_pcs
# timing closure at the ports); what is left goes to the ECO stage.
set route_setup_gate 50
# The ECO stage repairs what extraction of the routed wires shows, and
# since its scenes read the routed layout as the sign-off does, only the
# ends that miss. Each change routes nets again: with 5 ps of margin on both
# checks the first ECO of the 2:1 top changed 6,689 nets, routed 14,118
# again, and took func setup at SS from -0.3 to -22.8 ps on the TX PCS
# outputs, whose wires cross the partitions. The flow's scenes and
# OpenROAD differed by up to 1.6 ps on the routed tops of that outline, so
# a layout whose worst slack stays within eco_tolerance is left as it is.
set eco_setup_margin 0
# Just under 0, so that hold repair leaves ends alone that meet hold by a
# little (it pads those at a margin of 0 or more).
set eco_hold_margin -0.01
set eco_tolerance 2.0
# A delay cell (HB1xp67 to HB4xp67) drives at most this far, in um of
# Manhattan distance to its farthest load: 82 um reached 450 ps of slew at SS.
set hold_cell_reach 25
# The buffer that takes such a wire where the delay cell cannot reach its loads
set wire_buffer BUFx4f_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
