// Four-state reset run of the top: no control output may be unknown once every reset is released.
`timescale 1ns / 1ps

module ananke_pcs_reset_tb;

  // CLOCKS AND RESETS
  logic        core_clk;
  logic [15:0] rx_lane_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [15:0] rx_lane_rst_n;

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

  // RUN
  reset_run #(
    .LANES (16),
    .WIDTH (26),
    .NAMES ({"xbar_rx_valid[0],xbar_rx_valid[1],xbar_rx_valid[2],xbar_rx_valid[3],",
             "xbar_rx_error[0],xbar_rx_error[1],xbar_rx_error[2],xbar_rx_error[3],",
             "xbar_tx_credit[0],xbar_tx_credit[1],xbar_tx_credit[2],xbar_tx_credit[3],",
             "pcs_tx_valid[0],pcs_tx_valid[1],pcs_tx_valid[2],pcs_tx_valid[3],",
             "axi_awready,axi_wready,axi_bvalid,axi_bresp[0],axi_bresp[1],",
             "axi_arready,axi_rvalid,axi_rresp[0],axi_rresp[1],cfg_clk_out"})
  ) u_run (
    .core_clk      (core_clk),
    .rx_lane_clk   (rx_lane_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_lane_rst_n (rx_lane_rst_n),
    .controls      ({cfg_clk_out, axi_rresp, axi_rvalid, axi_arready,
                     axi_bresp, axi_bvalid, axi_wready, axi_awready,
                     pcs_tx_valid, xbar_tx_credit, xbar_rx_error, xbar_rx_valid})
  );

endmodule
