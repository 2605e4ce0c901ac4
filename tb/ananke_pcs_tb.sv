`timescale 1ns / 1ps

module tb;

  import tb_pkg::*;

  // CLOCKS AND RESETS
  real         core_period = 0.888889;
  real         scan_period = 4.0;
  bit          scan_clock_on = 1'b0;
  logic        core_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [15:0] rx_lane_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // DESIGN PINS
  logic [15:0]   rx_lane_clk;
  logic [511:0]  rx_lane_data;
  logic [3:0]    xbar_rx_valid;
  logic [1023:0] xbar_rx_flit;
  logic [3:0]    xbar_rx_error;
  logic [3:0]    xbar_rx_credit;
  logic [3:0]    xbar_tx_valid;
  logic [1023:0] xbar_tx_flit;
  logic [3:0]    xbar_tx_credit;
  logic [3:0]    pcs_tx_valid;
  logic [1023:0] pcs_tx_flit;
  logic [3:0]    pcs_tx_credit;
  logic          cfg_clk_out;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  string       test_name;
  int          errors;
  longint      watchdog_cycles = 30000;
  bit          reset_checks_on = 1'b0;     // outputs are judged once the first reset has acted
  int          stream_delay = 200;         // cycles from the end of a reset to the peer's first marker
  int          lane_delay = 4;             // cycles from the end of core reset to the end of the lane resets

  // DESIGN
  ananke_pcs dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_lane_clk    (rx_lane_clk),
    .rx_lane_rst_n  (rx_lane_rst_n),
    .rx_lane_data   (rx_lane_data),
    .xbar_rx_valid  (xbar_rx_valid),
    .xbar_rx_flit   (xbar_rx_flit),
    .xbar_rx_error  (xbar_rx_error),
    .xbar_rx_credit (xbar_rx_credit),
    .xbar_tx_valid  (xbar_tx_valid),
    .xbar_tx_flit   (xbar_tx_flit),
    .xbar_tx_credit (xbar_tx_credit),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_flit    (pcs_tx_flit),
    .pcs_tx_credit  (pcs_tx_credit),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .cfg_clk_out    (cfg_clk_out),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PORT MODELS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    peer_model #(.PORT(p)) u_peer (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .lane_rst_n (rx_lane_rst_n[4 * p +: 4]),
      .lane_clk   (rx_lane_clk[4 * p +: 4]),
      .lane_data  (rx_lane_data[128 * p +: 128]),
      .pcs_valid  (pcs_tx_valid[p]),
      .pcs_flit   (pcs_tx_flit[256 * p +: 256]),
      .pcs_credit (pcs_tx_credit[p])
    );

    xbar_model #(.PORT(p)) u_xbar (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .rx_valid   (xbar_rx_valid[p]),
      .rx_flit    (xbar_rx_flit[256 * p +: 256]),
      .rx_error   (xbar_rx_error[p]),
      .rx_credit  (xbar_rx_credit[p]),
      .tx_valid   (xbar_tx_valid[p]),
      .tx_flit    (xbar_tx_flit[256 * p +: 256]),
      .tx_credit  (xbar_tx_credit[p])
    );
  end

  axi_master u_axi (
    .clk     (cfg_clk_out),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // CLOCK GENERATION
  initial begin
    real next_edge;
    core_clk = 1'b0;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin
    scan_clk = 1'b0;
    wait (scan_clock_on);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // CHECKS
  function automatic void fail(string message);
    errors++;
    $display("ERROR @%0d: %s", core_cycle, message);
  endfunction

  function automatic int total_errors();
    int count;
    count = errors + u_axi.errors;
    for (int p = 0; p < PORTS; p++) count += peer[p].errors + xbar[p].errors;
    return count;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    $display("FIGURE cycles %0d", core_cycle);
    if (count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", count);
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // The forwarded configuration clock runs whenever the core clock does,
  // core reset included, since core registers answer SLVERR in that reset.
  int cfg_edges_seen;
  int cfg_quiet_cycles;

  always @(posedge cfg_clk_out) cfg_edges_seen++;

  always @(negedge core_clk) begin
    if (cfg_edges_seen == 0) cfg_quiet_cycles++;
    else cfg_quiet_cycles = 0;
    cfg_edges_seen = 0;
    if (reset_checks_on && cfg_rst_n && cfg_quiet_cycles == 8)
      fail($sformatf("cfg_clk_out stopped (core reset %0d, cfg reset %0d)", !core_rst_n, !cfg_rst_n));
  end

  // PROGRESS
  int progress_period = 0;

  initial begin
    void'($value$plusargs("progress=%d", progress_period));
    if (progress_period > 0)
      forever begin
        cycles(progress_period);
        for (int p = 0; p < PORTS; p++)
          $display("@%0d port %0d: peer sent %0d (%0d replays), crossbar took %0d good (%0d flits, %0d error tails); crossbar sent %0d, peer took %0d (%0d of %0d flits replayed, %0d stale); %0d transmit credits",
                   core_cycle, p, peer[p].next_index, peer[p].replays_started, xbar[p].good_packets, xbar[p].flits,
                   xbar[p].error_tails, xbar[p].tx_next_index, peer[p].rx_accepted,
                   peer[p].rx_data_flits - peer[p].rx_first_flits, peer[p].rx_data_flits, peer[p].rx_stale,
                   xbar[p].tx_credits);
      end
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // REGISTER ACCESS
  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expect_response = 2'b00);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != expect_response)
      fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response, expect_response));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, input logic [1:0] expect_response = 2'b00);
    logic [1:0] response;
    u_axi.write(address, data, response);
    if (response != expect_response)
      fail($sformatf("write of 0x%03h answered %0d, expected %0d", address, response, expect_response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s (0x%03h) reads %0d, expected %0d", name, address, data, expected));
  endtask

  function automatic string port_reg_name(int word);
    case (word)
      P_CW_CORRECTED: return "CW_CORRECTED";
      P_CW_UNCORRECTABLE: return "CW_UNCORRECTABLE";
      P_SYMBOLS_CORRECTED: return "SYMBOLS_CORRECTED";
      P_CW_DROPPED: return "CW_DROPPED";
      P_LOST_BLOCKS_A: return "LOST_BLOCKS_A";
      P_LOST_BLOCKS_B: return "LOST_BLOCKS_B";
      P_CRCH_ERRORS_A: return "CRCH_ERRORS_A";
      P_CRCH_ERRORS_B: return "CRCH_ERRORS_B";
      P_CRCP_ERRORS_A: return "CRCP_ERRORS_A";
      P_CRCP_ERRORS_B: return "CRCP_ERRORS_B";
      P_PACKETS_A: return "PACKETS_A";
      P_PACKETS_B: return "PACKETS_B";
      P_STALE_DISCARDS: return "STALE_DISCARDS";
      P_BYPASS_DROPS: return "BYPASS_DROPS";
      P_ERROR_TAILS: return "ERROR_TAILS";
      P_ALIGN_LOSSES: return "ALIGN_LOSSES";
      P_FIFO_OVERFLOWS: return "FIFO_OVERFLOWS";
      P_CORR_GATE_CYCLES: return "CORR_GATE_CYCLES";
      P_R_EXP: return "R_EXP";
      default: return $sformatf("word 0x%02h", word);
    endcase
  endfunction

  task automatic port_expect(int port, int word, int expected);
    reg_expect(port_reg(port, word), 32'(expected), $sformatf("port %0d %s", port, port_reg_name(word)));
  endtask

  task automatic port_read(int port, int word, output int value);
    logic [31:0] data;
    reg_read(port_reg(port, word), data);
    value = int'(data);
  endtask

  task automatic tx_read(int port, int word, output int value);
    logic [31:0] data;
    reg_read(tx_reg(port, word), data);
    value = int'(data);
  endtask

  // BRING-UP
  task automatic configure_lanes();
    // ports 0 and 2 at +100 ppm, 1 and 3 at -100 ppm, each with its own lane order and skew
    g_port[0].u_peer.lane_period = 1.2411;
    g_port[1].u_peer.lane_period = 1.24135;
    g_port[2].u_peer.lane_period = 1.2411;
    g_port[3].u_peer.lane_period = 1.24135;
    g_port[0].u_peer.logical_of_physical = '{0, 1, 2, 3};
    g_port[1].u_peer.logical_of_physical = '{2, 0, 3, 1};
    g_port[2].u_peer.logical_of_physical = '{3, 2, 1, 0};
    g_port[3].u_peer.logical_of_physical = '{1, 3, 0, 2};
    // the logical lane with the most skew is the latest, a different one per port
    g_port[0].u_peer.skew_bits = '{75, 20, 41, 3};
    g_port[1].u_peer.skew_bits = '{9, 88, 30, 51};
    g_port[2].u_peer.skew_bits = '{14, 0, 70, 37};
    g_port[3].u_peer.skew_bits = '{33, 61, 5, 96};
    g_port[0].u_peer.lane_phase = 0.05;
    g_port[1].u_peer.lane_phase = 0.52;
    g_port[2].u_peer.lane_phase = 0.05;
    g_port[3].u_peer.lane_phase = 0.52;
  endtask

  task automatic start_peers();
    g_port[0].u_peer.start();
    g_port[1].u_peer.start();
    g_port[2].u_peer.start();
    g_port[3].u_peer.start();
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_lane_rst_n = '0;
    cycles(24);
    reset_checks_on = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(lane_delay);
    rx_lane_rst_n = '1;

    // The lane side writes its FIFO only once both of its resets are over and
    // the pointers have been cleared, so the peers start after that.
    cycles(stream_delay);
    for (int p = 0; p < PORTS; p++) peer[p].restart_stream = 1'b1;
  endtask

  task automatic wait_links_running(int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_PORT_STATUS, status);
      if (status[11:8] == 4'hF) begin
        $display("@%0d: links running", core_cycle);
        break;
      end
      cycles(64);
      waited += 64;
      if (waited % 512 == 0) $display("@%0d: PORT_STATUS 0x%03h", core_cycle, status);
      if (waited > limit) begin
        fail($sformatf("links not running after %0d cycles, PORT_STATUS 0x%03h", limit, status));
        break;
      end
    end
  endtask

  // Counters that follow from what the models saw since the power-on reset,
  // checked once traffic has drained.
  task automatic check_counters(int port, bit decoder_exact = 1'b1, bit path_a_clean = 1'b1, int align_losses = 0,
                                bit path_b_clean = 1'b0);
    int value_a;
    int value_b;
    int acks_before;
    int acks_sent;
    if (decoder_exact) begin
      port_expect(port, P_CW_CORRECTED, peer[port].injected_codewords_corrected);
      port_expect(port, P_CW_UNCORRECTABLE, peer[port].injected_codewords_uncorrectable);
      port_expect(port, P_SYMBOLS_CORRECTED, peer[port].injected_symbols);
      port_expect(port, P_CW_DROPPED, 0);
    end
    if (path_a_clean) begin
      port_expect(port, P_LOST_BLOCKS_A, 0);
      port_expect(port, P_CRCH_ERRORS_A, 0);
      port_expect(port, P_CRCP_ERRORS_A, 0);
    end
    if (path_b_clean) begin
      port_expect(port, P_LOST_BLOCKS_B, 0);
      port_expect(port, P_CRCH_ERRORS_B, 0);
      port_expect(port, P_CRCP_ERRORS_B, 0);
    end
    port_expect(port, P_ALIGN_LOSSES, align_losses);
    port_expect(port, P_ERROR_TAILS, xbar[port].error_tails);
    port_expect(port, P_FIFO_OVERFLOWS, 0);
    port_read(port, P_PACKETS_A, value_a);
    port_read(port, P_PACKETS_B, value_b);
    if (value_a + value_b != xbar[port].good_packets)
      fail($sformatf("port %0d PACKETS_A %0d + PACKETS_B %0d, the crossbar took %0d good packets", port, value_a,
                     value_b, xbar[port].good_packets));
    reg_expect(tx_reg(port, T_TX_PACKETS), 32'(xbar[port].tx_sent_packets),
               $sformatf("port %0d TX_PACKETS", port));
    // ACK-only packets repeat while the link is idle, and one can leave while
    // the register is read, so the peer's count is taken on both sides of it.
    acks_before = peer[port].rx_acks_only;
    tx_read(port, T_ACKS_SENT, acks_sent);
    cycles(8);
    if (acks_sent < acks_before || acks_sent > peer[port].rx_acks_only)
      fail($sformatf("port %0d ACKS_SENT reads %0d, the peer took %0d to %0d ACK-only packets", port, acks_sent,
                     acks_before, peer[port].rx_acks_only));
    reg_expect(tx_reg(port, T_INITS_SENT), 32'(peer[port].rx_inits),
               $sformatf("port %0d INITS_SENT", port));
    reg_expect(tx_reg(port, T_REPLAYED_FLITS),
               32'(peer[port].rx_data_flits - peer[port].rx_first_flits),
               $sformatf("port %0d REPLAYED_FLITS", port));
    reg_expect(tx_reg(port, T_STATE), 32'd1, $sformatf("port %0d STATE", port));
  endtask

  // TRAFFIC
  task automatic traffic(bit peer_on, bit xbar_on);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].traffic_enable = peer_on;
      xbar[p].tx_enable = xbar_on;
    end
  endtask

  function automatic bit port_drained(int p);
    int expected_peer;
    expected_peer = peer[p].next_index;
    return !(peer[p].traffic_enable && peer[p].packets_to_send > 0)
           && !(xbar[p].tx_enable && xbar[p].tx_packets_left > 0)
           && !xbar[p].rx_in_packet && xbar[p].expect_index == expected_peer && peer[p].unacked == 0
           && !xbar[p].tx_in_packet && peer[p].rx_expect_epoch == xbar[p].tx_epoch
           && peer[p].rx_expect_index == xbar[p].tx_next_index && xbar[p].tx_credits == 256;
  endfunction

  // Stop the sources that have no packet count, let the others send what
  // they have left, and wait until every packet is delivered and acknowledged.
  task automatic drain(int limit);
    int waited;
    bit done;
    for (int p = 0; p < PORTS; p++) begin
      if (peer[p].packets_to_send < 0) peer[p].traffic_enable = 1'b0;
      if (xbar[p].tx_packets_left < 0) xbar[p].tx_enable = 1'b0;
    end
    waited = 0;
    forever begin
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!port_drained(p)) done = 1'b0;
      if (done) break;
      cycles(32);
      waited += 32;
      if (waited > limit) begin
        for (int p = 0; p < PORTS; p++)
          if (!port_drained(p))
            fail($sformatf("port %0d not drained after %0d cycles: peer sent %0d, crossbar took up to %0d, %0d unacked; crossbar sent %0d.%0d, peer took up to %0d.%0d; %0d transmit credits",
                           p, limit, peer[p].next_index, xbar[p].expect_index, peer[p].unacked, xbar[p].tx_epoch,
                           xbar[p].tx_next_index, peer[p].rx_expect_epoch, peer[p].rx_expect_index, xbar[p].tx_credits));
        break;
      end
    end
    traffic(1'b0, 1'b0);
  endtask

  task automatic bring_up();
    power_on_reset();
    reg_write(REG_ACK_INTERVAL, 32'd128);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);
    wait_links_running(6000);
  endtask

  // ERROR SCHEDULING
  // Line errors for the codeword that the peer builds at a given number.
  task automatic codeword_errors(int port, int codeword, int symbols, int burst_start = -1, int block_low = 0,
                                 int block_high = 19);
    error_symbols[port].push_back(symbols);
    error_burst_start[port].push_back(burst_start);
    error_block_low[port].push_back(block_low);
    error_block_high[port].push_back(block_high);
    error_codeword[port].push_back(codeword);
  endtask

  task automatic flit_error(int port, int index, int flit, int block_bit);
    bit_error_index[port].push_back(index);
    bit_error_flit[port].push_back(flit);
    bit_error_bit[port].push_back(block_bit);
  endtask

  function automatic int codeword_now(int port);
    return int'(peer[port].codewords_built);
  endfunction

  // TRANSMIT WINDOW
  bit     pcs_window_open = 1'b0;
  longint pcs_window_flits[PORTS];

  always @(posedge core_clk) begin
    if (pcs_window_open)
      for (int p = 0; p < PORTS; p++) if (pcs_tx_valid[p] === 1'b1) pcs_window_flits[p]++;
  end

  // RUNS
  task automatic run_workload();
    int data_blocks[PORTS];
    int idle_blocks[PORTS];
    longint window_start;
    longint window_cycles;
    longint clear_cycle[2][PORTS];
    longint read_cycle[2][PORTS];
    int gate_count[2][PORTS];
    int root_open[PORTS];
    int samples;
    logic [31:0] status;
    int rate;
    int lowest;
    int lowest_tx;
    int first;

    watchdog_cycles = 60000;
    bring_up();
    traffic(1'b1, 1'b1);
    cycles(1200);

    // correctable codewords in the first half of the window keep the decoder busy
    for (int p = 0; p < PORTS; p++) begin
      first = codeword_now(p) + 6;
      codeword_errors(p, first, 1 + p);
      codeword_errors(p, first + 30, 7);
      codeword_errors(p, first + 55, 3, 100 + 37 * p);
      codeword_errors(p, first + 80, 2, -1, 18, 19);
    end

    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, P_CORR_GATE_CYCLES), 32'h0);
      clear_cycle[0][p] = u_axi.last_write_cycle;
      reg_write(tx_reg(p, T_RETRY_GATE_CYCLES), 32'h0);
      clear_cycle[1][p] = u_axi.last_write_cycle;
      root_open[p] = 0;
    end

    // sustained window
    @(negedge core_clk);
    window_start = core_cycle;
    for (int p = 0; p < PORTS; p++) begin
      xbar[p].window_flits = 0;
      xbar[p].window_open = 1'b1;
      pcs_window_flits[p] = 0;
      data_blocks[p] = peer[p].data_blocks;
      idle_blocks[p] = peer[p].idle_blocks;
    end
    pcs_window_open = 1'b1;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    samples = 0;
    for (int s = 0; s < 20; s++) begin
      cycles(360);
      for (int p = 0; p < PORTS; p++) begin
        reg_read(port_reg(p, P_STATUS), status);
        if (status[5]) root_open[p]++;
      end
      samples++;
    end
    while (core_cycle < window_start + 9000) @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) xbar[p].window_open = 1'b0;
    pcs_window_open = 1'b0;
    window_cycles = core_cycle - window_start;
    $display("FIGURE window_end_ns %0d", longint'($realtime));

    for (int p = 0; p < PORTS; p++) begin
      port_read(p, P_CORR_GATE_CYCLES, gate_count[0][p]);
      read_cycle[0][p] = core_cycle;
      tx_read(p, T_RETRY_GATE_CYCLES, gate_count[1][p]);
      read_cycle[1][p] = core_cycle;
    end

    lowest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      rate = int'(xbar[p].window_flits * 1000 / window_cycles);
      $display("port %0d delivered %0d flits in %0d cycles; the peer built %0d data and %0d idle blocks meanwhile", p,
               xbar[p].window_flits, window_cycles, peer[p].data_blocks - data_blocks[p],
               peer[p].idle_blocks - idle_blocks[p]);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE port_flits_per_kcycle %0d", lowest);
    if (lowest < 347) fail($sformatf("a port delivered %0d flits per 1000 cycles, the line carries 347", lowest));

    // The transmit PCS model takes one flit in 2.88 cycles and returns each
    // credit as the flit goes to the line.
    lowest_tx = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      rate = int'(pcs_window_flits[p] * 1000 / window_cycles);
      $display("port %0d sent %0d flits to the transmit PCS in %0d cycles", p, pcs_window_flits[p], window_cycles);
      if (rate < lowest_tx) lowest_tx = rate;
    end
    $display("transmit flits per 1000 cycles, lowest port: %0d (transmit PCS buffer of %0d flits)", lowest_tx,
             g_port[0].u_peer.pcs_depth);
    if (lowest_tx < 347) fail($sformatf("a port sent %0d flits per 1000 cycles to the transmit PCS, the line carries 347",
                                        lowest_tx));
    for (int p = 0; p < PORTS; p++) begin
      $display("FIGURE corr_gate_on_pct_port%0d %0.2f", p,
               100.0 * gate_count[0][p] / real'(read_cycle[0][p] - clear_cycle[0][p]));
      $display("FIGURE retry_gate_on_pct_port%0d %0.2f", p,
               100.0 * gate_count[1][p] / real'(read_cycle[1][p] - clear_cycle[1][p]));
      $display("FIGURE root_gate_on_pct_port%0d %0.2f", p, 100.0 * root_open[p] / real'(samples));
    end

    drain(8000);

    // Seven-symbol bursts on the idle line, 128 a port. Each ends in the
    // symbol that holds the flags and type code of block 7 or 17, so a wrong
    // error value there turns an idle group into a lost block on path A.
    for (int p = 0; p < PORTS; p++) begin
      first = codeword_now(p) + 4;
      for (int n = 0; n < 128; n++) codeword_errors(p, first + 3 * n, 7, n % 2 == 0 ? 174 : 431);
    end
    for (int p = 0; p < PORTS; p++) while (error_symbols[p].size() != 0) cycles(100);
    cycles(200);
    for (int p = 0; p < PORTS; p++) check_counters(p);
  endtask

  task automatic run_latency();
    int codeword;
    int index;
    int worst_bypass;
    int worst_corrected;

    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      peer[p].track_latency = 1'b1;
      peer[p].length_fixed = 3;
      peer[p].ack_interval = 1 << 30;
      xbar[p].measure_latency = 1'b1;
    end

    // Heads in every block position, once clean and once damaged on the bypass
    // path. A damaged head is followed by two quiet codewords so that its
    // corrected copy is out before the next head arrives.
    for (int p = 0; p < PORTS; p++) begin
      codeword = codeword_now(p) + 4;
      index = peer[p].next_index;
      for (int position = 0; position < 20; position++) begin
        slot_codeword[p].push_back(codeword);
        slot_block[p].push_back(position);
        codeword += 2;
        index++;
        slot_codeword[p].push_back(codeword);
        slot_block[p].push_back(position);
        if (position == 0) codeword_errors(p, codeword, 7, 0);
        else flit_error(p, index, 0, 1 + 48 + position % 16);   // CRC-H field: the bypass copy is never forwarded
        codeword += 3;
        index++;
      end
      peer[p].packets_to_send = 40;
    end
    traffic(1'b1, 1'b0);
    drain(20000);

    worst_bypass = 0;
    worst_corrected = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d bypass heads, worst %0d; %0d corrected heads, worst %0d", p, xbar[p].bypass_heads,
               xbar[p].worst_bypass, xbar[p].corrected_heads, xbar[p].worst_corrected);
      if (xbar[p].bypass_heads != 20 || xbar[p].corrected_heads != 20)
        fail($sformatf("port %0d timed %0d bypass and %0d corrected heads, expected 20 each", p,
                       xbar[p].bypass_heads, xbar[p].corrected_heads));
      if (xbar[p].worst_bypass > worst_bypass) worst_bypass = int'(xbar[p].worst_bypass);
      if (xbar[p].worst_corrected > worst_corrected) worst_corrected = int'(xbar[p].worst_corrected);
    end
    $display("FIGURE bypass_latency_cycles %0d", worst_bypass);
    $display("FIGURE corrected_latency_cycles %0d", worst_corrected);
    if (worst_bypass > 21) fail($sformatf("bypass latency %0d cycles, the limit is 21", worst_bypass));
    if (worst_corrected > 100) fail($sformatf("corrected latency %0d cycles, the limit is 100", worst_corrected));

    // Every packet is sent once. One forwarded from the bypass path leaves its
    // corrected copy behind R_Exp, and one whose bypass head was damaged leaves
    // no copy to discard.
    for (int p = 0; p < PORTS; p++) begin
      if (peer[p].replays_started != 0) fail($sformatf("port %0d peer replayed in a sparse run", p));
      port_expect(p, P_PACKETS_B, xbar[p].bypass_heads);
      port_expect(p, P_PACKETS_A, xbar[p].corrected_heads);
      port_expect(p, P_STALE_DISCARDS, xbar[p].bypass_heads);
    end
    for (int p = 0; p < PORTS; p++) check_counters(p);
  endtask

  // Correctable codewords of every kind on ports 0 and 1, uncorrectable ones
  // on ports 2 and 3, each at least three codewords from the last.
  task automatic run_errors();
    int codeword;
    int index;

    bring_up();
    traffic(1'b1, 1'b1);
    cycles(400);

    for (int p = 0; p < PORTS; p++) begin
      codeword = codeword_now(p) + 4;
      if (p < 2) begin
        for (int n = 1; n <= 7; n++) begin
          codeword_errors(p, codeword, n);
          codeword += 4;
        end
        codeword_errors(p, codeword, 7, 3 + 61 * p);
        codeword += 4;
        codeword_errors(p, codeword, 5, 516);
        codeword += 4;
        codeword_errors(p, codeword, 7, -1, 18, 19);
        codeword += 4;
        // two errored codewords back to back
        codeword_errors(p, codeword, 2);
        codeword_errors(p, codeword + 1, 3);
        codeword += 5;
      end else begin
        codeword_errors(p, codeword, 8);
        codeword += 6;
        codeword_errors(p, codeword, 3);
        codeword += 40;
        codeword_errors(p, codeword, 9);
        codeword += 6;
        codeword_errors(p, codeword, 6, 200);
      end
    end

    // single bit flips in the bypass copy of chosen packets
    for (int p = 0; p < 2; p++) begin
      index = peer[p].next_index + 30;
      flit_error(p, index, 0, 1 + 8);                // T-Seq: CRC-H fails
      flit_error(p, index + 3, 1, 1 + 100);          // body: forwarded, then closed
      flit_error(p, index + 6, -1, 0);               // tail block header: a lost block
      flit_error(p, index + 9, -1, 1);               // tail HT
      flit_error(p, index + 12, -1, 2);              // tail HT
      flit_error(p, index + 15, -2, 257 - 39);       // reaches the tail's HT through the descrambler
      flit_error(p, index + 18, -2, 257 - 58);       // the same through the other tap
      flit_error(p, index + 21, -2, 256);            // last bit before the tail
      flit_error(p, index + 24, -1, 1 + 240);        // CRC-P field
    end

    for (int p = 0; p < PORTS; p++) while (error_symbols[p].size() != 0) cycles(100);

    // Bypass copies abandoned while the buffer drains the packet ahead of
    // them. A head lost on the bypass path sends the packets behind it through
    // the bypass buffer until the reads have caught up with path B's writes.
    // Eight to eleven packets later, while the reads run right behind the
    // writes and chain from one packet into the next, a packet's second or
    // third flit is lost (a bad block header) or turned into a head (its HT).
    for (int p = 0; p < PORTS; p++) begin
      index = peer[p].next_index + 4;
      for (int trial = 0; trial < 8; trial++) begin
        flit_error(p, index, 0, 1 + 8);
        flit_error(p, index + 8 + (trial + p + 2) % 4, 1 + (trial / 4 + p) % 2, (trial / 2 + p) % 2);
        index += 20;
      end
    end

    for (int p = 0; p < PORTS; p++) while (bit_error_index[p].size() != 0) cycles(100);
    cycles(1000);
    drain(12000);
    for (int p = 0; p < PORTS; p++) begin
      if (bit_error_index[p].size() != 0 || error_symbols[p].size() != 0)
        fail($sformatf("port %0d: scheduled line errors were never applied", p));
      check_counters(p, 1'b1, p < 2);
    end
  endtask

  // A packet destroyed on both paths behind later packets that fill the bypass
  // buffer (ports 0 and 1), and a buffered bypass copy that fails CRC-P while
  // its corrected copy waits (ports 2 and 3).
  task automatic run_dualloss();
    int codeword;
    int index;

    bring_up();
    traffic(1'b1, 1'b1);
    cycles(400);

    for (int p = 0; p < PORTS; p++) begin
      codeword = codeword_now(p) + 4;
      index = peer[p].next_index + 20;
      if (p < 2) begin
        codeword_errors(p, codeword, 9, -1, 2 + 5 * p, 3 + 5 * p);
        codeword_errors(p, codeword + 60, 8, -1, 10, 12);
      end else begin
        for (int n = 0; n < 4; n++) begin
          flit_error(p, index + 12 * n, 0, 1 + 30);             // head of packet k: bypass copy lost
          flit_error(p, index + 12 * n + 1, 1 + n % 2, 1 + 77); // packet k+1 buffered, fails CRC-P
          flit_error(p, index + 12 * n + 2, -1, 1 + 5);         // packet k+2 too
        end
      end
    end

    cycles(6000);
    drain(12000);
    for (int p = 0; p < PORTS; p++) check_counters(p, 1'b1, p >= 2);
  endtask

  // Crossbar credits run out mid-packet on ports 0 to 2 from the minimum
  // grant, and the replay buffer fills on port 3 while the peer takes nothing.
  task automatic run_credits();
    for (int p = 0; p < PORTS; p++) xbar[p].rx_grant = 16;
    xbar[1].rx_hold_open = 1'b1;
    xbar[3].rx_hold_open = 1'b1;
    bring_up();
    traffic(1'b1, 1'b1);
    cycles(300);

    fork
      for (int n = 0; n < 14; n++) begin
        cycles(120 + 37 * n);
        xbar[0].rx_return_enable = 1'b0;
        cycles(40 + 23 * (n % 5));
        xbar[0].rx_return_enable = 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        cycles(400);
        xbar[1].rx_return_period = 5;
        cycles(250);
        xbar[1].rx_return_period = 1;
      end
      begin
        cycles(1500);
        xbar[2].rx_return_enable = 1'b0;
        cycles(900);
        xbar[2].rx_return_enable = 1'b1;
      end
      begin
        cycles(600);
        peer[3].drop_packets_rx = 1 << 20;
        cycles(1600);
        peer[3].drop_packets_rx = 0;
      end
    join

    cycles(2000);
    drain(12000);
    for (int p = 0; p < PORTS; p++) begin
      if (xbar[p].tx_credits_max > 256) fail($sformatf("port %0d crossbar held %0d credits", p, xbar[p].tx_credits_max));
      check_counters(p, 1'b0, 1'b0, 0, 1'b1);
    end
  endtask

  // Timer expiry at each flit of a 15-flit packet, dropped ACK-only packets in
  // one-way traffic, and the first packet after an idle gap.
  task automatic run_replay();
    longint start;
    int replays_before[PORTS];
    int acks_before[PORTS];
    int value;

    bring_up();

    // ack_lost_one_way: one-way traffic into the design with every ACK-only
    // packet from the design lost for longer than the peer's timer, so the
    // peer replays packets that the design already holds
    for (int p = 0; p < PORTS; p++) peer[p].packets_to_send = 12;
    traffic(1'b1, 1'b0);
    cycles(300);
    for (int p = 0; p < PORTS; p++) peer[p].drop_ack_only_rx = 1 << 20;
    cycles(1700);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].drop_ack_only_rx = 0;
      replays_before[p] = peer[p].replays_started;
      if (replays_before[p] == 0) fail($sformatf("port %0d peer never replayed while its acknowledgments were lost", p));
    end
    drain(4000);

    // ACK-only packets repeat every interval while the design sends nothing.
    // bring_up wrote 128, which reads back but runs at the 1024-cycle floor.
    for (int p = 0; p < PORTS; p++) acks_before[p] = peer[p].rx_acks_only;
    cycles(4 * 1024 + 256);
    for (int p = 0; p < PORTS; p++)
      if (peer[p].rx_acks_only - acks_before[p] < 4)
        fail($sformatf("port %0d sent %0d ACK-only packets in 4352 idle cycles at the 1024-cycle interval floor", p,
                       peer[p].rx_acks_only - acks_before[p]));

    // one-way traffic out of the design with the peer's ACK-only packets lost
    // for longer than the design's timer
    for (int p = 0; p < PORTS; p++) begin
      tx_read(p, T_REPLAYS, replays_before[p]);
      xbar[p].tx_packets_left = 8;
    end
    traffic(1'b0, 1'b1);
    cycles(100);
    for (int p = 0; p < PORTS; p++) peer[p].drop_ack_only_tx = 1 << 20;
    cycles(1500);
    for (int p = 0; p < PORTS; p++) peer[p].drop_ack_only_tx = 0;
    drain(6000);
    for (int p = 0; p < PORTS; p++) begin
      tx_read(p, T_REPLAYS, value);
      if (value == replays_before[p]) fail($sformatf("port %0d did not replay while its acknowledgments were lost", p));
    end

    // first packet after an idle gap longer than the timeout, lost on the way;
    // a timeout below the minimum must still wait 1024 cycles
    reg_write(REG_REPLAY_TIMEOUT, 32'd200);
    reg_expect(REG_REPLAY_TIMEOUT, 32'd200, "REPLAY_TIMEOUT");
    cycles(1500);
    for (int p = 0; p < PORTS; p++) begin
      tx_read(p, T_REPLAYS, replays_before[p]);
      peer[p].drop_packets_rx = 1;
      xbar[p].tx_packets_left = 1;
      xbar[p].tx_length_fixed = 3;
    end
    traffic(1'b0, 1'b1);
    cycles(900);
    for (int p = 0; p < PORTS; p++) begin
      tx_read(p, T_REPLAYS, value);
      if (value != replays_before[p]) fail($sformatf("port %0d replayed within 900 cycles at a 200-cycle setting", p));
    end
    drain(3000);
    for (int p = 0; p < PORTS; p++) begin
      tx_read(p, T_REPLAYS, value);
      if (value != replays_before[p] + 1) fail($sformatf("port %0d made %0d replays for one lost packet", p, value - replays_before[p]));
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);

    // Expiry at each flit position: a lost 3-flit packet starts the timer, and
    // back-to-back 15-flit packets, one flit every two cycles, are running when
    // it expires. Each trial shifts them by two cycles, so the 16 trials over
    // four ports put the expiry on every flit of the 30-cycle period.
    for (int trial = 0; trial < 4; trial++) begin
      for (int p = 0; p < PORTS; p++) begin
        peer[p].drop_packets_rx = 1;
        xbar[p].tx_packets_left = 1;
        xbar[p].tx_length_fixed = 3;
      end
      traffic(1'b0, 1'b1);
      start = core_cycle;
      fork
        for (int p = 0; p < PORTS; p++) begin
          automatic int port = p;
          automatic int shift = 4 * trial + p;
          fork
            begin
              while (core_cycle < start + 1024 - 70 + 2 * shift) @(negedge core_clk);
              xbar[port].tx_length_fixed = 15;
              xbar[port].tx_packets_left = 5;
            end
          join_none
        end
      join
      cycles(1300);
      drain(4000);
    end
    for (int p = 0; p < PORTS; p++) begin
      xbar[p].tx_length_fixed = 0;
      xbar[p].tx_packets_left = -1;
      peer[p].packets_to_send = -1;
    end

    // loaded both ways with a few losses on the way out
    traffic(1'b1, 1'b1);
    for (int n = 0; n < 3; n++) begin
      cycles(700);
      for (int p = 0; p < PORTS; p++) peer[p].drop_packets_rx = 1;
    end
    cycles(1500);
    drain(8000);
    for (int p = 0; p < PORTS; p++) check_counters(p, 1'b1, 1'b1, 0, 1'b1);
  endtask

  int clear_offsets[$];
  int clear_results[$];

  // Results of clears beside an event, by offset: 0 up to some offset and 1 from there on.
  function automatic void check_clear_step();
    int lowest_one;
    int highest_zero;
    lowest_one = 1000;
    highest_zero = -1000;
    foreach (clear_offsets[i]) begin
      if (clear_results[i] == 1 && clear_offsets[i] < lowest_one) lowest_one = clear_offsets[i];
      if (clear_results[i] == 0 && clear_offsets[i] > highest_zero) highest_zero = clear_offsets[i];
      $display("clear against an event %0d cycles after it reads %0d", clear_offsets[i], clear_results[i]);
    end
    if (highest_zero >= lowest_one) fail("counter clears beside an event do not form one step");
    if (lowest_one == 1000 || highest_zero == -1000) fail("the clear sweep did not reach both sides of the step");
  endfunction

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [11:0] unmapped[$];
    int value;

    power_on_reset();

    // reset values and read/write behaviour
    reg_expect(REG_ID, 32'h414E_4B31, "ID");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd2048, "REPLAY_TIMEOUT");
    reg_expect(REG_ACK_INTERVAL, 32'd1024, "ACK_INTERVAL");
    for (int p = 0; p < PORTS; p++) port_expect(p, P_CONTROL, 1);
    reg_write(REG_SCRATCH, 32'hA5C3_0F96);
    reg_expect(REG_SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    reg_write(REG_SCRATCH, 32'h5A3C_F069);
    reg_expect(REG_SCRATCH, 32'h5A3C_F069, "SCRATCH");
    reg_write(REG_REPLAY_TIMEOUT, 32'h0001_0300);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_0300, "REPLAY_TIMEOUT");
    reg_write(REG_ACK_INTERVAL, 32'd20);
    reg_expect(REG_ACK_INTERVAL, 32'd20, "ACK_INTERVAL");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h414E_4B31, "ID after a write");

    // unmapped addresses read 0 and take no write
    unmapped = '{12'h014, 12'h0FC, 12'h154, 12'h1FC, 12'h254, 12'h3FC, 12'h528, 12'h6FC, 12'h800, 12'h900, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    reg_expect(REG_SCRATCH, 32'h5A3C_F069, "SCRATCH after unmapped writes");

    // a read and a write arriving together: the read is served first
    u_axi.access(1'b1, 1'b1, REG_SCRATCH, REG_SCRATCH, 32'h1234_5678, 1'b0, read_data, read_response, write_response);
    if (read_data != 32'h5A3C_F069 || read_response != 0 || write_response != 0)
      fail($sformatf("read beside a write returned 0x%08h (%0d, %0d)", read_data, read_response, write_response));
    reg_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH after the paired write");

    reg_write(REG_ACK_INTERVAL, 32'd128);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);
    wait_links_running(6000);
    traffic(1'b1, 1'b1);
    cycles(500);

    // read-only registers ignore writes
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, P_R_EXP), 32'hFFF);
      reg_write(port_reg(p, P_STATUS), 32'h0);
      reg_read(port_reg(p, P_STATUS), data);
      if (data[0] != 1'b1) fail($sformatf("port %0d STATUS shows no alignment under traffic", p));
      reg_write(tx_reg(p, T_STATE), 32'h2);
      reg_expect(tx_reg(p, T_STATE), 32'd1, $sformatf("port %0d STATE", p));
    end

    // A clear against a crossbar head at every offset from -7 to +8 cycles,
    // four offsets a port: an event well before the clear is gone, one well
    // after it is counted, and the step between them is a single one.
    traffic(1'b0, 1'b0);
    drain(6000);
    for (int trial = 0; trial < 4; trial++) begin
      for (int p = 0; p < PORTS; p++) begin
        longint head_cycle;
        int offset;
        head_cycle = core_cycle + 60;
        xbar[p].tx_start_cycle = head_cycle;
        xbar[p].tx_packets_left = 1;
        xbar[p].tx_length_fixed = 3;
        xbar[p].tx_enable = 1'b1;
        while (core_cycle < head_cycle - 12 + 2 * trial + (p % 2)) @(negedge core_clk);
        reg_write(tx_reg(p, T_TX_PACKETS), 32'h0);
        offset = int'(xbar[p].tx_last_head_cycle - u_axi.last_write_cycle);
        cycles(40);
        tx_read(p, T_TX_PACKETS, value);
        clear_offsets.push_back(offset);
        clear_results.push_back(value);
        if (value > 1) fail($sformatf("TX_PACKETS reads %0d after a clear beside one packet", value));
        xbar[p].tx_enable = 1'b0;
        drain(3000);
      end
    end
    check_clear_step();
    drain(8000);
  endtask

  // RESET HELPERS
  // Outputs of a domain in reset stay quiet once the reset has acted.
  bit quiet_check_core;
  bit [PORTS-1:0] quiet_check_port;

  always @(negedge core_clk) begin
    if (quiet_check_core && (xbar_rx_valid != 0 || pcs_tx_valid != 0 || xbar_tx_credit != 0))
      fail($sformatf("outputs active in core reset: xbar_rx_valid %b pcs_tx_valid %b xbar_tx_credit %b",
                     xbar_rx_valid, pcs_tx_valid, xbar_tx_credit));
    for (int p = 0; p < PORTS; p++)
      if (quiet_check_port[p] && (xbar_rx_valid[p] || pcs_tx_valid[p] || xbar_tx_credit[p]))
        fail($sformatf("port %0d outputs active while the port is disabled", p));
  end

  bit axi_quiet_check;

  always @(negedge cfg_clk_out)
    if (axi_quiet_check && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail("AXI handshake signals active in cfg reset");

  // Wait for a packet that the crossbar is taking cut-through from the bypass
  // path, with its tail still on the lanes: its head block reached the pins
  // less than 24 cycles ago.
  task automatic wait_fresh_packet(int port, int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge core_clk);
      waited++;
      if (xbar[port].rx_in_packet && head_ready_cycle[port].exists(xbar[port].rx_open_index)
          && core_cycle - head_ready_cycle[port][xbar[port].rx_open_index] < 24) break;
    end
    if (waited >= limit) fail($sformatf("port %0d found no fresh packet to cut", port));
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it.
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    int count_before;
    int count_after;
    int tails;
    int disabled_ports[2] = '{0, 2};

    scan_clock_on = 1'b1;
    bring_up();
    traffic(1'b1, 1'b1);
    cycles(800);

    // cfg reset: the AXI ports take nothing and traffic goes on
    tx_read(0, T_TX_PACKETS, count_before);
    cfg_rst_n = 1'b0;
    cycles(8);
    axi_quiet_check = 1'b1;
    fork
      begin
        // an access during the reset is taken only once the reset is over
        u_axi.read(REG_SCRATCH, data, response);
        if (cfg_rst_n !== 1'b1) fail("read completed during cfg reset");
      end
      begin
        cycles(80);
        axi_quiet_check = 1'b0;
        cfg_rst_n = 1'b1;
      end
    join
    u_axi.read(REG_ID, data, response);
    if (data != 32'h414E_4B31 || response != 0) fail($sformatf("first read after cfg reset: 0x%08h (%0d)", data, response));
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after cfg reset");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd2048, "REPLAY_TIMEOUT after cfg reset");
    reg_expect(REG_ACK_INTERVAL, 32'd1024, "ACK_INTERVAL after cfg reset");
    for (int p = 0; p < PORTS; p++) port_expect(p, P_CONTROL, 1);
    tx_read(0, T_TX_PACKETS, count_after);
    if (count_after <= count_before) fail($sformatf("TX_PACKETS went from %0d to %0d across a cfg reset", count_before, count_after));
    reg_write(REG_ACK_INTERVAL, 32'd128);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1024);
    cycles(600);

    // one lane reset on port 1, in the middle of a forwarded packet whose
    // tail blocks are still to reach the lane pins (15-flit packets)
    port_read(1, P_ALIGN_LOSSES, count_before);
    tails = xbar[1].error_tails;
    peer[1].track_latency = 1'b1;
    peer[1].length_fixed = 15;
    cycles(200);
    wait_fresh_packet(1, 2000);
    rx_lane_rst_n[4 * 1 + 2] = 1'b0;
    cycles(120);
    if (xbar[1].rx_in_packet) fail("port 1 packet left open at the crossbar while its lane is in reset");
    if (xbar[1].error_tails == tails) fail("port 1 packet cut by the lane reset was not closed with an error tail");
    rx_lane_rst_n[4 * 1 + 2] = 1'b1;
    peer[1].length_fixed = 0;
    u_axi.read(port_reg(1, P_ALIGN_LOSSES), data, response);
    if (response != 0) fail($sformatf("first read after the lane reset answered %0d", response));
    port_expect(1, P_ALIGN_LOSSES, count_before + 1);
    reg_read(port_reg(1, P_STATUS), data);
    if (data[0]) fail("port 1 still aligned after its lane reset");
    cycles(400);

    // ports 0 and 2 disabled and enabled, with their crossbar ports quiesced
    foreach (disabled_ports[i]) begin
      automatic int p = disabled_ports[i];
      xbar[p].tx_enable = 1'b0;
      while (xbar[p].tx_in_packet) @(negedge core_clk);
      xbar[p].quiesced = 1'b1;
      reg_write(port_reg(p, P_CONTROL), 32'h0);
    end
    cycles(16);
    foreach (disabled_ports[i]) begin
      automatic int p = disabled_ports[i];
      quiet_check_port[p] = 1'b1;
      port_expect(p, P_CONTROL, 0);
      reg_read(port_reg(p, P_CW_CORRECTED), data, 2'b10);
      if (data != 0) fail($sformatf("read of port %0d in port reset returned data", p));
      reg_read(tx_reg(p, T_TX_PACKETS), data, 2'b10);
      reg_write(tx_reg(p, T_TX_PACKETS), 32'h0, 2'b10);
    end
    reg_read(REG_PORT_STATUS, data);
    if (data[3:0] != 4'b1010) fail($sformatf("PORT_STATUS shows ports %b enabled, expected 1010", data[3:0]));
    cycles(300);

    // port 0 disabled again within its start hold: it stops, and starts on the next enable
    quiet_check_port[0] = 1'b0;
    reg_write(port_reg(0, P_CONTROL), 32'h1);
    reg_write(port_reg(0, P_CONTROL), 32'h0);
    cycles(200);
    reg_read(REG_PORT_STATUS, data);
    if (data[0]) fail("port 0 enabled after a disable within its start hold");

    foreach (disabled_ports[i]) begin
      automatic int p = disabled_ports[i];
      quiet_check_port[p] = 1'b0;
      reg_write(port_reg(p, P_CONTROL), 32'h1);
      u_axi.read(REG_PORT_STATUS, data, response);
      if (response != 0) fail($sformatf("first read after the port %0d enable answered %0d", p, response));
      xbar[p].quiesced = 1'b0;
    end

    cycles(300);
    reg_read(REG_PORT_STATUS, data);
    if (data[3:0] != 4'hF) fail($sformatf("PORT_STATUS shows ports %b enabled after the enables, expected 1111", data[3:0]));

    // core reset: the neighbours' credit endpoints reset with us, in the middle
    // of a packet that port 3 forwards from the bypass path
    peer[3].length_fixed = 15;
    peer[3].track_latency = 1'b1;
    wait_fresh_packet(3, 2000);
    core_rst_n = 1'b0;
    cycles(8);
    quiet_check_core = 1'b1;
    reg_read(port_reg(0, P_PACKETS_B), data, 2'b10);
    reg_read(tx_reg(3, T_T_SEQ), data, 2'b10);
    reg_write(port_reg(1, P_CW_CORRECTED), 32'h0, 2'b10);
    reg_write(REG_SCRATCH, 32'h0000_C0DE);
    reg_expect(REG_SCRATCH, 32'h0000_C0DE, "SCRATCH in core reset");
    cycles(20);
    quiet_check_core = 1'b0;
    core_rst_n = 1'b1;
    u_axi.read(port_reg(0, P_R_EXP), data, response);
    if (!((response == 0 && data == 0) || (response == 2'b10 && data == 0)))
      fail($sformatf("first read after core reset: 0x%08h (%0d)", data, response));
    cycles(200);
    for (int p = 0; p < PORTS; p++) begin
      port_expect(p, P_R_EXP, 0);
      reg_expect(tx_reg(p, T_T_SEQ), 32'd0, $sformatf("port %0d T_SEQ after core reset", p));
      // alignment waits for the next marker, so nothing has been counted since the reset
      for (int word = P_CW_CORRECTED; word <= P_FIFO_OVERFLOWS; word++) port_expect(p, word, 0);
      reg_read(port_reg(p, P_STATUS), data);
      if (data[0]) fail($sformatf("port %0d aligned after core reset", p));
    end
    cycles(500);

    // TEST MODE
    // The scan clock runs every register once test_mode is set, so a lane
    // reset clears each lane's lock. The neighbours are held aside, since
    // the design's outputs now move on the scan clock.
    reg_read(port_reg(0, P_STATUS), data);
    if (data[4:1] != 4'hF) fail($sformatf("port 0 lanes locked %b before the test mode check", data[4:1]));
    for (int p = 0; p < PORTS; p++) xbar[p].quiesced = 1'b1;
    @(negedge scan_clk);
    if (core_clk) @(negedge core_clk);
    test_mode = 1'b1;
    rx_lane_rst_n = '0;
    repeat (12) @(posedge scan_clk);
    for (int p = 0; p < PORTS; p++) begin
      reg_read(port_reg(p, P_STATUS), data);
      if (data[4:1] != 4'h0) fail($sformatf("port %0d lanes locked %b in lane reset on the scan clock", p, data[4:1]));
    end
    @(negedge scan_clk);
    if (core_clk) @(negedge core_clk);
    test_mode = 1'b0;
  endtask

  // The link start after a restart of either end, with the cases that the
  // protocol models found. Our ends realign on a fresh marker: their lanes are
  // reset with them and the peer's transmit PCS starts again.
  task automatic run_init();
    int inits;
    int answers;
    longint first_init;

    bring_up();
    traffic(1'b1, 1'b1);
    cycles(800);

    // init_no_pingpong: an INIT from a running end is never answered, one
    // from an end that is not running yet is answered once
    inits = peer[0].rx_inits;
    peer[0].force_seen = 1'b1;
    peer[0].force_run = 1'b1;
    peer[0].force_init = 1'b1;
    answers = peer[1].rx_inits_run;
    peer[1].force_seen = 1'b1;
    peer[1].force_run = 1'b0;
    peer[1].force_init = 1'b1;
    cycles(600);
    if (peer[0].rx_inits != inits) fail($sformatf("port 0 answered an INIT from a running end %0d times", peer[0].rx_inits - inits));
    if (peer[1].rx_inits_run != answers + 1)
      fail($sformatf("port 1 answered INIT(Seen 1, Run 0) with %0d INIT(Run 1)", peer[1].rx_inits_run - answers));

    // init_path_a_only: the restarted peer's first INIT(Seen 0) is lost on
    // path A alone and must not be acted on; its repeat is
    answers = peer[3].rx_inits_run;
    peer[3].init_a_loss = 1'b1;
    peer[3].restart_link = 1'b1;
    cycles(2);
    first_init = core_cycle;
    while (core_cycle < first_init + peer[3].init_interval - 20) begin
      @(negedge core_clk);
      if (peer[3].rx_inits_run != answers) begin
        fail("port 3 acted on an INIT whose path A copy was lost");
        break;
      end
    end
    cycles(1500);

    // init_repeat_interval and init_numbered_before_run: port 2 disabled and
    // enabled; the peer goes on sending numbered packets until it sees the
    // restart, and loses the first INIT that the port sends
    xbar[2].tx_enable = 1'b0;
    while (xbar[2].tx_in_packet) @(negedge core_clk);
    xbar[2].quiesced = 1'b1;
    reg_write(port_reg(2, P_CONTROL), 32'h0);
    rx_lane_rst_n[11:8] = 4'h0;
    peer[2].drop_init_rx = 1;
    cycles(200);
    rx_lane_rst_n[11:8] = 4'hF;
    reg_write(port_reg(2, P_CONTROL), 32'h1);
    xbar[2].quiesced = 1'b0;
    xbar[2].tx_enable = 1'b1;
    cycles(stream_delay);
    peer[2].restart_stream = 1'b1;
    cycles(2500);
    if (peer[2].init_spacing_min < 128 - 16)
      fail($sformatf("port 2 repeated its INIT after %0d cycles, the interval is 128", peer[2].init_spacing_min));

    // init_stale_answer: core reset with an old answer arriving in the hold and
    // the first INIT after the reset lost
    reg_write(REG_ACK_INTERVAL, 32'd600);
    cycles(200);
    core_rst_n = 1'b0;
    rx_lane_rst_n = '0;
    cycles(40);
    core_rst_n = 1'b1;
    rx_lane_rst_n = '1;
    for (int p = 0; p < PORTS; p++) peer[p].drop_init_rx = 1;
    cycles(stream_delay);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].restart_stream = 1'b1;
      peer[p].force_seen = 1'b1;
      peer[p].force_run = 1'b1;
      peer[p].force_init = 1'b1;
    end
    cycles(3000);
    reg_write(REG_ACK_INTERVAL, 32'd128);
    drain(10000);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d packets delivered again after a restart of ours", p, xbar[p].duplicates_after_reset);
      if (xbar[p].tx_credits != 256) fail($sformatf("port %0d crossbar holds %0d transmit credits", p, xbar[p].tx_credits));
    end
  endtask

  // Loss of alignment in the middle of a forwarded packet on each port in
  // turn, by a reset of one lane. The packet must be closed with an error
  // tail. The port then realigns on a fresh marker (its other lanes reset and
  // the peer's transmit PCS started again) and the peer replays what was lost.
  int align_cut_done = 0;                // ports through the align run's cut-copy trial

  task automatic run_align();
    int losses;
    int tails;
    logic [31:0] status;
    int losses_before[PORTS];
    int first;
    int cut_head[PORTS];
    int cut_offset = 2;                  // packets from the lost bypass head to the cut copy
    int loss_delay = 8;                  // cycles from the cutting head at the pins to the lane reset

    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      peer[p].length_fixed = 15;
      peer[p].replay_timeout = 900;
      peer[p].track_latency = 1'b1;
    end
    traffic(1'b1, 1'b1);
    cycles(500);

    for (int p = 0; p < PORTS; p++) begin
      port_read(p, P_ALIGN_LOSSES, losses);
      tails = xbar[p].error_tails;
      wait_fresh_packet(p, 2000);
      repeat (4 * p) @(negedge core_clk);
      rx_lane_rst_n[4 * p + (p + 1) % 4] = 1'b0;

      // closed while the lane is still down; the corrected copy behind it may
      // be closed too
      cycles(150);
      if (xbar[p].rx_in_packet) fail($sformatf("port %0d packet left open while its lanes are down", p));
      if (xbar[p].error_tails == tails) fail($sformatf("port %0d packet cut by the loss of alignment not closed with an error tail", p));
      port_expect(p, P_ALIGN_LOSSES, losses + 1);
      // Clean traffic up to the loss put nothing in the bypass buffer, so
      // nothing was dropped from it.
      port_expect(p, P_BYPASS_DROPS, 0);
      reg_read(port_reg(p, P_STATUS), status);
      if (status[0]) fail($sformatf("port %0d aligned after its lane reset", p));

      rx_lane_rst_n[4 * p +: 4] = 4'h0;
      cycles(20);
      rx_lane_rst_n[4 * p +: 4] = 4'hF;
      cycles(stream_delay);
      peer[p].restart_stream = 1'b1;
    end

    cycles(2500);

    // A bypass copy read behind its writes and cut short by the next head.
    // The bypass head of packet k is lost, so the packets behind it go through
    // the bypass buffer. The tail of packet k + j turns into an idle group on
    // the bypass path, so that copy meets the good head of packet k + j + 1
    // while the buffer still sends it, and the lanes lose alignment right
    // behind that head. Every packet open at the crossbar must be closed
    // while the lanes are down, and every packet is delivered once.
    for (int p = 0; p < PORTS; p++) begin
      port_read(p, P_ALIGN_LOSSES, losses_before[p]);
      first = peer[p].next_index + 4;
      flit_error(p, first, 0, 1 + 8);
      flit_error(p, first + cut_offset, -1, -1);
      cut_head[p] = first + cut_offset + 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          while (!head_ready_cycle[port].exists(cut_head[port])) @(negedge core_clk);
          while (core_cycle < head_ready_cycle[port][cut_head[port]] + loss_delay) @(negedge core_clk);
          rx_lane_rst_n[4 * port + (port + 2) % 4] = 1'b0;
          cycles(150);
          if (xbar[port].rx_in_packet) fail($sformatf("port %0d packet left open while its lanes are down", port));
          rx_lane_rst_n[4 * port +: 4] = 4'h0;
          cycles(20);
          rx_lane_rst_n[4 * port +: 4] = 4'hF;
          cycles(stream_delay);
          peer[port].restart_stream = 1'b1;
          align_cut_done++;
        end
      join_none
    end
    // A wait fork here does not build in the bench's simulator.
    wait (align_cut_done == PORTS);
    for (int p = 0; p < PORTS; p++) port_expect(p, P_ALIGN_LOSSES, losses_before[p] + 1);

    cycles(2500);
    drain(8000);
    for (int p = 0; p < PORTS; p++) check_counters(p, 1'b0, 1'b0, 2);
    realign_trials(2);
  endtask

  // LANE RESET REALIGNMENT
  // Every lane of an aligned port is reset in mid-traffic for a whole number
  // of its lane cycles, and the peer's transmit PCS starts again so that the
  // marker begins in the first or the second word after the reset ends. The
  // port must align on that marker, because the next one is a marker period
  // (4096 codewords, 168,960 lane words) later. Each trial is judged within
  // REALIGN_BOUND cycles of the release: the latest lane's marker starts at
  // most five words after it (96 bits of skew on port 3), the front end takes
  // 9 cycles to the deskew, and a status read takes about 35.
  localparam int REALIGN_BOUND = 100;

  longint lane_release_cycle;

  // Each port's lane clock edge has an event control of its own.
  task automatic lane_falling_edge(int port);
    case (port)
      0: @(negedge rx_lane_clk[0]);
      1: @(negedge rx_lane_clk[4]);
      2: @(negedge rx_lane_clk[8]);
      default: @(negedge rx_lane_clk[12]);
    endcase
  endtask

  function automatic void restart_stream_now(int port);
    case (port)
      0: g_port[0].u_peer.restart_stream();
      1: g_port[1].u_peer.restart_stream();
      2: g_port[2].u_peer.restart_stream();
      default: g_port[3].u_peer.restart_stream();
    endcase
  endfunction

  // The peer drives a word on the falling lane edge and the design takes it
  // on the rising one. A restart puts one word of zeros ahead of the marker,
  // so the marker is driven on the second falling edge after the restart.
  task automatic lane_reset_restart(int port, int lane_cycles, int marker_word);
    lane_falling_edge(port);
    #0.1;
    rx_lane_rst_n[4 * port +: 4] = 4'h0;
    repeat (lane_cycles - 3 + marker_word) lane_falling_edge(port);
    #0.1;
    restart_stream_now(port);
    repeat (3 - marker_word) lane_falling_edge(port);
    #0.1;
    rx_lane_rst_n[4 * port +: 4] = 4'hF;
    lane_release_cycle = core_cycle;
  endtask

  task automatic realign_trial(int port, int lane_cycles, int marker_word, output bit aligned);
    logic [31:0] status;
    lane_reset_restart(port, lane_cycles, marker_word);
    aligned = 1'b0;
    while (!aligned && core_cycle < lane_release_cycle + REALIGN_BOUND) begin
      reg_read(port_reg(port, P_STATUS), status);
      aligned = status[0];
    end
    $display("@%0d: port %0d lanes reset for %0d lane cycles, marker in word %0d: %s", core_cycle, port,
             lane_cycles, marker_word, aligned ? "aligned" : "not aligned");
    if (!aligned)
      fail($sformatf("port %0d not aligned %0d cycles after a %0d-cycle reset of its lanes, marker in word %0d",
                     port, REALIGN_BOUND, lane_cycles, marker_word));
  endtask

  // Ports 0 and 3, whose lane clocks differ in rate and phase. The last trial
  // of each port also brings it back if an earlier one missed its marker. The
  // trials run at the end of the align run, whose losses come first, because
  // the bench may hold no more runs.
  task automatic realign_trials(int losses_before);
    int ports[2] = '{0, 3};
    int lane_cycles[5] = '{40, 40, 8, 8, 40};
    int marker_words[5] = '{1, 2, 2, 1, 1};
    int losses[PORTS];
    bit aligned;

    for (int p = 0; p < PORTS; p++) begin
      peer[p].replay_timeout = 900;
      losses[p] = losses_before;
    end
    traffic(1'b1, 1'b1);
    cycles(500);

    // A reset drops alignment only where the port was aligned before it.
    foreach (ports[i]) begin
      aligned = 1'b1;
      foreach (lane_cycles[n]) begin
        if (aligned) losses[ports[i]]++;
        realign_trial(ports[i], lane_cycles[n], marker_words[n], aligned);
        cycles(400);
      end
    end

    drain(8000);
    foreach (ports[i]) check_counters(ports[i], 1'b0, 1'b0, losses[ports[i]]);
  endtask

  // PARTIAL LANE RESETS
  // Some lanes of an aligned port are reset while the peer goes on sending,
  // and the reset ends just before the next periodic marker. On the port's
  // earliest lane the marker starts in word partial_word after the release,
  // where the word driven on the release edge is word 1, and on the other
  // lanes no earlier. The lanes in reset take that marker and the others
  // keep their lock, so the port must align on it within REALIGN_BOUND
  // cycles of the release. The next chance is a marker period later, so each
  // round resets lanes of all four ports at the first marker after a stream
  // start, and every peer's stream restarts after each round.
  localparam int PARTIAL_ROUNDS = 3;
  localparam longint MARKER_PERIOD_WORDS = longint'(MARKER_PERIOD) * LANE_BITS_PER_CW / 32;

  // one row a round, one column a port
  logic [3:0] partial_lanes[PARTIAL_ROUNDS][PORTS] = '{'{4'b1000, 4'b0010, 4'b1100, 4'b1000},
                                                      '{4'b1000, 4'b0011, 4'b0100, 4'b1101},
                                                      '{4'b1000, 4'b0010, 4'b0001, 4'b1000}};   // physical lanes
  int partial_cycles[PARTIAL_ROUNDS][PORTS] = '{'{16, 16, 16, 16}, '{16, 16, 16, 16}, '{16, 40, 16, 16}};  // lane cycles in reset
  int partial_word[PARTIAL_ROUNDS][PORTS] = '{'{1, 1, 1, 1}, '{2, 2, 3, 1}, '{6, 1, 1, 1}};

  longint partial_release[PORTS];
  longint partial_release_word[PORTS];
  int partial_released;

  task automatic partial_reset(int port, logic [3:0] lanes, int lane_cycles, int marker_word, longint first_word);
    longint release_word;
    release_word = first_word - marker_word + 1;
    partial_release_word[port] = release_word;
    while (peer[port].words_sent < release_word - lane_cycles - 8) @(negedge core_clk);
    do begin
      lane_falling_edge(port);
      #0.1;
    end while (peer[port].words_sent < release_word - lane_cycles + 1);
    rx_lane_rst_n[4 * port +: 4] = rx_lane_rst_n[4 * port +: 4] & ~lanes;
    repeat (lane_cycles) lane_falling_edge(port);
    #0.1;
    rx_lane_rst_n[4 * port +: 4] = rx_lane_rst_n[4 * port +: 4] | lanes;
    partial_release[port] = core_cycle;
    if (peer[port].words_sent != release_word + 1)
      fail($sformatf("port %0d lane reset released after word %0d, planned after word %0d", port,
                     peer[port].words_sent - 1, release_word));
    partial_released++;
  endtask

  // Every lane of every port reset and every peer's stream started again.
  task automatic partial_restart(ref int losses[PORTS]);
    logic [31:0] status;
    int waited;
    reg_read(REG_PORT_STATUS, status);
    for (int p = 0; p < PORTS; p++) if (status[4 + p]) losses[p]++;
    rx_lane_rst_n = '0;
    cycles(20);
    rx_lane_rst_n = '1;
    cycles(stream_delay);
    for (int p = 0; p < PORTS; p++) peer[p].restart_stream = 1'b1;
    waited = 0;
    do begin
      cycles(64);
      waited += 64;
      reg_read(REG_PORT_STATUS, status);
    end while (status[7:4] != 4'hF && waited < 1000);
    if (status[7:4] != 4'hF) fail($sformatf("ports %b aligned after the streams restarted, expected 1111", status[7:4]));
  endtask

  task automatic run_partial();
    logic [31:0] status;
    longint first_word[PORTS];
    int losses[PORTS];
    int losses_before[PORTS];
    longint issued;
    bit [PORTS-1:0] judged;
    bit behind;
    string words;

    watchdog_cycles = 250000 * PARTIAL_ROUNDS + 20000;
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      peer[p].replay_timeout = 900;
      losses[p] = 0;
    end
    traffic(1'b1, 1'b1);

    for (int round = 0; round < PARTIAL_ROUNDS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        first_word[p] = marker_lane_word[p][0];
        for (int l = 1; l < 4; l++) if (marker_lane_word[p][l] < first_word[p]) first_word[p] = marker_lane_word[p][l];
        first_word[p] += MARKER_PERIOD_WORDS;
      end

      // close to the marker, every port aligned
      do begin
        cycles(256);
        behind = 1'b0;
        for (int p = 0; p < PORTS; p++) if (peer[p].words_sent < first_word[p] - 3000) behind = 1'b1;
      end while (behind);
      reg_read(REG_PORT_STATUS, status);
      if (status[7:4] != 4'hF) fail($sformatf("ports %b aligned before partial reset round %0d, expected 1111",
                                              status[7:4], round));
      for (int p = 0; p < PORTS; p++) port_read(p, P_ALIGN_LOSSES, losses_before[p]);

      partial_released = 0;
      for (int p = 0; p < PORTS; p++) begin
        partial_release[p] = -1;
        fork
          automatic int port = p;
          automatic int trial = round;
          partial_reset(port, partial_lanes[trial][port], partial_cycles[trial][port], partial_word[trial][port],
                        first_word[port]);
        join_none
      end

      // one status read serves every port
      wait (partial_released > 0);
      judged = '0;
      while (judged != '1) begin
        issued = core_cycle;
        reg_read(REG_PORT_STATUS, status);
        for (int p = 0; p < PORTS; p++) begin
          if (judged[p] || partial_release[p] < 0) continue;
          words = "";
          for (int l = 0; l < 4; l++)
            words = {words, $sformatf(" %0d", marker_lane_word[p][l] + MARKER_PERIOD_WORDS - partial_release_word[p] + 1)};
          if (issued >= partial_release[p] && status[4 + p]) begin
            judged[p] = 1'b1;
            $display("@%0d: port %0d lanes %b reset for %0d lane cycles, markers in words%s: aligned %0d cycles after the release",
                     core_cycle, p, partial_lanes[round][p], partial_cycles[round][p], words, core_cycle - partial_release[p]);
          end else if (core_cycle >= partial_release[p] + REALIGN_BOUND) begin
            judged[p] = 1'b1;
            fail($sformatf("port %0d not aligned %0d cycles after a %0d-cycle reset of lanes %b, markers in words%s",
                           p, REALIGN_BOUND, partial_cycles[round][p], partial_lanes[round][p], words));
          end
        end
      end
      wait (partial_released == PORTS);

      for (int p = 0; p < PORTS; p++) begin
        losses[p]++;
        port_expect(p, P_ALIGN_LOSSES, losses_before[p] + 1);
      end
      cycles(400);
      partial_restart(losses);
    end

    drain(8000);
    for (int p = 0; p < PORTS; p++) check_counters(p, 1'b0, 1'b0, losses[p]);
  endtask

  // More than 4096 three-flit packets each way, with losses on both sides
  // of the wrap of T-Seq that make both ends replay across it.
  task automatic run_wrap();
    watchdog_cycles = 60000;
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      peer[p].length_fixed = 3;
      peer[p].packets_to_send = 4300;
      xbar[p].tx_length_fixed = 3;
      xbar[p].tx_packets_left = 4300;
    end
    traffic(1'b1, 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      flit_error(p, 4090 + p, 0, 1 + 20);
      flit_error(p, 4094 + p, -1, 0);
    end
    while (peer[0].next_index < 4080 + 4 && xbar[0].tx_next_index < 4080) cycles(200);
    for (int p = 0; p < PORTS; p++) peer[p].drop_packets_rx = 1;
    while (peer[0].next_index < 4097) cycles(50);
    codeword_errors(0, codeword_now(0) + 2, 9);
    for (int p = 0; p < PORTS; p++) peer[p].drop_packets_rx = 1;
    drain(20000);
    for (int p = 0; p < PORTS; p++) begin
      if (xbar[p].good_packets < 4300 || peer[p].rx_accepted < 4300)
        fail($sformatf("port %0d delivered %0d and %0d packets, expected 4300 each way", p, xbar[p].good_packets,
                       peer[p].rx_accepted));
      check_counters(p, 1'b1, 1'b0);
    end
  endtask

  // CREDIT COUNTS AND PORT RESTARTS
  // Runs outside the sign-off's list (make fault-tests). The crossbar returns
  // each credit a few cycles after the flit that used it, and checks that a
  // head comes only while the design holds 16 credits granted since the last
  // core reset or port enable.
  int fault_return_delay = 6;                // cycles from a flit to its credit's return
  int fault_align_bound = 600;               // cycles from a stream start to the port's alignment
  int fault_link_bound = 5000;               // cycles from the alignment to a running link
  int fault_deliver_bound = 6000;            // cycles for ten packets, acknowledgments included
  int fault_failed_trials;
  int trial_errors_start[PORTS];             // the port's model errors when its trial began

  function automatic int port_errors(int port);
    return xbar[port].errors + peer[port].errors;
  endfunction

  longint write_latency = 12;                // core cycles from a write's issue to its completion, as last measured

  // Registers of a port that tell where its packets went. A port in reset
  // answers SLVERR, which is not judged here.
  task automatic port_report(int port, string what);
    logic [31:0] value[6];
    logic [1:0] response;
    u_axi.read(port_reg(port, P_STATUS), value[0], response);
    u_axi.read(port_reg(port, P_PACKETS_A), value[1], response);
    u_axi.read(port_reg(port, P_PACKETS_B), value[2], response);
    u_axi.read(port_reg(port, P_BYPASS_DROPS), value[3], response);
    u_axi.read(port_reg(port, P_R_EXP), value[4], response);
    u_axi.read(tx_reg(port, T_STATE), value[5], response);
    $display("@%0d: port %0d %s: STATUS 0x%02h PACKETS_A %0d PACKETS_B %0d BYPASS_DROPS %0d R_EXP %0d STATE %0d; crossbar took %0d flits (%0d good packets, %0d heads, fewest credits at a head %0d); peer numbered %0d, %0d unacknowledged, %0d replays",
             core_cycle, port, what, value[0], value[1], value[2], value[3], value[4], value[5], xbar[port].flits,
             xbar[port].good_packets, xbar[port].rx_heads,
             xbar[port].rx_heads > 0 ? xbar[port].rx_head_credits_min : -1, peer[port].next_index,
             peer[port].unacked, peer[port].replays_started);
  endtask

  function automatic bit port_delivered(int port);
    return peer[port].packets_to_send == 0 && peer[port].unacked == 0 && !xbar[port].rx_in_packet
           && xbar[port].expect_index == peer[port].next_index;
  endfunction

  // Ten packets from the peer once the port's link runs, every one taken
  // whole by the crossbar. The stream started at stream_cycle.
  task automatic port_traffic_check(int port, longint stream_cycle, string trial, int packets = 10);
    logic [31:0] status;
    int good_before;
    int first_index;
    longint aligned_cycle;
    longint start;
    bit ok;

    ok = 1'b1;
    aligned_cycle = -1;
    forever begin
      reg_read(REG_PORT_STATUS, status);
      if (status[4 + port] && aligned_cycle < 0) aligned_cycle = core_cycle;
      if (status[8 + port]) break;
      if (aligned_cycle < 0 && core_cycle >= stream_cycle + fault_align_bound) break;
      if (core_cycle >= stream_cycle + fault_align_bound + fault_link_bound) break;
      cycles(16);
    end
    if (aligned_cycle < 0) begin
      fail($sformatf("%s: port %0d not aligned %0d cycles after its stream started", trial, port, fault_align_bound));
      ok = 1'b0;
    end else if (!status[8 + port]) begin
      fail($sformatf("%s: port %0d link not running %0d cycles after the stream started", trial, port,
                     core_cycle - stream_cycle));
      ok = 1'b0;
    end

    if (ok) begin
      good_before = xbar[port].good_packets;
      first_index = peer[port].next_index;
      peer[port].packets_to_send = packets;
      peer[port].traffic_enable = 1'b1;
      start = core_cycle;
      while (!port_delivered(port) && core_cycle < start + fault_deliver_bound) cycles(32);
      if (!port_delivered(port)) begin
        fail($sformatf("%s: port %0d crossbar took %0d good packets of %0d (packets %0d to %0d) in %0d cycles", trial,
                       port, xbar[port].good_packets - good_before, packets, first_index, first_index + packets - 1,
                       fault_deliver_bound));
        ok = 1'b0;
      end
    end
    port_report(port, trial);
    if (port_errors(port) > trial_errors_start[port]) ok = 1'b0;
    if (!ok) fault_failed_trials++;
    $display("TRIAL %s: %s", ok ? "PASS" : "FAIL", trial);
    trial_errors_start[port] = port_errors(port);
    peer[port].packets_to_send = 0;
  endtask

  // A write to a port's CONTROL. On an enable the crossbar port is released
  // in the core cycle after the write completes (the edge of its B
  // handshake), its first grant release_wait cycles later, and the lanes are
  // released with it when asked. done is that edge's core cycle.
  task automatic control_write(int port, bit enable, int release_wait, bit release_lanes, output longint done);
    longint issued;
    issued = core_cycle;
    // the quiesced crossbar model takes its first grant's wait from here
    if (enable) xbar[port].rx_release_wait = release_wait;
    fork
      reg_write(port_reg(port, P_CONTROL), {31'd0, enable});
      begin
        do @(posedge cfg_clk_out);
        while (!(axi_bvalid && axi_bready && u_axi.awaddr == port_reg(port, P_CONTROL) && u_axi.wdata[0] == enable));
        done = core_cycle;
        if (enable) begin
          xbar[port].rx_head_credits_min = 1 << 30;
          xbar[port].rx_heads = 0;
          xbar[port].quiesced = 1'b0;
          if (release_lanes) rx_lane_rst_n[4 * port +: 4] = 4'hF;
        end
      end
    join
    write_latency = done - issued;
  endtask

  // The crossbar port quiesced (its transmit side stopped between packets)
  // and, when asked, the lanes reset, then the enable cleared.
  task automatic quiesce_disable(int port, bit reset_lanes, output longint done);
    xbar[port].tx_enable = 1'b0;
    while (xbar[port].tx_in_packet) @(negedge core_clk);
    xbar[port].quiesced = 1'b1;
    xbar[port].rx_quiet_check = 1'b1;
    if (reset_lanes) rx_lane_rst_n[4 * port +: 4] = 4'h0;
    control_write(port, 1'b0, 0, 1'b0, done);
  endtask

  // Wait so that a write issued now completes about distance cycles after
  // the reference cycle; at once for a distance of 0.
  task automatic wait_write_slot(longint reference, int distance);
    while (distance > 0 && core_cycle < reference + distance - write_latency) @(negedge core_clk);
  endtask

  // The transmit PCS keeps its credit loop through a port disable: only the
  // shared core reset restarts the count on both sides.
  function automatic void fault_setup();
    for (int p = 0; p < PORTS; p++) begin
      xbar[p].rx_return_delay = fault_return_delay;
      peer[p].pcs_through_disable = 1'b1;
    end
  endfunction

  task automatic wait_port_drained(int port, int limit);
    longint start;
    start = core_cycle;
    while (!port_delivered(port) && core_cycle < start + limit) cycles(32);
    if (!port_delivered(port)) port_report(port, "not drained before the trial");
  endtask

  // FAULT 1: the crossbar grants grant credits (16 to 255) from the fourth
  // core cycle after core_rst_n rises, once a cycle, on every port, and the
  // peer sends 20 packets on a clean line. Then, with every credit back, the
  // crossbar returns none while the peer sends as many 15-flit packets as
  // the grant covers, each head with 16 credits held: 1 + (grant - 16) / 15.
  // Only a design that counts the whole grant forwards them all.
  task automatic run_grant();
    int grant;
    int packets;
    int good_before[PORTS];
    longint start;
    bit done;
    grant = 64;
    void'($value$plusargs("grant=%d", grant));
    $display("crossbar grants %0d credits on every port", grant);
    for (int p = 0; p < PORTS; p++) begin
      xbar[p].rx_grant = grant;
      xbar[p].rx_return_delay = fault_return_delay;
    end
    bring_up();
    for (int p = 0; p < PORTS; p++) begin
      peer[p].packets_to_send = 20;
      peer[p].traffic_enable = 1'b1;
    end
    for (int waited = 0; waited < 8000; waited += 32) begin
      bit done;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!port_delivered(p)) done = 1'b0;
      if (done) break;
      cycles(32);
    end
    for (int p = 0; p < PORTS; p++) begin
      port_report(p, $sformatf("%0d credits granted", grant));
      if (!port_delivered(p))
        fail($sformatf("port %0d: crossbar took %0d good packets of 20 with %0d credits granted", p,
                       xbar[p].good_packets, grant));
      else check_counters(p);
      port_expect(p, P_R_EXP, peer[p].next_index % SEQ_MOD);
    end

    packets = 1 + (grant - 16) / 15;
    cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (xbar[p].rx_credits_out != grant)
        fail($sformatf("port %0d holds %0d credits by the crossbar's count before the returns stop, %0d granted", p,
                       xbar[p].rx_credits_out, grant));
      xbar[p].rx_return_enable = 1'b0;
      good_before[p] = xbar[p].good_packets;
      peer[p].length_fixed = 15;
      peer[p].packets_to_send = packets;
    end
    start = core_cycle;
    do begin
      cycles(32);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!port_delivered(p)) done = 1'b0;
    end while (!done && core_cycle < start + 6000);
    for (int p = 0; p < PORTS; p++) begin
      port_report(p, $sformatf("%0d credits granted, returns stopped", grant));
      if (!port_delivered(p))
        fail($sformatf("port %0d: crossbar took %0d good packets of %0d with %0d credits held and none returned", p,
                       xbar[p].good_packets - good_before[p], packets, grant));
      xbar[p].rx_return_enable = 1'b1;
    end
    cycles(200);
    for (int p = 0; p < PORTS; p++) port_expect(p, P_R_EXP, peer[p].next_index % SEQ_MOD);
  endtask

  // FAULT 2, CASE A: a running port disabled and enabled again, the enable
  // completing enable_after cycles after the disable (0: issued straight
  // after it), the crossbar granting grant credits release_wait cycles after
  // the enable, the lanes released at the enable and a new stream
  // stream_after cycles after it.
  task automatic reenable_trial(int port, int enable_after, int grant, int release_wait, int stream_after);
    longint disabled;
    longint enabled;
    string trial;

    wait_port_drained(port, 4000);
    trial_errors_start[port] = port_errors(port);
    xbar[port].rx_grant = grant;
    quiesce_disable(port, 1'b1, disabled);
    wait_write_slot(disabled, enable_after);
    control_write(port, 1'b1, release_wait, 1'b1, enabled);
    trial = $sformatf("port %0d enabled %0d cycles after its disable, %0d credits from %0d cycles after the enable, stream after %0d",
                      port, enabled - disabled, grant, release_wait + 1, stream_after);
    $display("@%0d: %s", core_cycle, trial);
    while (core_cycle < enabled + stream_after) @(negedge core_clk);
    peer[port].restart_stream = 1'b1;
    port_traffic_check(port, core_cycle, trial);
  endtask

  // Every distance with every grant, the stream start spread over its range,
  // then enables around the end of the disable's 128-cycle hold and after it.
  task automatic run_reenable();
    int enable_after[4] = '{36, 60, 90, 116};
    int grant[4] = '{16, 32, 48, 63};
    int late_after[6] = '{120, 124, 128, 132, 140, 300};
    int n;
    watchdog_cycles = 250000;
    fault_setup();
    bring_up();
    for (int p = 0; p < PORTS; p++) port_traffic_check(p, 0, "before the trials");
    n = 0;
    foreach (enable_after[e])
      foreach (grant[g]) begin
        reenable_trial(n % PORTS, enable_after[e], grant[g], 0, 200 + (n * 23) % 61);
        n++;
      end
    foreach (late_after[e]) begin
      reenable_trial(n % PORTS, late_after[e], 16, 0, 200 + (n * 23) % 61);
      n++;
    end
    $display("%0d of %0d trials failed", fault_failed_trials, n);
  endtask

  // The enable written straight after the disable, the grants held back for
  // 150 cycles.
  task automatic run_reenable_hold();
    int grant[8] = '{16, 32, 48, 63, 63, 48, 32, 16};
    int stream_after[8] = '{200, 220, 240, 260, 210, 230, 250, 205};
    watchdog_cycles = 150000;
    fault_setup();
    bring_up();
    for (int p = 0; p < PORTS; p++) port_traffic_check(p, 0, "before the trials");
    for (int n = 0; n < 8; n++) reenable_trial(n % PORTS, 0, grant[n], 150, stream_after[n]);
    $display("%0d of 8 trials failed", fault_failed_trials);
  endtask

  // FAULT 2, CASE B: a port enabled after a long disable, the crossbar
  // granting 16 credits from the cycle after the enable; the enable cleared
  // disable_after cycles after that enable completed (0: straight after) and
  // set again enable_after cycles after the disable completed (0: straight
  // after), the crossbar quiesced meanwhile and granting its 16 credits again
  // from the cycle after that write. The lanes stay in reset until the last
  // enable, and a new stream comes stream_after cycles after it.
  task automatic restart_trial(int port, int disable_after, int enable_after, int stream_after);
    longint first_disabled;
    longint first_enabled;
    longint disabled;
    longint enabled;
    string trial;

    wait_port_drained(port, 4000);
    trial_errors_start[port] = port_errors(port);
    xbar[port].rx_grant = 16;
    quiesce_disable(port, 1'b1, first_disabled);
    cycles(300);
    control_write(port, 1'b1, 0, 1'b0, first_enabled);
    wait_write_slot(first_enabled, disable_after);
    quiesce_disable(port, 1'b1, disabled);
    wait_write_slot(disabled, enable_after);
    control_write(port, 1'b1, 0, 1'b1, enabled);
    trial = $sformatf("port %0d disabled %0d cycles after an enable, enabled %0d cycles later, stream after %0d",
                      port, disabled - first_enabled, enabled - disabled, stream_after);
    $display("@%0d: %s", core_cycle, trial);
    while (core_cycle < enabled + stream_after) @(negedge core_clk);
    peer[port].restart_stream = 1'b1;
    port_traffic_check(port, core_cycle, trial);
  endtask

  task automatic run_restart_enable();
    // the last six around the end of the 128-cycle start reset
    int disable_after[16] = '{30, 45, 60, 0, 100, 200, 30, 60, 45, 30, 110, 120, 124, 128, 132, 140};
    int enable_after[16] = '{300, 300, 300, 300, 300, 300, 0, 150, 50, 600, 300, 0, 300, 50, 300, 150};
    int stream_after[16] = '{200, 230, 260, 210, 240, 200, 220, 250, 200, 260, 230, 210, 250, 200, 240, 220};
    watchdog_cycles = 200000;
    fault_setup();
    bring_up();
    for (int p = 0; p < PORTS; p++) port_traffic_check(p, 0, "before the trials");
    for (int n = 0; n < 16; n++) restart_trial(n % PORTS, disable_after[n], enable_after[n], stream_after[n]);
    $display("%0d of 16 trials failed", fault_failed_trials);
  endtask

  // The same after a core reset: in each round every crossbar port grants 16
  // credits from the fourth cycle after core_rst_n rises, and each port is
  // disabled disable_after cycles after that rise (-1: not disabled), its
  // crossbar port quiesced first, then enabled enable_after cycles after the
  // disable (0: straight after), the crossbar granting 16 credits again from
  // the cycle after. The lanes stay in reset until the enable (the reset's
  // end for a port not disabled), and a new stream comes stream_after cycles
  // after it.
  localparam int RESTART_ROUNDS = 4;
  int restart_disable_after[RESTART_ROUNDS][PORTS] = '{'{0, 30, 60, 100}, '{200, 15, 45, 80}, '{30, -1, 100, 60},
                                                      '{110, 128, 120, 136}};
  int restart_enable_after[RESTART_ROUNDS][PORTS] = '{'{300, 300, 300, 300}, '{300, 100, 600, 50}, '{0, 0, 150, 300},
                                                     '{300, 50, 0, 150}};
  int restart_stream_after[RESTART_ROUNDS][PORTS] = '{'{200, 220, 240, 260}, '{260, 200, 230, 210}, '{250, 200, 220, 240},
                                                     '{210, 230, 250, 200}};
  longint restart_stream_cycle[PORTS];
  string restart_trial_name[PORTS];
  int restart_ports_done;

  task automatic restart_after_reset(int round, int port, longint released);
    longint disabled;
    longint enabled;
    int disable_after;
    disable_after = restart_disable_after[round][port];
    if (disable_after < 0) begin
      while (core_cycle < released + lane_delay) @(negedge core_clk);
      rx_lane_rst_n[4 * port +: 4] = 4'hF;
      enabled = released;
      restart_trial_name[port] = $sformatf("round %0d, port %0d not disabled after the core reset", round, port);
    end else begin
      while (core_cycle < released + disable_after - write_latency && disable_after > 0) @(negedge core_clk);
      quiesce_disable(port, 1'b1, disabled);
      wait_write_slot(disabled, restart_enable_after[round][port]);
      control_write(port, 1'b1, 0, 1'b1, enabled);
      restart_trial_name[port] = $sformatf("round %0d, port %0d disabled %0d cycles after the core reset, enabled %0d cycles later",
                                           round, port, disabled - released, enabled - disabled);
    end
    $display("@%0d: %s", core_cycle, restart_trial_name[port]);
    while (core_cycle < enabled + restart_stream_after[round][port]) @(negedge core_clk);
    peer[port].restart_stream = 1'b1;
    restart_stream_cycle[port] = core_cycle;
    restart_ports_done++;
  endtask

  task automatic run_restart_reset();
    longint released;
    watchdog_cycles = 120000;
    fault_setup();
    bring_up();
    for (int p = 0; p < PORTS; p++) port_traffic_check(p, 0, "before the rounds");
    for (int round = 0; round < RESTART_ROUNDS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        wait_port_drained(p, 4000);
        xbar[p].rx_grant = 16;
      end
      for (int p = 0; p < PORTS; p++) trial_errors_start[p] = port_errors(p);
      core_rst_n = 1'b0;
      rx_lane_rst_n = '0;
      cycles(40);
      core_rst_n = 1'b1;
      released = core_cycle;
      restart_ports_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int port = p;
          automatic int trial_round = round;
          restart_after_reset(trial_round, port, released);
        join_none
      end
      // A wait fork does not build in the bench's simulator.
      wait (restart_ports_done == PORTS);
      for (int p = 0; p < PORTS; p++) port_traffic_check(p, restart_stream_cycle[p], restart_trial_name[p]);
    end
    $display("%0d of %0d trials failed", fault_failed_trials, RESTART_ROUNDS * PORTS);
  endtask

  // FAULT 3: the crossbar holds back its credit returns while the peer sends
  // packets back to back at the line rate, and the codeword buffer must never
  // drop a codeword. Each port runs one trial kind (+trialN=KIND):
  //   stall   16 to 24 credits, each returned 1 to 20 cycles after its flit,
  //           and at a chance of 0.2% a cycle no return for 100 to 1,500 cycles
  //   tail    the same, with a packet's credits returned only after its tail
  //   clear   16 to 24 credits returned 1 to 20 cycles after each flit, and no
  //           return for 50 to 400 cycles while the port's counters are cleared
  //   errors  stall, with 1 to 7 symbol errors in one codeword of every 1 to 4
  //   steady  16 credits, each returned 3 to 12 cycles after its flit
  // The grant, and whether every packet is 15 flits long, are drawn from +seed.
  localparam int BACKPRESSURE_CLEARED[7] = '{P_CW_CORRECTED, P_CW_UNCORRECTABLE, P_SYMBOLS_CORRECTED, P_CW_DROPPED,
                                             P_LOST_BLOCKS_A, P_CRCH_ERRORS_A, P_CRCP_ERRORS_A};

  string  backpressure_kind[PORTS];
  int     backpressure_seed = 1;
  bit     backpressure_stop;
  int     backpressure_helpers_done;
  int     cleared_sum[PORTS][7];             // counts read just before each clear
  int     clears_done;

  function automatic int seed_draw(int port, int draw, int low, int high);
    logic [63:0] value;
    value = mix64({32'(backpressure_seed), 16'(port), 16'(draw)} ^ 64'hBACC_0000_0000_0000);
    return low + int'(value[47:16] % (high - low + 1));
  endfunction

  // Correctable codewords on a port, one queued at a time.
  task automatic error_source(int port);
    int draw;
    draw = 0;
    while (!backpressure_stop) begin
      if (error_symbols[port].size() == 0) begin
        codeword_errors(port, codeword_now(port) + seed_draw(port, 100 + draw, 1, 4), seed_draw(port, 101 + draw, 1, 7));
        draw += 2;
      end
      cycles(16);
    end
    while (error_symbols[port].size() != 0) cycles(16);
    backpressure_helpers_done++;
  endtask

  // Stalls the returns of every clear port, then reads and clears its counters.
  // An event between a counter's read and its clear (about 12 cycles) is lost.
  // Only counters that stay at 0 on a clean line are cleared, so the gap can
  // hide a fault but never fail a good design.
  task automatic clear_source();
    int draw;
    int value;
    draw = 0;
    while (!backpressure_stop) begin
      cycles(seed_draw(PORTS, draw, 300, 1500));
      draw++;
      if (backpressure_stop) break;
      for (int p = 0; p < PORTS; p++)
        if (backpressure_kind[p] == "clear") xbar[p].rx_stall_request = seed_draw(p, 5000 + draw, 50, 400);
      for (int p = 0; p < PORTS; p++) begin
        if (backpressure_kind[p] != "clear") continue;
        foreach (BACKPRESSURE_CLEARED[w]) begin
          port_read(p, BACKPRESSURE_CLEARED[w], value);
          cleared_sum[p][w] += value;
          reg_write(port_reg(p, BACKPRESSURE_CLEARED[w]), 32'h0);
        end
      end
      clears_done++;
    end
    backpressure_helpers_done++;
  endtask

  task automatic run_backpressure();
    int packets;
    int deliver_bound;
    int helpers;
    int dropped;
    int crch_a;
    int errors_before;
    bit ok;
    longint start;
    bit done;

    packets = 300;
    deliver_bound = 250000;
    watchdog_cycles = 300000;
    void'($value$plusargs("seed=%d", backpressure_seed));
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("deliver_bound=%d", deliver_bound));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // trial settings
    for (int p = 0; p < PORTS; p++) begin
      backpressure_kind[p] = "stall";
      void'($value$plusargs($sformatf("trial%0d=%%s", p), backpressure_kind[p]));
      xbar[p].rx_seed = longint'(mix64({32'(backpressure_seed), 32'(p)}));
      xbar[p].rx_grant = seed_draw(p, 0, 16, 24);
      xbar[p].rx_return_min = 1;
      xbar[p].rx_return_max = 20;
      xbar[p].rx_stall_chance = 20;
      xbar[p].rx_stall_min = 100;
      xbar[p].rx_stall_max = 1500;
      peer[p].length_fixed = seed_draw(p, 1, 0, 1) == 1 ? 15 : 0;
      peer[p].replay_timeout = 1024;
      case (backpressure_kind[p])
        "stall", "errors": ;
        "tail": xbar[p].rx_hold_open = 1'b1;
        "clear": xbar[p].rx_stall_chance = 0;
        "steady": begin
          xbar[p].rx_grant = 16;
          xbar[p].rx_return_min = 3;
          xbar[p].rx_return_max = 12;
          xbar[p].rx_stall_chance = 0;
        end
        default: fail($sformatf("port %0d: unknown trial kind %s", p, backpressure_kind[p]));
      endcase
      $display("port %0d trial %s: seed %0d, %0d credits returned %0d to %0d cycles after each %s, stall chance %0d in 10,000 (%0d to %0d cycles), %0d packets of %s",
               p, backpressure_kind[p], backpressure_seed, xbar[p].rx_grant, xbar[p].rx_return_min,
               xbar[p].rx_return_max, xbar[p].rx_hold_open ? "tail" : "flit", xbar[p].rx_stall_chance,
               xbar[p].rx_stall_min, xbar[p].rx_stall_max, packets,
               peer[p].length_fixed == 15 ? "15 flits" : "3 to 15 flits");
    end

    bring_up();

    // traffic with its error and clear sources
    backpressure_stop = 1'b0;
    backpressure_helpers_done = 0;
    helpers = 0;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].packets_to_send = packets;
      peer[p].traffic_enable = 1'b1;
      if (backpressure_kind[p] == "errors") begin
        helpers++;
        fork
          automatic int port = p;
          error_source(port);
        join_none
      end
    end
    foreach (backpressure_kind[p])
      if (backpressure_kind[p] == "clear") begin
        helpers++;
        fork
          clear_source();
        join_none
        break;
      end

    start = core_cycle;
    do begin
      cycles(64);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!port_delivered(p)) done = 1'b0;
    end while (!done && core_cycle < start + deliver_bound);
    $display("@%0d: traffic ended after %0d cycles", core_cycle, core_cycle - start);
    backpressure_stop = 1'b1;
    wait (backpressure_helpers_done == helpers);
    for (int p = 0; p < PORTS; p++) xbar[p].rx_stall_chance = 0;
    cycles(400);

    // results
    for (int p = 0; p < PORTS; p++) begin
      errors_before = errors;
      ok = 1'b1;
      port_report(p, $sformatf("%s trial", backpressure_kind[p]));
      if (!port_delivered(p)) begin
        fail($sformatf("port %0d: crossbar took %0d good packets of %0d in %0d cycles", p, xbar[p].good_packets,
                       packets, deliver_bound));
        ok = 1'b0;
      end
      port_read(p, P_CW_DROPPED, dropped);
      port_read(p, P_CRCH_ERRORS_A, crch_a);
      if (backpressure_kind[p] == "clear") begin
        $display("port %0d: %0d clears, counts read before them %p", p, clears_done, cleared_sum[p]);
        foreach (BACKPRESSURE_CLEARED[w]) begin
          if (BACKPRESSURE_CLEARED[w] == P_CW_DROPPED) dropped += cleared_sum[p][w];
          if (BACKPRESSURE_CLEARED[w] == P_CRCH_ERRORS_A) crch_a += cleared_sum[p][w];
          if (cleared_sum[p][w] != 0)
            fail($sformatf("port %0d %s read %0d in total before its clears, expected 0", p,
                           port_reg_name(BACKPRESSURE_CLEARED[w]), cleared_sum[p][w]));
        end
        // what the last clear left
        foreach (BACKPRESSURE_CLEARED[w]) port_expect(p, BACKPRESSURE_CLEARED[w], 0);
        check_counters(p, 1'b0, 1'b0);
      end else begin
        check_counters(p);
      end
      if (buffer_peak[p] < 0) fail($sformatf("port %0d: no codeword buffer probe bound", p));
      $display("FIGURE cw_dropped_port%0d %0d", p, dropped);
      $display("FIGURE crch_errors_a_port%0d %0d", p, crch_a);
      $display("FIGURE replays_port%0d %0d", p, peer[p].replays_started);
      $display("FIGURE buffer_peak_entries_port%0d %0d", p, buffer_peak[p]);
      $display("port %0d: %0d stalls, %0d stalled cycles, %0d corrected codewords sent, CW_DROPPED %0d", p,
               xbar[p].rx_stalls, xbar[p].rx_stall_cycles, peer[p].injected_codewords_corrected, dropped);
      if (errors > errors_before || port_errors(p) > 0) ok = 1'b0;
      $display("TRIAL %s: port %0d %s seed %0d", ok ? "PASS" : "FAIL", p, backpressure_kind[p], backpressure_seed);
    end
  endtask

  // REFERENCE VECTORS
  logic [31:0]  file_words[VECTOR_WORDS];
  logic [327:0] file_lines[VECTOR_LINES];
  logic [31:0]  file_summary[16];

  task automatic load_vectors(int port, string folder);
    string name;
    for (int l = 0; l < 4; l++) begin
      for (int w = 0; w < VECTOR_WORDS; w++) file_words[w] = '0;
      name = $sformatf("%s/lane%0d.hex", folder, l);
      $readmemh(name, file_words);
      for (int w = 0; w < VECTOR_WORDS; w++) vector_lane[port][l][w] = file_words[w];
    end
    for (int n = 0; n < VECTOR_LINES; n++) file_lines[n] = '0;
    name = $sformatf("%s/xbar.hex", folder);
    $readmemh(name, file_lines);
    for (int n = 0; n < VECTOR_LINES; n++) vector_xbar[port][n] = file_lines[n];
    for (int n = 0; n < 16; n++) file_summary[n] = '0;
    name = $sformatf("%s/summary.hex", folder);
    $readmemh(name, file_summary);
    for (int n = 0; n < 16; n++) vector_summary[port][n] = int'(file_summary[n]);
    if (vector_summary[port][0] == 0 || vector_summary[port][0] > VECTOR_WORDS || vector_summary[port][1] == 0)
      fail($sformatf("vectors in %s missing or too long", folder));
    playback[port] = 1'b1;
  endtask

  // Each port plays one of the reference model's scenarios.
  task automatic run_vectors();
    string folder[PORTS];
    int waited;
    bit done;
    logic [31:0] status;

    folder = '{"tests/cases/vectors", "tests/cases/latency", "tests/cases/errors", "tests/cases/dualloss"};
    for (int p = 0; p < PORTS; p++) begin
      load_vectors(p, folder[p]);
      xbar[p].measure_latency = 1'b1;
    end

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_lane_rst_n = '0;
    cycles(24);
    reset_checks_on = 1'b1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(stream_delay);
    rx_lane_rst_n = '1;

    waited = 0;
    forever begin
      cycles(100);
      waited += 100;
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!g_port_vector_done(p)) done = 1'b0;
      if (done || waited > 14000) break;
    end

    for (int p = 0; p < PORTS; p++) begin
      if (!g_port_vector_done(p)) fail($sformatf("port %0d stopped short of the end of %s", p, folder[p]));
      if (xbar[p].good_packets != vector_summary[p][3] || xbar[p].good_flits != vector_summary[p][4])
        fail($sformatf("port %0d took %0d good packets of %0d flits, %s lists %0d of %0d", p, xbar[p].good_packets,
                       xbar[p].good_flits, folder[p], vector_summary[p][3], vector_summary[p][4]));
      port_expect(p, P_CW_CORRECTED, vector_summary[p][8]);
      port_expect(p, P_CW_UNCORRECTABLE, vector_summary[p][9]);
      port_expect(p, P_SYMBOLS_CORRECTED, vector_summary[p][10]);
      $display("port %0d %s: %0d bypass heads, worst %0d; %0d corrected heads, worst %0d", p, folder[p],
               xbar[p].bypass_heads, xbar[p].worst_bypass, xbar[p].corrected_heads, xbar[p].worst_corrected);
    end
    reg_read(REG_PORT_STATUS, status);
    if (status[11:8] != 4'hF) fail($sformatf("PORT_STATUS 0x%03h after the vector streams", status));
  endtask

  function automatic bit g_port_vector_done(int port);
    case (port)
      0: return g_port[0].u_xbar.vector_done();
      1: return g_port[1].u_xbar.vector_done();
      2: return g_port[2].u_xbar.vector_done();
      default: return g_port[3].u_xbar.vector_done();
    endcase
  endfunction

  initial begin
    errors = 0;
    core_cycle = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_lane_rst_n = '0;
    tables_init();
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("stream_delay=%d", stream_delay));
    void'($value$plusargs("grant_delay=%d", grant_delay));
    void'($value$plusargs("lane_delay=%d", lane_delay));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    configure_lanes();
    start_peers();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "errors": run_errors();
      "dualloss": run_dualloss();
      "credits": run_credits();
      "replay": run_replay();
      "registers": run_registers();
      "vectors": run_vectors();
      "resets": run_resets();
      "init": run_init();
      "align": run_align();
      "partial": run_partial();
      "wrap": run_wrap();
      "grant": run_grant();
      "reenable": run_reenable();
      "reenable_hold": run_reenable_hold();
      "restart_enable": run_restart_enable();
      "restart_reset": run_restart_reset();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
