// Clocks, resets and the release sequence of a four-state reset run, with its watch on the control outputs.
`timescale 1ns / 1ps

module reset_run #(
  parameter int    LANES = 4,
  parameter int    WIDTH = 1,
  parameter string NAMES = ""                   // one name a control bit, bit 0 first, comma-separated
) (
  output logic             core_clk = 1'b0,
  output logic [LANES-1:0] rx_lane_clk = '0,
  output logic             core_rst_n = 1'b0,
  output logic             cfg_rst_n = 1'b0,
  output logic [LANES-1:0] rx_lane_rst_n = '0,
  input  logic [WIDTH-1:0] controls
);

  localparam realtime CORE_PERIOD = 0.888889;
  localparam realtime LANE_PERIOD = 1.2411;
  localparam int      RESET_CYCLES = 32;
  localparam int      RUN_CYCLES = 1000;        // past the port start hold and the cfg restart

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // each lane on its own phase
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(lane * 0.0731);
      forever #(LANE_PERIOD / 2) rx_lane_clk[lane] = ~rx_lane_clk[lane];
    end
  end

  // RESETS
  logic released = 1'b0;

  // WATCH
  control_watch #(
    .WIDTH (WIDTH),
    .NAMES (NAMES)
  ) u_watch (
    .clk      (core_clk),
    .released (released),
    .controls (controls)
  );

  // SEQUENCE
  initial begin
    int failures;
    int known_from;

    if (!$value$plusargs("known_from=%d", known_from)) begin
      known_from = 0;
    end

    // The design's assertions wait for the release, because their disable
    // condition is a synchronized reset that starts unknown. The bench has
    // none of its own, so every assertion is switched.
    $assertoff(0);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    rx_lane_rst_n <= '1;
    released <= 1'b1;
    $asserton(0);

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
