// Four-state reset run of the partition: no control output may be unknown once every reset is released.
`timescale 1ns / 1ps

module rx_port_reset_tb;

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime LANE_PERIOD = 1.2411;
  localparam int      RESET_CYCLES = 32;
  localparam int      RUN_CYCLES = 1000;        // past the port start hold

  // CLOCKS
  // CFG_CLK is CORE_CLK divided by two, as the top makes it.
  logic       core_clk = 1'b0;
  logic       cfg_clk = 1'b0;
  logic [3:0] rx_lane_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(lane * 0.0731);
      forever #(LANE_PERIOD / 2) rx_lane_clk[lane] = ~rx_lane_clk[lane];
    end
  end

  // RESETS
  logic       core_rst_n = 1'b0;
  logic       cfg_rst_n = 1'b0;
  logic [3:0] rx_lane_rst_n = '0;
  logic       released = 1'b0;

  // CONTROL OUTPUTS
  logic xbar_rx_valid;
  logic xbar_rx_error;
  logic cfg_ready;
  logic link_rseq_valid;
  logic link_ack_valid;
  logic link_ack_request;
  logic link_init_valid;
  logic link_init_seen;
  logic link_init_run;
  logic link_port_enable;

  // LANE DATA
  // The marker search decides lock from the lane words, so unknown words make
  // lock unknown in the cell models, where the RTL takes the else branch of
  // an unknown condition. The lanes therefore carry zeros unless
  // +unknown_lanes is given.
  logic [127:0] rx_lane_data;

  initial begin
    rx_lane_data = $test$plusargs("unknown_lanes") ? 'x : '0;
  end

  // DESIGN
  // The other data inputs and the register bus's write flag stay unknown
  // throughout. The crossbar grants nothing, no register access is made and
  // the link is not running.
  rx_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .rx_lane_clk      (rx_lane_clk),
    .rx_lane_rst_n    (rx_lane_rst_n),
    .rx_lane_data     (rx_lane_data),
    .xbar_rx_valid    (xbar_rx_valid),
    .xbar_rx_flit     (),
    .xbar_rx_error    (xbar_rx_error),
    .xbar_rx_credit   (1'b0),
    .cfg_valid        (1'b0),
    .cfg_write        (1'bx),
    .cfg_addr         ('x),
    .cfg_wdata        ('x),
    .cfg_ready        (cfg_ready),
    .cfg_rdata        (),
    .link_rseq_valid  (link_rseq_valid),
    .link_rseq        (),
    .link_ack_valid   (link_ack_valid),
    .link_ack         (),
    .link_ack_request (link_ack_request),
    .link_init_valid  (link_init_valid),
    .link_init_seen   (link_init_seen),
    .link_init_run    (link_init_run),
    .link_running     (1'b0),
    .link_port_enable (link_port_enable),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('x),
    .scan_out         ()
  );

  // WATCH
  control_watch #(
    .WIDTH (10),
    .NAMES ({"xbar_rx_valid,xbar_rx_error,cfg_ready,link_rseq_valid,link_ack_valid,",
             "link_ack_request,link_init_valid,link_init_seen,link_init_run,link_port_enable"})
  ) u_watch (
    .clk      (core_clk),
    .released (released),
    .controls ({link_port_enable, link_init_run, link_init_seen, link_init_valid, link_ack_request,
                link_ack_valid, link_rseq_valid, cfg_ready, xbar_rx_error, xbar_rx_valid})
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
