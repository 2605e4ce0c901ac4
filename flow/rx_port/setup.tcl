set design rx_port

# FLOORPLAN
# Standard cells and SRAMs fill this share of the core on the final layout
# (fill and taps aside).
set utilization 0.54
# The final layout's standard cells against the synthesized cells with
# their scan twins: 9,494.4 um2 (the partition's sixth whole sign-off run,
# layout of commit cfe5257) over 8,360.5 um2 of cells and 612.3 um2 of scan
# growth at that layout's floorplan. The tree, timing repair, hold cells and
# port buffers make up the difference.
set cell_growth 1.058
# The final layout's standard cells against those at the end of placement
# (9,277.6 um2 on the same layout): what CI's placed check allows for.
set placed_growth 1.023
# The final utilization may stand this far either side of the target.
set utilization_tolerance 0.005
# Taps, port buffers, the scan_en tree and repair may add this much by the
# end of placement.
set utilization_ceiling 0.60
# Outline, margin and SRAM origins step in 2.16 um: eight rows and 45 M4
# tracks, so that rows, taps and the SRAMs' M4 pins stay on the same grid.
# The partition's width and height are chosen so that the top comes out at
# its aspect (flow/common/outline.tcl).
source flow/common/outline.tcl
set floorplan_step $outline_step
set core_margin $outline_margin
set site asap7sc7p5t

# SRAMS
set lane_fifo_master fakeregfile_32x46
set buffer_master fakeregfile_128x64
set codeword_buffers {*u_buffer_*}
set bypass_buffers {*u_bypass_*}
# Eight rows on every side, room for the M4 escapes of the SRAM pins.
set sram_halo 2.16
set macro_orients {R0 MY}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 24
# Rows shorter than this beside a macro would get no tap, so they are dropped.
set row_min_width 14

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4
set clock_pins {core_clk cfg_clk}
set north_pins {xbar_rx_* link_* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_ready cfg_rdata* core_rst_n cfg_rst_n}
set west_pins {scan_clk test_mode scan_en scan_in* scan_out*}
set lane_count 4
set lane_width 32
set lane_pin_pitch 0.432

# ROUTING
set top_layer M6
set routing_layers M2-M6
set clock_layers M4-M6

# CLOCKS
set test_clock_ports {scan_clk test_mode}
set root_clock_port core_clk
set asynchronous_inputs {core_rst_n cfg_rst_n rx_lane_rst_n*}

# SCAN
set scan_chains 4
set scan_enable_port scan_en
set scan_enable_fanout 64
set lockup_cell DLLx1_ASAP7_75t_R
set chain_end_clock core_clk

# PLACEMENT
set place_density 0.62
set slvt_share_limit 0.25

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, a lower layer's figure; the
# trees run on M5 and M6, so they are estimated on M5.
set clock_estimate_layer M5
set clock_path_flavour SL
set functional_clock_ports {core_clk cfg_clk rx_lane_clk*}
# The tree must hold to about 250 ps under a 264 ps share of the insertion
# cap, so it is built of the two strongest buffers in the fastest flavour.
# Leaves of at most 32 registers take under 30 ps where leaves of 48 took
# 40, and the tree keeps its four levels below the root gate.
set cts_args {-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30 -sink_clustering_size 32}
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_levels 2

# TIMING REPAIR
# Setup keeps a little for what routing adds to the estimates. Hold keeps
# 10 ps because timing across the hierarchy reads hold inside a block a few
# ps worse than the block alone.
set setup_margin 10
set hold_margin 10
# Delay cells for hold, barred elsewhere with the other weak cells
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING
# The platform's own share of global routing capacity held back on every layer
set routing_adjustment 0.25
set route_setup_gate 20
# A gap takes the filler of its neighbours' threshold flavour.
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
