// Unit testbench of the AXI slave with clock control, one transmitter and register bus models.
module axi_slave_tb;
  import ananke_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS, RESETS AND DUT

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  always #444 core_clk = ~core_clk;

  logic core_clk_root;
  logic cfg_clk;
  logic core_rst;
  logic cfg_rst;
  logic cfg_rst_n_port;

  clock_ctrl u_clock_ctrl (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .core_clk_root  (core_clk_root),
    .cfg_clk_root   (cfg_clk),
    .cfg_clk_out    (),
    .core_rst       (core_rst),
    .cfg_rst        (cfg_rst),
    .cfg_rst_n_port (cfg_rst_n_port)
  );

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ready;
  logic [127:0] cfg_rdata;
  logic [3:0]   port_enable;
  logic [3:0]   tx_reg_index;
  logic [3:0]   tx_clear_toggle;
  logic [127:0] tx_reg_rdata;
  logic [3:0]   tx_in_reset;
  logic [3:0]   tx_link_running;
  logic [15:0]  replay_timeout;
  logic [15:0]  ack_interval;

  axi_slave dut (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .core_rst        (core_rst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rdata       (cfg_rdata),
    .port_enable     (port_enable),
    .tx_reg_index    (tx_reg_index),
    .tx_clear_toggle (tx_clear_toggle),
    .tx_reg_rdata    (tx_reg_rdata),
    .tx_in_reset     (tx_in_reset),
    .tx_link_running (tx_link_running),
    .replay_timeout  (replay_timeout),
    .ack_interval    (ack_interval)
  );

  // TRANSMITTER OF PORT 0
  logic             pcs_tx_valid;
  logic [FLIT_W-1:0] pcs_tx_flit;
  logic             pcs_tx_credit;
  logic             xbar_tx_credit;
  logic             link_init_valid;
  logic             link_init_seen;
  logic             link_init_run;
  logic             link_ack_valid;
  logic             gbn_port_enable;

  gbn_tx u_gbn0 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .scan_en          (1'b0),
    .xbar_tx_valid    (1'b0),
    .xbar_tx_flit     ('0),
    .xbar_tx_credit   (xbar_tx_credit),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_tx_flit      (pcs_tx_flit),
    .pcs_tx_credit    (pcs_tx_credit),
    .link_rseq_valid  (1'b0),
    .link_rseq        ('0),
    .link_ack_valid   (link_ack_valid),
    .link_ack         ('1),
    .link_ack_request (1'b0),
    .link_init_valid  (link_init_valid),
    .link_init_seen   (link_init_seen),
    .link_init_run    (link_init_run),
    .link_port_enable (gbn_port_enable),
    .replay_timeout   (replay_timeout),
    .ack_interval     (ack_interval),
    .reg_index        (tx_reg_index),
    .reg_clear_toggle (tx_clear_toggle[0]),
    .reg_rdata        (tx_reg_rdata[31:0]),
    .link_running     (tx_link_running[0]),
    .in_reset         (tx_in_reset[0])
  );

  // The transmit PCS takes every flit at once and returns its credit.
  always @(posedge core_clk_root) begin
    pcs_tx_credit <= core_rst ? 1'b0 : pcs_tx_valid || pcs_grants > 0;
  end

  int pcs_grants = 0;

  always @(posedge core_clk_root) begin
    if (core_rst) begin
      pcs_grants <= 4;
    end else if (pcs_grants > 0 && !pcs_tx_valid) begin
      pcs_grants <= pcs_grants - 1;
    end
  end

  // MODELS OF PORTS 1 TO 3: transmit registers read back their index
  logic [3:1] stub_in_reset;
  logic [3:1] stub_running;

  for (genvar p = 1; p < 4; p++) begin : g_tx_stub
    always @(posedge core_clk_root) begin
      tx_reg_rdata[32*p +: 32] <= {16'hA000, 8'(p), 4'h0, tx_reg_index};
    end
    assign tx_in_reset[p] = stub_in_reset[p];
    assign tx_link_running[p] = stub_running[p];
  end

  // PARTITION REGISTER BUS MODELS
  logic [31:0] port_word [4][64];
  logic [3:0]  aligned;
  int          port_writes [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    always @(posedge cfg_clk) begin
      if (cfg_rst) begin
        cfg_ready[p] <= 1'b0;
        port_writes[p] <= 0;
      end else begin
        cfg_ready[p] <= cfg_valid[p];
        if (cfg_valid[p]) begin
          if (cfg_write) begin
            port_word[p][cfg_addr] <= cfg_wdata;
            port_writes[p] <= port_writes[p] + 1;
            cfg_rdata[32*p +: 32] <= '0;
          end else if (cfg_addr == 6'h01) begin
            cfg_rdata[32*p +: 32] <= {31'd0, aligned[p]};
          end else begin
            cfg_rdata[32*p +: 32] <= port_word[p][cfg_addr];
          end
        end
      end
    end
  end

  // BOOKKEEPING
  int errors = 0;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", core_cycle, message);
  endtask

  // AXI MASTER
  // Drives on the falling edge of the forwarded clock, as a master clocked by
  // cfg_clk_out would, and samples there.
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    guard = 0;
    do begin
      @(negedge cfg_clk);
      guard++;
    end while (!(axi_arready_seen) && guard < 100);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    guard = 0;
    while (!axi_rvalid && guard < 100) begin
      @(negedge cfg_clk);
      guard++;
    end
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge cfg_clk);
    axi_rready = 1'b0;
    if (guard >= 100) begin
      fail($sformatf("read of %h never answered", addr));
    end
  endtask

  // arready is seen at the edge where the handshake happens
  logic axi_arready_seen;
  logic axi_awready_seen;

  always @(posedge cfg_clk) begin
    axi_arready_seen <= axi_arready && axi_arvalid;
    axi_awready_seen <= axi_awready && axi_awvalid;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp);
    int guard;
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    guard = 0;
    do begin
      @(negedge cfg_clk);
      guard++;
    end while (!axi_awready_seen && guard < 100);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    guard = 0;
    while (!axi_bvalid && guard < 100) begin
      @(negedge cfg_clk);
      guard++;
    end
    resp = axi_bresp;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
    if (guard >= 100) begin
      fail($sformatf("write of %h never answered", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp, input string name);
    logic [31:0] data;
    logic [1:0] got;
    axi_read(addr, data, got);
    if (data !== value || got !== resp) begin
      fail($sformatf("%s: read %h gives %h resp %0d, expected %h resp %0d", name, addr, data, got, value, resp));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [3:0] strobe, input logic [1:0] resp, input string name);
    logic [1:0] got;
    axi_write(addr, value, strobe, got);
    if (got !== resp) begin
      fail($sformatf("%s: write %h gives resp %0d, expected %0d", name, addr, got, resp));
    end
  endtask

  task automatic pulse_init(input logic seen, input logic run);
    @(negedge core_clk);
    link_init_valid = 1'b1;
    link_init_seen = seen;
    link_init_run = run;
    @(negedge core_clk);
    link_init_valid = 1'b0;
  endtask

  // The transmitter ignores every INIT for one interval (1024 cycles) after
  // its reset, so the peer's INIT(Seen 1, Run 0) is repeated until it runs.
  task automatic start_link();
    int waited;
    waited = 0;
    while (!tx_link_running[0] && waited < 1200) begin
      pulse_init(1'b1, 1'b0);
      repeat (18) @(negedge core_clk);
      waited += 20;
    end
    repeat (10) @(negedge core_clk);
  endtask

  // TESTS

  task automatic test_registers();
    expect_read(12'h000, 32'h414E_4B31, OKAY, "ID");
    expect_read(12'h004, 32'h0, OKAY, "SCRATCH after reset");
    expect_write(12'h004, 32'h1234_5678, 4'hF, OKAY, "SCRATCH");
    expect_write(12'h004, 32'hAABB_CCDD, 4'b0101, OKAY, "SCRATCH bytes 0 and 2");
    expect_read(12'h004, 32'h12BB_56DD, OKAY, "SCRATCH after a strobed write");
    expect_read(12'h008, 32'd2048, OKAY, "REPLAY_TIMEOUT after reset");
    expect_read(12'h00C, 32'd1024, OKAY, "ACK_INTERVAL after reset");
    expect_write(12'h008, 32'hFFFF_0300, 4'hF, OKAY, "REPLAY_TIMEOUT");
    expect_read(12'h008, 32'h0000_0300, OKAY, "REPLAY_TIMEOUT below its minimum reads as written");
    expect_write(12'h00C, 32'd40, 4'hF, OKAY, "ACK_INTERVAL");
    expect_read(12'h00C, 32'd40, OKAY, "ACK_INTERVAL below its minimum reads as written");
    expect_write(12'h000, 32'h0, 4'hF, OKAY, "ID write");
    expect_read(12'h000, 32'h414E_4B31, OKAY, "ID after a write");
    // unmapped addresses
    expect_read(12'h014, 32'h0, OKAY, "unmapped global");
    expect_read(12'h0FC, 32'h0, OKAY, "unmapped global");
    expect_read(12'h154, 32'h0, OKAY, "unmapped partition word");
    expect_read(12'h528, 32'h0, OKAY, "unmapped transmit word");
    expect_read(12'h900, 32'h0, OKAY, "unmapped bank");
    expect_write(12'hF00, 32'h5, 4'hF, OKAY, "unmapped bank write");
    expect_read(12'h004, 32'h12BB_56DD, OKAY, "SCRATCH after unmapped writes");
    // partition register buses
    expect_write(12'h208, 32'hCAFE_0001, 4'hF, OKAY, "partition 1 word 2");
    if (port_word[1][2] !== 32'hCAFE_0001 || port_writes[0] != 0 || port_writes[2] != 0) begin
      fail("partition write went to the wrong bus or word");
    end
    expect_read(12'h208, 32'hCAFE_0001, OKAY, "partition 1 word 2");
    expect_write(12'h150, 32'h7, 4'hF, OKAY, "partition 0 word 0x14");
    expect_read(12'h150, 32'h7, OKAY, "partition 0 last word");
    // transmit registers of ports 1 to 3 read through their own index
    expect_read(12'h624, 32'hA000_0109, OKAY, "transmit port 1 word 9");
    expect_read(12'h818, 32'hA000_0306, OKAY, "transmit port 3 word 6");
    // PORT_STATUS gathers enables, aligned bits and running bits
    aligned = 4'b1010;
    expect_read(12'h010, {20'd0, tx_link_running, 4'b1010, port_enable}, OKAY, "PORT_STATUS");
  endtask

  // A read and a write arriving in the same cycle: the read is served first
  // and returns the value from before the write.
  task automatic test_collision();
    logic [31:0] data;
    int r_cycle;
    int b_cycle;
    int guard;
    expect_write(12'h004, 32'h1111_1111, 4'hF, OKAY, "SCRATCH");
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = 12'h004;
    axi_awvalid = 1'b1;
    axi_awaddr = 12'h004;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h2222_2222;
    axi_wstrb = 4'hF;
    axi_rready = 1'b1;
    axi_bready = 1'b1;
    r_cycle = -1;
    b_cycle = -1;
    guard = 0;
    while ((r_cycle < 0 || b_cycle < 0) && guard < 100) begin
      @(negedge cfg_clk);
      guard++;
      if (axi_arready_seen) begin
        axi_arvalid = 1'b0;
      end
      if (axi_awready_seen) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (axi_rvalid && r_cycle < 0) begin
        r_cycle = guard;
        data = axi_rdata;
      end
      if (axi_bvalid && b_cycle < 0) begin
        b_cycle = guard;
      end
    end
    @(negedge cfg_clk);
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    if (r_cycle < 0 || b_cycle < 0 || r_cycle > b_cycle) begin
      fail($sformatf("collision answered read at %0d and write at %0d", r_cycle, b_cycle));
    end
    if (data !== 32'h1111_1111) begin
      fail($sformatf("collision read returns %h, expected the value before the write", data));
    end
    expect_read(12'h004, 32'h2222_2222, OKAY, "SCRATCH after the collision");
  endtask

  // Port reset: the transmit registers answer SLVERR, read 0 and drop writes,
  // and the first access after the reset ends is served.
  task automatic test_port_reset();
    @(negedge core_clk);
    gbn_port_enable = 1'b0;
    port_enable[2] = 1'b0;
    stub_in_reset[3] = 1'b1;
    repeat (4) @(negedge core_clk);
    expect_read(12'h500, 32'h0, SLVERR, "TX_PACKETS of port 0 in port reset");
    expect_write(12'h500, 32'h0, 4'hF, SLVERR, "TX_PACKETS of port 0 in port reset");
    expect_read(12'h824, 32'h0, SLVERR, "STATE of port 3 in port reset");
    expect_read(12'h624, 32'hA000_0109, OKAY, "STATE of port 1 beside ports in port reset");
    expect_read(12'h408, 32'h0, OKAY, "partition 3 counter beside a port in port reset");
    expect_read(12'h308, 32'h0, SLVERR, "partition 2 counter in port reset");
    expect_write(12'h308, 32'h9, 4'hF, SLVERR, "partition 2 counter in port reset");
    if (port_writes[2] != 0) begin
      fail("write to a partition in port reset reached its bus");
    end
    expect_read(12'h354, 32'h0, OKAY, "partition 2 unmapped word in port reset");
    expect_write(12'h300, 32'h1, 4'hF, OKAY, "partition 2 CONTROL in port reset");
    expect_read(12'h300, 32'h1, OKAY, "partition 2 CONTROL in port reset");
    // access in the first cycle after the reset ends
    @(negedge cfg_clk);
    gbn_port_enable = 1'b1;
    port_enable[2] = 1'b1;
    stub_in_reset[3] = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    expect_read(12'h524, 32'h0, OKAY, "STATE of port 0 right after its port reset");
    stub_in_reset[2] = 1'b1;
    expect_read(12'h724, 32'h0, SLVERR, "STATE of port 2 in port reset alone");
    expect_read(12'h524, 32'h0, OKAY, "STATE of port 0 beside port 2 in port reset");
    stub_in_reset[2] = 1'b0;
    expect_read(12'h308, 32'h0, OKAY, "partition 2 counter right after its port reset");
  endtask

  // A counter clear in the same core cycle as a counted event leaves 1. The
  // restart event is placed at each offset from the clear's core cycle.
  task automatic test_clear_collision();
    logic [31:0] value;
    logic [1:0] resp;
    int event_cycle;
    int clear_cycle;
    int seen [3];
    bit toggled;
    logic old_toggle;
    start_link();
    if (!tx_link_running[0]) begin
      fail("transmitter of port 0 does not start");
      return;
    end
    seen = '{0, 0, 0};
    for (int delay = 0; delay < 24; delay++) begin
      axi_read(12'h514, value, resp);
      old_toggle = tx_clear_toggle[0];
      clear_cycle = -1;
      event_cycle = -1;
      fork
        begin
          expect_write(12'h514, 32'h0, 4'hF, OKAY, "clear LINK_RESTARTS");
        end
        begin
          repeat (delay) @(negedge core_clk);
          pulse_init(1'b0, 1'b0);
          // link_init_valid is registered and the restart counted a cycle later
          event_cycle = core_cycle + 1;
        end
        begin
          while (tx_clear_toggle[0] == old_toggle) begin
            @(negedge core_clk);
          end
          // the toggle flipped on the last rising edge and clears on the next
          clear_cycle = core_cycle + 1;
        end
      join
      repeat (4) @(negedge core_clk);
      axi_read(12'h514, value, resp);
      if (event_cycle == clear_cycle) begin
        seen[1]++;
      end else if (event_cycle > clear_cycle) begin
        seen[2]++;
      end else begin
        seen[0]++;
      end
      if (value !== (event_cycle >= clear_cycle ? 32'd1 : 32'd0)) begin
        fail($sformatf("LINK_RESTARTS reads %0d with the event %0d cycles after the clear", value, event_cycle - clear_cycle));
      end
      repeat (20) @(negedge core_clk);
    end
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) begin
      fail($sformatf("clear before, with and after the event: %0d %0d %0d", seen[0], seen[1], seen[2]));
    end
    $display("      clear before the event %0d times, in its cycle %0d, after it %0d", seen[2], seen[1], seen[0]);
  endtask

  // Each reset alone, and both together.
  task automatic test_resets();
    logic [31:0] restarts;
    logic [1:0] resp;
    int edges;
    // core reset alone: CFG_CLK runs, global registers answer, core-domain ones give SLVERR
    axi_read(12'h514, restarts, resp);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    edges = 0;
    fork
      begin
        repeat (20) begin
          @(posedge cfg_clk);
          edges++;
        end
      end
      begin
        repeat (44) @(negedge core_clk);
      end
    join_any
    if (edges < 20) begin
      fail("CFG_CLK stops in a core reset alone");
    end
    expect_read(12'h004, 32'h2222_2222, OKAY, "SCRATCH in core reset");
    expect_read(12'h500, 32'h0, SLVERR, "TX_PACKETS in core reset");
    expect_read(12'h208, 32'h0, SLVERR, "partition counter in core reset");
    expect_read(12'h200, port_word[1][0], OKAY, "partition CONTROL in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    expect_read(12'h524, 32'h0, OKAY, "STATE right after the core reset");
    // cfg reset alone: the AXI side is reset, accepts nothing, and counters keep their values
    start_link();
    pulse_init(1'b0, 1'b0);
    repeat (10) @(negedge core_clk);
    axi_read(12'h514, restarts, resp);
    if (restarts == 0) begin
      fail("no restart counted before the cfg reset");
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    // the pin reaches the AXI side through two synchronizers
    repeat (4) @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    repeat (12) begin
      @(negedge cfg_clk);
      if (axi_arready || axi_rvalid) begin
        fail("AXI accepts a request in cfg reset");
      end
    end
    axi_arvalid = 1'b0;
    cfg_rst_n = 1'b1;
    repeat (6) @(negedge cfg_clk);
    expect_read(12'h004, 32'h0, OKAY, "SCRATCH after a cfg reset");
    expect_read(12'h514, restarts, OKAY, "LINK_RESTARTS kept through a cfg reset");
    // both resets, cfg released first: CFG_CLK stands still, then every
    // CFG_CLK register is reset on running edges
    expect_write(12'h004, 32'h3333_3333, 4'hF, OKAY, "SCRATCH");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    cfg_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);
    expect_read(12'h004, 32'h0, OKAY, "SCRATCH after both resets, cfg released first");
    expect_read(12'h008, 32'd2048, OKAY, "REPLAY_TIMEOUT after both resets");
  endtask

  // MAIN
  string current = "";
  int errors_before = 0;
  int passed = 0;
  int failed = 0;

  task automatic run(input string name);
    if (current != "") begin
      if (errors == errors_before) begin
        passed++;
        $display("PASS %s", current);
      end else begin
        failed++;
        $display("FAIL %s", current);
      end
    end
    errors_before = errors;
    current = name;
  endtask

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    port_enable = 4'b1111;
    foreach (port_word[p, w]) begin
      port_word[p][w] = '0;
    end
    aligned = '0;
    stub_in_reset = '0;
    stub_running = 3'b101;
    link_init_valid = 1'b0;
    link_init_seen = 1'b0;
    link_init_run = 1'b0;
    link_ack_valid = 1'b0;
    gbn_port_enable = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (30) @(negedge core_clk);
    run("registers");
    test_registers();
    run("collision");
    test_collision();
    run("port reset");
    test_port_reset();
    run("clear collision");
    test_clear_collision();
    run("resets");
    test_resets();
    run("");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(888 * 200000);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
