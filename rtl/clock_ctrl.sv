// Clock and reset control of the top: test muxes, the CFG_CLK divider and the reset synchronizers.
module clock_ctrl (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  output logic core_clk_root,                   // CORE_CLK after the test mux
  output logic cfg_clk_root,                    // CFG_CLK after its test mux
  output logic cfg_clk_out,                     // CFG_CLK forwarded to the AXI master
  output logic core_rst,                        // on core_clk_root
  output logic cfg_rst,                         // on cfg_clk_root
  output logic cfg_rst_n_port                   // to each partition's cfg_rst_n
);

  localparam int RESTART_CYCLES = 16;           // core cycles, eight CFG_CLK edges

  // CORE_CLK TEST MUX
  clock_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  // RESETS SEEN ON THE CORE CLOCK
  logic cfg_rst_core;

  reset_sync u_core_rst_sync (
    .clk      (core_clk_root),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  reset_sync u_cfg_rst_core_sync (
    .clk      (core_clk_root),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst_core)
  );

  // DIVIDE BY 2
  // The divider has no other start value than its reset, which would stop
  // CFG_CLK. It is held only while both domains are in reset, so the AXI slave
  // answers in a core reset alone and the cfg synchronizers see edges in a
  // cfg reset alone.
  logic both_in_reset;
  logic both_in_reset_q;
  logic divider_hold;
  logic cfg_clk_divided;
  logic cfg_clk_buffered;

  // The hold lasts one cycle past the resets, so that a change of the cfg
  // port at a held edge is never followed by a CFG_CLK edge one cycle later.
  assign both_in_reset = core_rst && cfg_rst_core;
  assign divider_hold = both_in_reset || both_in_reset_q;

  always_ff @(posedge core_clk_root) begin
    both_in_reset_q <= both_in_reset;
  end

  always_ff @(posedge core_clk_root) begin
    if (divider_hold) begin
      cfg_clk_divided <= 1'b0;
    end else begin
      cfg_clk_divided <= !cfg_clk_divided;
    end
  end

  // A copy of the divider's phase on the ordinary tree, for logic that needs
  // it as data. The divider flop stands at the trunk root, and from there
  // its output needed over 200 ps of hold delay at FF to reach the leaves.
  logic cfg_phase;

  always_ff @(posedge core_clk_root) begin
    if (divider_hold) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  // The generated CFG_CLK is defined on this buffer's output, not on the flop.
  BUFx4_ASAP7_75t_R u_cfg_clk_buf (
    .A (cfg_clk_divided),
    .Y (cfg_clk_buffered)
  );

  // CFG_CLK TEST MUX
  clock_mux u_cfg_mux (
    .clk_func  (cfg_clk_buffered),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk_root)
  );

  // The AXI master is clocked by the divided clock as it leaves the tree root.
  assign cfg_clk_out = cfg_clk_root;

  // CFG RESET
  // CFG_CLK stood still while the divider was held, so the cfg reset is
  // stretched over RESTART_CYCLES after the hold ends. Every CFG_CLK register
  // then sees its reset on running edges, also when cfg_rst_n rose first.
  logic [RESTART_CYCLES-1:0] hold_history;
  logic                      cfg_reset_request;
  logic                      request_held;      // a request since the last port update
  logic [1:0]                quiet_edges;       // port updates since the last request
  logic                      port_update;

  assign cfg_reset_request = cfg_rst_core || hold_history != '0;

  // The port also gates the AXI handshake outputs, so it changes only on the
  // core edges that raise CFG_CLK, or while the divider is held and CFG_CLK
  // stands still. A request between two such edges is kept for the next one,
  // and the port stays low for three more CFG_CLK edges after the last
  // request, so the slave's own synchronizer has reset its responses before
  // the outputs show them again.
  assign port_update = divider_hold || !cfg_phase;

  always_ff @(posedge core_clk_root) begin
    hold_history <= {hold_history[RESTART_CYCLES-2:0], divider_hold};
    request_held <= !port_update && (request_held || cfg_reset_request);
    if (port_update) begin
      if (cfg_reset_request || request_held) begin
        quiet_edges <= '0;
      end else if (quiet_edges != '1) begin
        quiet_edges <= quiet_edges + 2'd1;
      end
      cfg_rst_n_port <= !(cfg_reset_request || request_held || quiet_edges != '1);
    end
  end

  reset_sync u_cfg_rst_sync (
    .clk      (cfg_clk_root),
    .rst_n_in (cfg_rst_n_port),
    .rst_out  (cfg_rst)
  );

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (core_clk_root),
    .rst  (core_rst),
    .seen (checks_on)
  );

  // The AXI outputs' multicycle path from the cfg port rests on this: after
  // the port changes, the next core edge does not raise CFG_CLK.
  assert property (@(posedge core_clk_root) disable iff (!checks_on || test_mode !== 1'b0)
    $changed(cfg_rst_n_port) |-> (divider_hold || cfg_clk_divided));

endmodule
