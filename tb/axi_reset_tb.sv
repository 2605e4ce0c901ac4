`timescale 1ns / 1ps

module axi_reset_tb;

  import tb_pkg::*;

  localparam int QUIET_DELAY = 8;            // core edges from cfg_rst_n low to quiet handshake outputs
  localparam int SETTLE = 24;                // core cycles from cfg_rst_n high until the slave is surely out of reset
  localparam int ACCESS_TIMEOUT = 200;       // CFG_CLK cycles

  // CLOCKS AND RESETS
  real         core_period = 0.888889;
  logic        core_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        lane_clock;

  // DESIGN PINS
  logic [3:0]    xbar_rx_valid;
  logic [1023:0] xbar_rx_flit;
  logic [3:0]    xbar_rx_error;
  logic [3:0]    xbar_tx_credit;
  logic [3:0]    pcs_tx_valid;
  logic [1023:0] pcs_tx_flit;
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

  int          errors;
  int          seed = 1;
  int          trials = 400;
  int          report_limit = 6;             // failures shown for each check
  logic [63:0] random_state;
  longint      watchdog_cycles = 200000;

  // DESIGN
  // The lanes run with no stream and the crossbar and TX PCS ports are quiet.
  ananke_pcs dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_lane_clk    ({16{lane_clock}}),
    .rx_lane_rst_n  ({16{core_rst_n}}),
    .rx_lane_data   (512'h0),
    .xbar_rx_valid  (xbar_rx_valid),
    .xbar_rx_flit   (xbar_rx_flit),
    .xbar_rx_error  (xbar_rx_error),
    .xbar_rx_credit (4'h0),
    .xbar_tx_valid  (4'h0),
    .xbar_tx_flit   (1024'h0),
    .xbar_tx_credit (xbar_tx_credit),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_flit    (pcs_tx_flit),
    .pcs_tx_credit  (4'h0),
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
    lane_clock = 1'b0;
    forever #0.62055 lane_clock = ~lane_clock;
  end

  // CHECKS
  // Each failure counts under its check, and the first few of each are shown.
  int check_failures[string];

  function automatic void fail(string check, string message);
    errors++;
    check_failures[check] += 1;
    if (check_failures[check] <= report_limit) $display("ERROR @%0d: %s: %s", core_cycle, check, message);
    if (check_failures[check] == report_limit) $display("further failures of %s are counted, not shown", check);
  endfunction

  function automatic int random_below(int limit);
    random_state = mix64(random_state);
    return int'(random_state[47:16] % limit);
  endfunction

  task automatic finish_run();
    foreach (check_failures[check]) $display("check %s failed %0d times", check, check_failures[check]);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (core_cycle >= watchdog_cycles);
    fail("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  // RESET PIN HISTORY
  int     cfg_low_edges;                     // core edges in a row with cfg_rst_n low
  int     core_high_edges;                   // core edges in a row with core_rst_n high
  longint pulses;                            // cfg_rst_n assertions so far
  int     last_width;                        // core cycles of the latest cfg_rst_n pulse
  longint last_fall_cycle = -1000;           // core cycle in which cfg_rst_n last fell
  int     early_stale;                       // stale responses seen before the slave could react

  always @(posedge core_clk) begin
    cfg_low_edges = cfg_rst_n ? 0 : cfg_low_edges + 1;
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;
  end

  always @(negedge cfg_rst_n) begin
    pulses++;
    last_fall_cycle = core_cycle;
  end

  // OUTPUT MONITOR
  // The outputs are sampled half a core cycle after each core edge. A change
  // is allowed only across an edge that raised cfg_clk_out, or one at which
  // CFG_CLK stood still because both domains were in reset.
  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } axi_outputs_t;

  axi_outputs_t outputs_now;
  axi_outputs_t outputs_before;
  logic         clock_before;
  bit           monitor_on;
  int           changes_on_rise;
  int           changes_on_fall;
  int           changes_standing;

  assign outputs_now = '{axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
                         axi_rdata};

  function automatic string outputs_text(axi_outputs_t value);
    return $sformatf("awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                     value.awready, value.wready, value.bvalid, value.bresp, value.arready, value.rvalid,
                     value.rresp, value.rdata);
  endfunction

  // A change at the falling edge that stops CFG_CLK for a reset of both
  // domains is judged one core edge later, once the clock is seen standing.
  bit           fall_pending;
  string        fall_message;

  always @(negedge core_clk) begin
    if (fall_pending) begin
      fall_pending = 1'b0;
      if (clock_before === cfg_clk_out) begin
        changes_on_fall--;
        changes_standing++;
      end else begin
        fail("edge", fall_message);
      end
    end
    if (monitor_on && outputs_now !== outputs_before) begin
      if (clock_before === 1'b0 && cfg_clk_out === 1'b1) begin
        changes_on_rise++;
      end else if (clock_before === 1'b1 && cfg_clk_out === 1'b0) begin
        changes_on_fall++;
        fall_pending = 1'b1;
        fall_message = $sformatf("outputs changed at a CFG_CLK falling edge (cfg_rst_n %b, last pulse %0d cycles): %s, before %s",
                                 cfg_rst_n, last_width, outputs_text(outputs_now), outputs_text(outputs_before));
      end else begin
        changes_standing++;
        if (core_high_edges > QUIET_DELAY)
          fail("edge", $sformatf("outputs changed while cfg_clk_out stood still outside a core reset: %s",
                                 outputs_text(outputs_now)));
      end
    end
    if (monitor_on && cfg_low_edges >= QUIET_DELAY
        && (axi_awready || axi_wready || axi_bvalid || axi_bresp != 0 || axi_arready || axi_rvalid || axi_rresp != 0))
      fail("quiet", $sformatf("handshake outputs active %0d core edges into a cfg reset: %s", cfg_low_edges,
                              outputs_text(outputs_now)));
    outputs_before = outputs_now;
    clock_before = cfg_clk_out;
  end

  // MASTER
  // An AXI4-Lite master on cfg_clk_out. It samples the slave and its own
  // reset at the rising edge of the forwarded clock and drives its outputs
  // half a core cycle later. A reset that it samples abandons the access in
  // flight, as the master's reset of the AXI protocol does.
  typedef enum int {NONE, WRITE, READ} access_t;

  bit          master_on;
  bit          master_in_reset;
  access_t     kind;
  logic [11:0] address;
  logic [31:0] write_value;
  bit          address_done;
  bit          data_done;
  bit          request_done;
  int          ready_delay;                  // CFG_CLK cycles from the request handshake to bready or rready
  int          waited;
  int          gap;
  longint      access_pulses;                // pulses seen when the access started
  int          write_serial;
  bit          foreign_b;
  bit          foreign_r;
  bit          abandoned_in_window;
  bit          b_up;                         // bvalid seen high and not yet taken
  bit          b_withdrawn;                  // bvalid fell with nothing taken
  bit          r_up;
  bit          r_withdrawn;
  bit          abandoned_taken;              // the master had seen that access's request taken

  // the slave's outputs and the reset pin just before the core edge
  logic        edge_clock;
  logic        edge_reset_n;
  axi_outputs_t edge_outputs;

  // results
  int          writes_done;
  int          reads_done;
  int          abandoned;
  int          lost_to_reset;
  int          scratch_reads;

  // SCRATCH MODEL
  // A cfg reset clears SCRATCH. Around a pulse the slave may take a write
  // before or after its own reset, so the writes taken in that window stay
  // possible values until the next write outside it.
  int          possible[$];
  int          after_window[$];
  bit          in_window;
  longint      window_end;
  longint      last_write_cycle;
  int          last_write_value;
  int          read_possible[$];

  function automatic void add_value(ref int values[$], input int value);
    foreach (values[i]) if (values[i] == value) return;
    values.push_back(value);
  endfunction

  function automatic bit has_value(ref int values[$], input int value);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string values_text(ref int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %h", values[i])};
    return text;
  endfunction

  always @(negedge cfg_rst_n) begin
    if (master_on) begin
      if (!in_window) after_window = '{0};
      else add_value(after_window, 0);
      in_window = 1'b1;
      window_end = 64'sh7FFF_FFFF_FFFF_FFFF;
      add_value(possible, 0);
      if (core_cycle - last_write_cycle <= QUIET_DELAY) begin
        add_value(possible, last_write_value);
        add_value(after_window, last_write_value);
      end
      if (kind == READ) add_value(read_possible, 0);
    end
  end

  always @(posedge cfg_rst_n) if (in_window) window_end = core_cycle + SETTLE;

  function automatic void note_write_taken(int value);
    last_write_cycle = core_cycle;
    last_write_value = value;
    if (in_window) begin
      add_value(possible, value);
      add_value(after_window, value);
    end else begin
      possible = '{value};
    end
  endfunction

  function automatic void start_access();
    int choice;
    choice = random_below(100);
    address_done = 1'b0;
    data_done = 1'b0;
    request_done = 1'b0;
    waited = 0;
    access_pulses = pulses;
    ready_delay = random_below(5);
    if (choice < 50) begin
      kind = WRITE;
      address = REG_SCRATCH;
      write_serial++;
      write_value = {16'hA500 | 16'(write_serial >> 16), 16'(write_serial)};
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_bready = 1'b0;
    end else begin
      kind = READ;
      address = choice < 85 ? REG_SCRATCH : REG_ID;
      axi_arvalid = 1'b1;
      axi_rready = 1'b0;
      read_possible = possible;
    end
    if (kind == WRITE) begin
      axi_awaddr = address;
      axi_wdata = write_value;
    end else begin
      axi_araddr = address;
    end
  endfunction

  function automatic void end_access();
    kind = NONE;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    gap = random_below(4);
  endfunction

  function automatic void finish_read(logic [31:0] data, logic [1:0] response);
    reads_done++;
    if (response != 2'b00) fail("data", $sformatf("read of 0x%03h answered %b", address, response));
    if (address == REG_ID) begin
      if (data != 32'h414E_4B31) fail("data", $sformatf("ID reads %h", data));
      return;
    end
    scratch_reads++;
    if (!has_value(read_possible, int'(data)) && !has_value(possible, int'(data)))
      fail("scratch", $sformatf("SCRATCH reads %h, possible:%s%s (last pulse %0d cycles)", data,
                                values_text(read_possible), values_text(possible), last_width));
  endfunction

  // A response that the master has no taken request for. Within a reset
  // window after the master abandoned an access, it is that access's stale
  // answer, to a request that the master had or had not seen taken. The
  // design needs QUIET_DELAY core edges to see cfg_rst_n, so a stale answer
  // before that is counted and passed; one after it shows that the outputs
  // came back before the slave's own reset had cleared it. With the master's
  // request still up, the slave took it in a handshake that the master never
  // saw.
  function automatic void foreign_response(string name);
    if (abandoned_in_window && core_cycle - last_fall_cycle <= QUIET_DELAY)
      early_stale++;
    else if (abandoned_in_window && abandoned_taken)
      fail("stale", $sformatf("%s response after the master's reset, to a request taken before it (last pulse %0d cycles)",
                              name, last_width));
    else if (abandoned_in_window)
      fail("unseen", $sformatf("%s response after the master's reset, to a request it never saw taken (last pulse %0d cycles)",
                               name, last_width));
    else if ((name == "write" && kind == WRITE) || (name == "read" && kind == READ))
      fail("early", $sformatf("%s response before the master saw its request taken (last pulse %0d cycles)", name,
                              last_width));
    else
      fail("unrequested", $sformatf("%s response with no %s outstanding (last pulse %0d cycles)", name, name,
                                    last_width));
  endfunction

  // One step for each rising edge of cfg_clk_out, taken half a core cycle
  // after it with the values from just before it. The master's own outputs
  // have not moved since the edge.
  function automatic void master_edge();
    logic s_awready;
    logic s_wready;
    logic s_bvalid;
    logic [1:0] s_bresp;
    logic s_arready;
    logic s_rvalid;
    logic [1:0] s_rresp;
    logic [31:0] s_rdata;
    s_awready = edge_outputs.awready;
    s_wready = edge_outputs.wready;
    s_bvalid = edge_outputs.bvalid;
    s_bresp = edge_outputs.bresp;
    s_arready = edge_outputs.arready;
    s_rvalid = edge_outputs.rvalid;
    s_rresp = edge_outputs.rresp;
    s_rdata = edge_outputs.rdata;

    if (in_window && edge_reset_n && core_cycle > window_end) begin
      in_window = 1'b0;
      abandoned_in_window = 1'b0;
      possible = after_window;
    end

    // A response that fell without being taken was cleared by a reset, and
    // the slave has no answer left to give until a new request is taken.
    if (s_bvalid === 1'b1) begin
      if (b_withdrawn)
        fail("withdrawn", $sformatf("write response back after it fell untaken (last pulse %0d cycles)", last_width));
      b_withdrawn = 1'b0;
      b_up = !axi_bready;
    end else begin
      if (b_up) b_withdrawn = 1'b1;
      b_up = 1'b0;
    end
    if (s_rvalid === 1'b1) begin
      if (r_withdrawn)
        fail("withdrawn", $sformatf("read response back after it fell untaken (last pulse %0d cycles)", last_width));
      r_withdrawn = 1'b0;
      r_up = !axi_rready;
    end else begin
      if (r_up) r_withdrawn = 1'b1;
      r_up = 1'b0;
    end

    if (!edge_reset_n) begin
      if (kind != NONE) begin
        abandoned++;
        abandoned_in_window = 1'b1;
        abandoned_taken = request_done;
      end
      kind = NONE;
      master_in_reset = 1'b1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      foreign_b = 1'b0;
      foreign_r = 1'b0;
      gap = random_below(3);
      return;
    end
    if (master_in_reset) begin
      master_in_reset = 1'b0;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
    end

    // responses
    if (s_bvalid !== 1'b1) begin
      foreign_b = 1'b0;
    end else if (!(kind == WRITE && request_done)) begin
      if (!foreign_b) foreign_response("write");
      foreign_b = 1'b1;
    end else if (axi_bready) begin
      writes_done++;
      if (s_bresp != 2'b00) fail("data", $sformatf("write of 0x%03h answered %b", address, s_bresp));
      end_access();
    end
    if (s_rvalid !== 1'b1) begin
      foreign_r = 1'b0;
    end else if (!(kind == READ && request_done)) begin
      if (!foreign_r) foreign_response("read");
      foreign_r = 1'b1;
    end else if (axi_rready) begin
      finish_read(s_rdata, s_rresp);
      end_access();
    end

    // requests
    if (kind == WRITE && !request_done) begin
      if (axi_awvalid && s_awready) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && s_wready) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (address_done && data_done) begin
        request_done = 1'b1;
        b_withdrawn = 1'b0;
        note_write_taken(int'(write_value));
      end
    end
    if (kind == READ && !request_done && axi_arvalid && s_arready) begin
      request_done = 1'b1;
      r_withdrawn = 1'b0;
      axi_arvalid = 1'b0;
    end
    if (request_done) begin
      if (ready_delay > 0) ready_delay--;
      else if (kind == WRITE) axi_bready = 1'b1;
      else axi_rready = 1'b1;
    end

    // time-out: a pulse since the access started may have taken it
    if (kind != NONE) begin
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        if (pulses != access_pulses) begin
          lost_to_reset++;
        end else begin
          fail("answer", $sformatf("%s of 0x%03h not answered in %0d CFG_CLK cycles (request %s)",
                                   kind == WRITE ? "write" : "read", address, ACCESS_TIMEOUT,
                                   request_done ? "taken" : "not taken"));
        end
        end_access();
      end
    end else if (gap > 0) begin
      gap--;
    end else begin
      start_access();
    end
  endfunction

  always @(posedge core_clk) begin
    edge_clock = cfg_clk_out;
    edge_reset_n = cfg_rst_n;
    edge_outputs = outputs_now;
  end

  always @(negedge core_clk) if (master_on && edge_clock === 1'b0 && cfg_clk_out === 1'b1) master_edge();

  // STIMULUS
  string pulse_set;
  int    widths[$];
  int    width_count[int];
  int    both_resets;

  task automatic cfg_pulse(int width);
    last_width = width;
    cfg_rst_n = 1'b0;
    cycles(width);
    cfg_rst_n = 1'b1;
    width_count[width] += 1;
  endtask

  initial begin
    int width;
    errors = 0;
    core_cycle = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    kind = NONE;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = 4'hF;
    axi_araddr = '0;
    possible = '{0};
    last_write_cycle = -100;
    tables_init();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("report=%d", report_limit));
    if (!$value$plusargs("pulses=%s", pulse_set)) pulse_set = "all";
    case (pulse_set)
      "short": widths = '{1, 2, 3};
      "long": widths = '{5, 8, 12, 40};
      "all": widths = '{1, 2, 3, 1, 2, 3, 5, 8, 12, 40};
      default: begin
        fail("setup", $sformatf("unknown pulse set %s", pulse_set));
        finish_run();
      end
    endcase
    $display("cfg_rst_n pulses: %s, seed %0d, %0d trials", pulse_set, seed, trials);
    random_state = mix64(64'(seed) ^ 64'hAC1D);

    // power-on reset of both domains
    cycles(24);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(64);
    monitor_on = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    master_on = 1'b1;
    cycles(400);

    // cfg resets alone, long and short, at every phase of CFG_CLK
    for (int trial = 0; trial < trials; trial++) begin
      cycles(12 + random_below(60));
      width = widths[random_below(widths.size())];
      cfg_pulse(width);
    end

    // resets of both domains, which stop CFG_CLK
    for (int trial = 0; trial < (pulse_set == "short" ? 0 : 4); trial++) begin
      cycles(40 + random_below(9));
      core_rst_n = 1'b0;
      cycles(2 + trial);
      cfg_rst_n = 1'b0;
      cycles(30);
      if (trial % 2 == 0) cfg_rst_n = 1'b1;
      cycles(1 + trial);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      both_resets++;
    end
    cycles(600);

    foreach (width_count[w]) $display("cfg_rst_n pulses of %0d core cycles: %0d", w, width_count[w]);
    $display("resets of both domains: %0d", both_resets);
    $display("master: %0d writes and %0d reads answered (%0d of SCRATCH), %0d abandoned in reset, %0d lost to a reset",
             writes_done, reads_done, scratch_reads, abandoned, lost_to_reset);
    $display("responses to abandoned accesses within %0d core edges of cfg_rst_n falling: %0d", QUIET_DELAY,
             early_stale);
    $display("output changes: %0d at CFG_CLK rising edges, %0d at falling edges, %0d while CFG_CLK stood still or stopped",
             changes_on_rise, changes_on_fall, changes_standing);
    $display("FIGURE falling_edge_changes %0d", changes_on_fall);
    if (writes_done < trials / 2 || scratch_reads < trials / 4)
      fail("traffic", $sformatf("only %0d writes and %0d SCRATCH reads completed", writes_done, scratch_reads));
    finish_run();
  end

endmodule
