// Unit bench of port_regs and port_reset: register bus, counter clears, port disable and resets.
module port_regs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ananke_pkg::*;

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] CW_CORRECTED = 6'h02;
  localparam logic [5:0] SYMBOLS_CORRECTED = 6'h04;
  localparam logic [5:0] STALE_DISCARDS = 6'h0E;
  localparam logic [5:0] FIFO_OVERFLOWS = 6'h12;
  localparam logic [5:0] CORR_GATE_CYCLES = 6'h13;
  localparam logic [5:0] R_EXP = 6'h14;
  localparam logic [5:0] UNMAPPED = 6'h30;

  // CLOCKS
  // CFG_CLK rises with every second CORE_CLK edge, as the divider at the top makes it.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst = 1'b1;
  logic cfg_rst = 1'b1;

  always #0.444 core_clk = !core_clk;
  always #0.888 cfg_clk = !cfg_clk;

  // DESIGN
  logic        port_enable;
  logic        root_gate_enable;
  logic        port_rst;
  logic        link_port_enable;
  logic        gate_open;
  logic        port_clk;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        cw_corrected = 1'b0;
  logic [3:0]  symbols_corrected = '0;
  logic [1:0]  stale_discards = '0;
  logic [3:0]  lane_overflow = '0;
  logic        correction_gate_open = 1'b0;

  port_reset u_port_reset (
    .clk              (core_clk),
    .core_rst         (core_rst),
    .port_enable      (port_enable),
    .root_gate_enable (root_gate_enable),
    .port_rst         (port_rst),
    .link_port_enable (link_port_enable)
  );

  // Root gate: the enable is latched while the clock is low.
  always_latch begin
    if (!core_clk) begin
      gate_open = root_gate_enable;
    end
  end

  assign port_clk = core_clk && gate_open;

  port_regs u_regs (
    .cfg_clk              (cfg_clk),
    .cfg_rst              (cfg_rst),
    .core_clk             (port_clk),
    .core_rst             (port_rst),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ready            (cfg_ready),
    .cfg_rdata            (cfg_rdata),
    .port_enable          (port_enable),
    .aligned              (1'b1),
    .lane_locked          (4'b1011),
    .root_gate_open       (root_gate_enable),
    .correction_gate_open (correction_gate_open),
    .r_exp                (12'hA5C),
    .cw_corrected         (cw_corrected),
    .cw_uncorrectable     (1'b0),
    .symbols_corrected    (symbols_corrected),
    .cw_dropped           (1'b0),
    .lost_block_a         (1'b0),
    .lost_block_b         (1'b0),
    .crch_error_a         (1'b0),
    .crch_error_b         (1'b0),
    .crcp_error_a         (1'b0),
    .crcp_error_b         (1'b0),
    .packet_a             (1'b0),
    .packet_b             (1'b0),
    .stale_discards       (stale_discards),
    .bypass_drop          (1'b0),
    .error_tail           (1'b0),
    .align_loss           (1'b0),
    .lane_overflow        (lane_overflow)
  );

  // BUS ACCESS
  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %t: %s", $time, message);
  endtask

  // One request in one CFG_CLK cycle; the response is checked one cycle later.
  task automatic access(input bit write, input logic [5:0] addr, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge cfg_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge cfg_clk);
    cfg_valid = 1'b0;
    if (!cfg_ready) begin
      fail($sformatf("no response to the access of word %0h", addr));
    end
    read_data = cfg_rdata;
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    access(1'b0, addr, '0, got);
    if (got !== value) begin
      fail($sformatf("%s: word %0h reads %0h, %0h expected", what, addr, got, value));
    end
  endtask

  task automatic write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  // Event pulses of one core cycle each, driven between core edges.
  task automatic pulse_corrected(input int count);
    repeat (count) begin
      @(negedge core_clk);
      cw_corrected = 1'b1;
      @(negedge core_clk);
      cw_corrected = 1'b0;
    end
  endtask

  task automatic wait_port_running();
    int limit;
    limit = 0;
    while (!link_port_enable && limit < 1000) begin
      @(posedge core_clk);
      limit++;
    end
    if (!link_port_enable) begin
      fail("the port never came out of its port reset");
    end
  endtask

  // SCENARIOS
  task automatic test_reset_and_status();
    int cycles;
    cycles = 0;
    while (!link_port_enable && cycles < 1000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles < 128 || cycles > 132) begin
      fail($sformatf("port reset ended %0d cycles after the core reset, 128 expected", cycles));
    end
    expect_read(CONTROL, 32'd1, "CONTROL after reset");
    expect_read(STATUS, 32'b0110111, "STATUS");
    expect_read(R_EXP, 32'hA5C, "R_EXP");
    expect_read(UNMAPPED, 32'd0, "unmapped word");
    write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'b0110111, "STATUS after a write");
  endtask

  task automatic test_counters();
    pulse_corrected(5);
    expect_read(CW_CORRECTED, 32'd5, "five events");
    @(negedge core_clk);
    symbols_corrected = 4'd7;
    stale_discards = 2'd3;
    lane_overflow = 4'b1101;
    correction_gate_open = 1'b1;
    @(negedge core_clk);
    symbols_corrected = 4'd0;
    stale_discards = 2'd0;
    lane_overflow = 4'b0000;
    correction_gate_open = 1'b0;
    expect_read(SYMBOLS_CORRECTED, 32'd7, "symbol count");
    expect_read(STALE_DISCARDS, 32'd3, "stale count");
    expect_read(FIFO_OVERFLOWS, 32'd3, "overflow lanes");
    expect_read(CORR_GATE_CYCLES, 32'd1, "gate cycles");
  endtask

  // The write is taken on a CFG_CLK edge; the clear acts in the core cycle that follows that edge
  // and in no other. An event in that cycle survives it, an event in the next cycle adds to it.
  task automatic test_clear_alignment();
    pulse_corrected(3);
    @(negedge cfg_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = CW_CORRECTED;
    cfg_wdata = '0;
    @(posedge cfg_clk);
    #0.1;
    cfg_valid = 1'b0;
    cw_corrected = 1'b1;
    @(posedge core_clk);
    #0.1;
    cw_corrected = 1'b1;
    @(posedge core_clk);
    #0.1;
    cw_corrected = 1'b0;
    expect_read(CW_CORRECTED, 32'd2, "events in the clear cycle and the one after");
    write(CW_CORRECTED, 32'd0);
    expect_read(CW_CORRECTED, 32'd0, "clear alone");
  endtask

  task automatic test_port_disable();
    pulse_corrected(4);
    write(CONTROL, 32'd0);
    repeat (3) @(posedge core_clk);
    if (link_port_enable || !port_rst) begin
      fail("disable did not take the port into its port reset");
    end
    expect_read(CW_CORRECTED, 32'd0, "counter of a port in reset");
    expect_read(STATUS, 32'd0, "STATUS of a port in reset");
    expect_read(CONTROL, 32'd0, "CONTROL of a disabled port");
    write(CW_CORRECTED, 32'd0);
    repeat (140) @(posedge core_clk);
    if (root_gate_enable) begin
      fail("the root gate is still open after the hold");
    end
    write(CONTROL, 32'd1);
    repeat (3) @(posedge core_clk);
    if (!root_gate_enable || !port_rst) begin
      fail("enable did not open the gate under reset");
    end
    wait_port_running();
    expect_read(CW_CORRECTED, 32'd0, "counter after the port reset");
    pulse_corrected(2);
    expect_read(CW_CORRECTED, 32'd2, "counting after enable");
  endtask

  task automatic test_cfg_reset();
    pulse_corrected(1);
    write(CONTROL, 32'd0);
    @(negedge cfg_clk);
    cfg_rst = 1'b1;
    @(negedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst = 1'b0;
    if (cfg_ready) begin
      fail("response during the cfg reset");
    end
    expect_read(CONTROL, 32'd1, "CONTROL in the first cycle after the cfg reset");
    wait_port_running();
    expect_read(CW_CORRECTED, 32'd0, "counter after the restart");
    pulse_corrected(3);
    write(STALE_DISCARDS, 32'd0);
    @(negedge core_clk);
    stale_discards = 2'd2;
    @(negedge core_clk);
    stale_discards = 2'd0;
    // The synchronizer raises the reset just after a CFG_CLK edge.
    @(posedge cfg_clk);
    #0.05;
    cfg_rst = 1'b1;
    @(posedge cfg_clk);
    #0.05;
    cfg_rst = 1'b0;
    pulse_corrected(1);
    expect_read(CW_CORRECTED, 32'd4, "counter kept through a cfg reset alone");
    expect_read(STALE_DISCARDS, 32'd2, "last cleared counter kept through a cfg reset alone");
  endtask

  task automatic test_core_reset();
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    expect_read(CW_CORRECTED, 32'd0, "counter in the port reset after a core reset");
    expect_read(CONTROL, 32'd1, "CONTROL through a core reset");
    wait_port_running();
    expect_read(CW_CORRECTED, 32'd0, "counter after a core reset");
  endtask

  initial begin
    errors = 0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;
    test_reset_and_status();
    test_counters();
    test_clear_alignment();
    test_port_disable();
    test_cfg_reset();
    test_core_reset();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
