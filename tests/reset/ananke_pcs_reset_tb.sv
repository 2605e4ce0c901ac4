// Four-state reset run of the top: no control output may be unknown once every reset is released.
`timescale 1ns / 1ps

module ananke_pcs_reset_tb;

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime LANE_PERIOD = 1.2411;
  localparam int      RESET_CYCLES = 32;
  localparam int      RUN_CYCLES = 1000;        // past the port start hold and the cfg restart

  // CLOCKS
  logic        core_clk = 1'b0;
  logic [15:0] rx_lane_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // each lane on its own phase
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      #(lane * 0.0731);
      forever #(LANE_PERIOD / 2) rx_lane_clk[lane] = ~rx_lane_clk[lane];
    end
  end

  // RESETS
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [15:0] rx_lane_rst_n = '0;
  logic        released = 1'b0;

  // CONTROL OUTPUTS
  logic [3:0] xbar_rx_valid;
  logic [3:0] xbar_rx_error;
  logic [3:0] xbar_tx_credit;
  logic [3:0] pcs_tx_valid;
  logic       axi_awready;
  logic       axi_wready;
  logic       axi_bvalid;
  logic [1:0] axi_bresp;
  logic       axi_arready;
  logic       axi_rvalid;
  logic [1:0] axi_rresp;
  logic       cfg_clk_out;

  // DESIGN
  // Data inputs stay unknown throughout. Valid and credit inputs are 0, and
  // the AXI master is ready for responses.
  ananke_pcs dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .rx_lane_clk    (rx_lane_clk),
    .rx_lane_rst_n  (rx_lane_rst_n),
    .rx_lane_data   ('x),
    .xbar_rx_valid  (xbar_rx_valid),
    .xbar_rx_flit   (),
    .xbar_rx_error  (xbar_rx_error),
    .xbar_rx_credit (4'h0),
    .xbar_tx_valid  (4'h0),
    .xbar_tx_flit   ('x),
    .xbar_tx_credit (xbar_tx_credit),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_flit    (),
    .pcs_tx_credit  (4'h0),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     ('x),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      ('x),
    .axi_wstrb      ('x),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     ('x),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      (axi_rresp),
    .cfg_clk_out    (cfg_clk_out),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       ()
  );

  // WATCH
  control_watch #(
    .WIDTH (26),
    .NAMES ({"xbar_rx_valid[0],xbar_rx_valid[1],xbar_rx_valid[2],xbar_rx_valid[3],",
             "xbar_rx_error[0],xbar_rx_error[1],xbar_rx_error[2],xbar_rx_error[3],",
             "xbar_tx_credit[0],xbar_tx_credit[1],xbar_tx_credit[2],xbar_tx_credit[3],",
             "pcs_tx_valid[0],pcs_tx_valid[1],pcs_tx_valid[2],pcs_tx_valid[3],",
             "axi_awready,axi_wready,axi_bvalid,axi_bresp[0],axi_bresp[1],",
             "axi_arready,axi_rvalid,axi_rresp[0],axi_rresp[1],cfg_clk_out"})
  ) u_watch (
    .clk      (core_clk),
    .released (released),
    .controls ({cfg_clk_out, axi_rresp, axi_rvalid, axi_arready,
                axi_bresp, axi_bvalid, axi_wready, axi_awready,
                pcs_tx_valid, xbar_tx_credit, xbar_rx_error, xbar_rx_valid})
  );

  // SEQUENCE
  initial begin
    int failures;
    int known_from;

    if (!$value$plusargs("known_from=%d", known_from)) begin
      known_from = 0;
    end

    // The design's assertions wait for the release, because their disable
    // condition is a synchronized reset that starts unknown.
    $assertoff(0, dut);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    rx_lane_rst_n <= '1;
    released <= 1'b1;
    $asserton(0, dut);

    repeat (RUN_CYCLES) @(negedge core_clk);
    #(CORE_PERIOD / 4);

    $display("Reset four-state: control outputs from the first core cycle after the release (cycle 0), known from cycle %0d required",
             known_from);
    failures = u_watch.report(known_from);
    if (failures != 0) begin
      $error("Reset four-state: FAIL, %0d control bits unknown at or after cycle %0d", failures, known_from);
    end else begin
      $display("Reset four-state: pass, %0d core cycles after the release", RUN_CYCLES);
    end
    $finish;
  end

endmodule
