// Four-state reset run of the partition: no control output may be unknown once every reset is released.
`timescale 1ns / 1ps

module rx_port_reset_tb;

  // CLOCKS AND RESETS
  // CFG_CLK is CORE_CLK divided by two, as the top makes it.
  logic       core_clk;
  logic       cfg_clk = 1'b0;
  logic [3:0] rx_lane_clk;
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic [3:0] rx_lane_rst_n;

  always @(posedge core_clk) begin
    cfg_clk <= ~cfg_clk;
  end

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

  // RUN
  reset_run #(
    .LANES (4),
    .WIDTH (10),
    .NAMES ({"xbar_rx_valid,xbar_rx_error,cfg_ready,link_rseq_valid,link_ack_valid,",
             "link_ack_request,link_init_valid,link_init_seen,link_init_run,link_port_enable"})
  ) u_run (
    .core_clk      (core_clk),
    .rx_lane_clk   (rx_lane_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_lane_rst_n (rx_lane_rst_n),
    .controls      ({link_port_enable, link_init_run, link_init_seen, link_init_valid, link_ack_request,
                     link_ack_valid, link_rseq_valid, cfg_ready, xbar_rx_error, xbar_rx_valid})
  );

endmodule
