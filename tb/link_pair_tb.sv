`timescale 1ns / 1ps

module link_pair_tb;

  import tb_pkg::*;

  localparam int SENDER = 0;
  localparam int RECEIVER = 1;
  localparam int PACKETS = 30;

  // CLOCKS AND RESETS
  real         core_period = 0.888889;
  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [15:0] rx_lane_rst_n;
  logic        idle_lane_clock;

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
  logic [19:0]   scan_out;

  string       feed;
  string       credit_mode;
  int          seed = 1;
  int          held_grant = 16;
  int          error_percent = 40;
  int          errors;
  longint      watchdog_cycles = 80000;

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
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // LINES
  // Each port's pcs_tx reaches the other port's lanes through a transmit
  // PCS. Ports 2 and 3 see running lane clocks and no stream.
  line_model u_line_forward (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pcs_valid  (pcs_tx_valid[SENDER]),
    .pcs_flit   (pcs_tx_flit[256 * SENDER +: 256]),
    .pcs_credit (pcs_tx_credit[SENDER]),
    .lane_clk   (rx_lane_clk[4 * RECEIVER +: 4]),
    .lane_data  (rx_lane_data[128 * RECEIVER +: 128])
  );

  line_model u_line_back (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .pcs_valid  (pcs_tx_valid[RECEIVER]),
    .pcs_flit   (pcs_tx_flit[256 * RECEIVER +: 256]),
    .pcs_credit (pcs_tx_credit[RECEIVER]),
    .lane_clk   (rx_lane_clk[4 * SENDER +: 4]),
    .lane_data  (rx_lane_data[128 * SENDER +: 128])
  );

  assign rx_lane_clk[15:8] = {8{idle_lane_clock}};
  assign rx_lane_data[511:256] = '0;
  assign pcs_tx_credit[3:2] = '0;
  assign xbar_rx_credit[3:2] = '0;
  assign xbar_tx_valid[3:2] = '0;
  assign xbar_tx_flit[1023:512] = '0;

  // CROSSBAR PORTS
  xbar_end #(.PORT(SENDER), .SOURCE_PORT(RECEIVER)) u_xbar_sender (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_valid   (xbar_rx_valid[SENDER]),
    .rx_flit    (xbar_rx_flit[256 * SENDER +: 256]),
    .rx_error   (xbar_rx_error[SENDER]),
    .rx_credit  (xbar_rx_credit[SENDER]),
    .tx_valid   (xbar_tx_valid[SENDER]),
    .tx_flit    (xbar_tx_flit[256 * SENDER +: 256]),
    .tx_credit  (xbar_tx_credit[SENDER])
  );

  xbar_end #(.PORT(RECEIVER), .SOURCE_PORT(SENDER)) u_xbar_receiver (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_valid   (xbar_rx_valid[RECEIVER]),
    .rx_flit    (xbar_rx_flit[256 * RECEIVER +: 256]),
    .rx_error   (xbar_rx_error[RECEIVER]),
    .rx_credit  (xbar_rx_credit[RECEIVER]),
    .tx_valid   (xbar_tx_valid[RECEIVER]),
    .tx_flit    (xbar_tx_flit[256 * RECEIVER +: 256]),
    .tx_credit  (xbar_tx_credit[RECEIVER])
  );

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

  // PATH A'S GIVE-UPS AT THE RECEIVING PORT
  // Path A drops a waiting head when the decoder's buffer is all but full. Doing so while path B's
  // copy of the same packet is still arriving (forwarded cut-through, read behind its writes, or
  // being written into the bypass buffer) can lose a packet that the decoder corrected, if that
  // copy then fails. Owner codes: 2 is path B, 3 the bypass buffer.
  int give_ups = 0;
  int give_ups_arriving = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && dut.u_port1.u_merge.give_up) begin
      give_ups++;
      if ((dut.u_port1.u_merge.a_front_seq == dut.u_port1.u_merge.r_exp
           && (dut.u_port1.u_merge.owner == 2'd2
               || (dut.u_port1.u_merge.owner == 2'd3 && dut.u_port1.u_merge.drain_live)))
          || (dut.u_port1.u_merge.b_writing
              && dut.u_port1.u_merge.b_write_seq == dut.u_port1.u_merge.a_front_seq)) begin
        give_ups_arriving++;
        $display("@%0d: path A gives up T-Seq %0d while path B's copy is still arriving", core_cycle,
                 dut.u_port1.u_merge.a_front_seq);
      end
    end
  end

  initial begin
    idle_lane_clock = 1'b0;
    forever #0.62055 idle_lane_clock = ~idle_lane_clock;
  end

  // CHECKS
  function automatic void fail(string message);
    errors++;
    $display("ERROR @%0d: %s", core_cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_axi.errors + u_line_forward.errors + u_line_back.errors + u_xbar_sender.errors
           + u_xbar_receiver.errors;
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

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // REGISTER ACCESS
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00) fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, response);
    if (response != 2'b00) fail($sformatf("write of 0x%03h answered %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, int expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== 32'(expected)) fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
    else $display("%s reads %0d", name, data);
  endtask

  task automatic reg_show(logic [11:0] address, string name, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
    $display("%s reads %0d", name, value);
  endtask

  // BRING-UP
  task automatic bring_up();
    logic [31:0] status;
    int waited;

    u_line_forward.name = "line 0 to 1";
    u_line_forward.lane_period = 1.2411;
    u_line_forward.lane_phase = 0.05;
    u_line_forward.logical_of_physical = '{2, 0, 3, 1};
    u_line_forward.skew_bits = '{9, 88, 30, 51};
    u_line_forward.random_state = mix64(64'(seed) ^ 64'h0F0F);
    u_line_back.name = "line 1 to 0";
    u_line_back.lane_period = 1.24135;
    u_line_back.lane_phase = 0.52;
    u_line_back.logical_of_physical = '{1, 3, 0, 2};
    u_line_back.skew_bits = '{33, 61, 5, 96};
    u_line_back.random_state = mix64(64'(seed) ^ 64'hF0F0);
    u_xbar_sender.random_state = mix64(64'(seed) ^ 64'h5A5A);
    u_xbar_receiver.random_state = mix64(64'(seed) ^ 64'hA5A5);

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_lane_rst_n = '0;
    u_line_forward.lanes_running = 1'b1;
    u_line_back.lanes_running = 1'b1;
    cycles(24);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(4);
    rx_lane_rst_n = '1;
    cycles(200);
    u_line_forward.start_stream();
    u_line_back.start_stream();

    reg_write(REG_REPLAY_TIMEOUT, 32'd8000);
    reg_write(REG_ACK_INTERVAL, 32'd1024);
    waited = 0;
    forever begin
      reg_read(REG_PORT_STATUS, status);
      if (status[8 + SENDER] && status[8 + RECEIVER]) break;
      cycles(64);
      waited += 64;
      if (waited > 8000) begin
        fail($sformatf("links not running after 8000 cycles, PORT_STATUS 0x%03h", status));
        finish_run();
      end
    end
    $display("@%0d: links running", core_cycle);
  endtask

  // RUN
  task automatic run();
    int waited;
    int value_a;
    int value_b;
    int value;

    // feed rate of the sending crossbar
    case (feed)
      "slow": begin
        u_xbar_sender.tx_gap_min = 20;
        u_xbar_sender.tx_gap_max = 30;
      end
      "full": begin
        u_xbar_sender.tx_gap_min = 2;
        u_xbar_sender.tx_gap_max = 2;
      end
      "random": begin
        u_xbar_sender.tx_gap_min = 2;
        u_xbar_sender.tx_gap_max = 60;
        u_xbar_sender.tx_gap_per_packet = 1'b1;
      end
      default: begin
        fail($sformatf("unknown feed %s", feed));
        finish_run();
      end
    endcase

    // credit return of the receiving crossbar
    case (credit_mode)
      "quick": begin
        u_xbar_receiver.rx_grant = 48;
        u_xbar_receiver.rx_return_max = 3;
      end
      "held": begin
        u_xbar_receiver.rx_grant = held_grant;
        u_xbar_receiver.rx_hold_open = 1'b1;
      end
      default: begin
        fail($sformatf("unknown credit mode %s", credit_mode));
        finish_run();
      end
    endcase
    $display("feed %s, crossbar credits %s (grant %0d), seed %0d", feed, credit_mode, u_xbar_receiver.rx_grant, seed);

    bring_up();

    // line errors into the receiving port, correctable only
    u_line_forward.error_percent = error_percent;
    u_line_forward.error_symbols_max = 7;

    u_xbar_sender.tx_length = 15;
    u_xbar_sender.tx_packets = PACKETS;

    // every packet delivered and acknowledged
    waited = 0;
    while (!(u_xbar_receiver.rx_good_packets >= PACKETS && u_xbar_sender.tx_sent_packets == PACKETS
             && u_xbar_sender.tx_credits == 256 && !u_xbar_receiver.rx_in_packet)) begin
      cycles(100);
      waited += 100;
      if (waited % 5000 == 0)
        $display("@%0d: %0d packets sent, %0d delivered, %0d error tails, %0d transmit credits", core_cycle,
                 u_xbar_sender.tx_sent_packets, u_xbar_receiver.rx_good_packets, u_xbar_receiver.rx_error_tails,
                 u_xbar_sender.tx_credits);
      if (waited > 60000) begin
        fail($sformatf("after 60000 cycles %0d of %0d packets delivered, %0d transmit credits back",
                       u_xbar_receiver.rx_good_packets, PACKETS, u_xbar_sender.tx_credits));
        break;
      end
    end
    $display("@%0d: %0d packets delivered, %0d error tails, %0d cycles between packets with fewer than 16 credits",
             core_cycle, u_xbar_receiver.rx_good_packets, u_xbar_receiver.rx_error_tails,
             u_xbar_receiver.rx_short_cycles);

    // the line goes quiet so that the decoder counters can be compared
    u_line_forward.error_percent = 0;
    cycles(600);

    if (u_xbar_receiver.rx_good_packets != PACKETS)
      fail($sformatf("%0d good packets delivered, %0d sent", u_xbar_receiver.rx_good_packets, PACKETS));
    if (u_xbar_sender.rx_flits != 0) fail($sformatf("%0d flits arrived at the sending port's crossbar", u_xbar_sender.rx_flits));
    $display("line 0 to 1: %0d codewords, %0d hit (%0d symbols), %0d flit blocks hit, %0d flits, transmit PCS peak %0d",
             u_line_forward.codewords, u_line_forward.codewords_hit, u_line_forward.symbols_hit,
             u_line_forward.data_blocks_hit, u_line_forward.flits_sent, u_line_forward.fifo_peak);
    if (error_percent > 0 && u_line_forward.data_blocks_hit < 10)
      fail($sformatf("only %0d flit blocks were hit on the line, too few to test the merge", u_line_forward.data_blocks_hit));

    // no replay at the sender
    reg_show(tx_reg(SENDER, T_REPLAYS), "port 0 REPLAYS", value);
    $display("FIGURE replays %0d", value);
    if (value != 0) fail($sformatf("port 0 REPLAYS reads %0d, expected 0", value));
    reg_show(tx_reg(SENDER, T_REPLAYED_FLITS), "port 0 REPLAYED_FLITS", value);
    $display("FIGURE replayed_flits %0d", value);
    if (value != 0) fail($sformatf("port 0 REPLAYED_FLITS reads %0d, expected 0", value));
    reg_expect(tx_reg(SENDER, T_TX_PACKETS), PACKETS, "port 0 TX_PACKETS");

    // path A gave nothing up that path B's copy could still have lost
    $display("FIGURE give_ups %0d", give_ups);
    $display("FIGURE give_ups_while_b_arrives %0d", give_ups_arriving);
    if (give_ups_arriving != 0)
      fail($sformatf("path A gave up %0d heads while path B's copy of the same packet was still arriving", give_ups_arriving));

    // the receiver corrected every codeword and lost nothing on path A
    reg_expect(port_reg(RECEIVER, P_CW_UNCORRECTABLE), 0, "port 1 CW_UNCORRECTABLE");
    reg_expect(port_reg(RECEIVER, P_LOST_BLOCKS_A), 0, "port 1 LOST_BLOCKS_A");
    reg_expect(port_reg(RECEIVER, P_CRCH_ERRORS_A), 0, "port 1 CRCH_ERRORS_A");
    reg_expect(port_reg(RECEIVER, P_CRCP_ERRORS_A), 0, "port 1 CRCP_ERRORS_A");
    reg_expect(port_reg(RECEIVER, P_CW_DROPPED), 0, "port 1 CW_DROPPED");
    reg_expect(port_reg(RECEIVER, P_CW_CORRECTED), u_line_forward.codewords_hit, "port 1 CW_CORRECTED");
    reg_expect(port_reg(RECEIVER, P_SYMBOLS_CORRECTED), u_line_forward.symbols_hit, "port 1 SYMBOLS_CORRECTED");
    reg_expect(port_reg(RECEIVER, P_ERROR_TAILS), u_xbar_receiver.rx_error_tails, "port 1 ERROR_TAILS");
    reg_show(port_reg(RECEIVER, P_PACKETS_A), "port 1 PACKETS_A", value_a);
    reg_show(port_reg(RECEIVER, P_PACKETS_B), "port 1 PACKETS_B", value_b);
    if (value_a + value_b != PACKETS)
      fail($sformatf("port 1 PACKETS_A %0d + PACKETS_B %0d, %0d packets sent", value_a, value_b, PACKETS));
    reg_show(port_reg(RECEIVER, P_LOST_BLOCKS_B), "port 1 LOST_BLOCKS_B", value);
    reg_show(port_reg(RECEIVER, P_CRCP_ERRORS_B), "port 1 CRCP_ERRORS_B", value);
    reg_show(port_reg(RECEIVER, P_STALE_DISCARDS), "port 1 STALE_DISCARDS", value);
    reg_show(port_reg(RECEIVER, P_BYPASS_DROPS), "port 1 BYPASS_DROPS", value);

    // the line back was clean
    reg_expect(port_reg(SENDER, P_CW_CORRECTED), 0, "port 0 CW_CORRECTED");
    reg_expect(port_reg(SENDER, P_LOST_BLOCKS_A), 0, "port 0 LOST_BLOCKS_A");
    reg_expect(tx_reg(RECEIVER, T_REPLAYS), 0, "port 1 REPLAYS");
  endtask

  initial begin
    errors = 0;
    core_cycle = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx_lane_rst_n = '0;
    tables_init();
    if (!$value$plusargs("feed=%s", feed)) feed = "slow";
    if (!$value$plusargs("credits=%s", credit_mode)) credit_mode = "quick";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant=%d", held_grant));
    void'($value$plusargs("errors=%d", error_percent));
    run();
    finish_run();
  end

endmodule
