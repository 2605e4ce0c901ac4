// Top of Ananke-PCS: four receive partitions, four Go-back-N transmitters, the AXI slave and clock control.
module ananke_pcs
  import ananke_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic [15:0]   rx_lane_clk,
  input  logic [15:0]   rx_lane_rst_n,
  input  logic [511:0]  rx_lane_data,
  output logic [3:0]    xbar_rx_valid,
  output logic [1023:0] xbar_rx_flit,
  output logic [3:0]    xbar_rx_error,
  input  logic [3:0]    xbar_rx_credit,
  input  logic [3:0]    xbar_tx_valid,
  input  logic [1023:0] xbar_tx_flit,
  output logic [3:0]    xbar_tx_credit,
  output logic [3:0]    pcs_tx_valid,
  output logic [1023:0] pcs_tx_flit,
  input  logic [3:0]    pcs_tx_credit,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          cfg_clk_out,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic cfg_clk_root;
  logic core_rst;
  logic cfg_rst;
  logic cfg_rst_n_port;

  clock_ctrl u_clock_ctrl (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .core_clk_root  (core_clk_root),
    .cfg_clk_root   (cfg_clk_root),
    .cfg_clk_out    (cfg_clk_out),
    .core_rst       (core_rst),
    .cfg_rst        (cfg_rst),
    .cfg_rst_n_port (cfg_rst_n_port)
  );

  // REGISTER ACCESS
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [5:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ready;
  logic [127:0]     cfg_rdata;
  logic [3:0]       tx_reg_index;
  logic [3:0]       tx_clear_toggle;
  logic [127:0]     tx_reg_rdata;
  logic [3:0]       tx_in_reset;
  logic [3:0]       tx_link_running;
  logic [15:0]      replay_timeout;
  logic [15:0]      ack_interval;

  // LINK EVENTS FROM THE PARTITIONS
  logic [3:0]       link_rseq_valid;
  logic [SEQ_W-1:0] link_rseq [4];
  logic [3:0]       link_ack_valid;
  logic [SEQ_W-1:0] link_ack [4];
  logic [3:0]       link_ack_request;
  logic [3:0]       link_init_valid;
  logic [3:0]       link_init_seen;
  logic [3:0]       link_init_run;
  logic [3:0]       link_port_enable;

  // AXI RESPONSE GATING
  // CFG_CLK stands still while both resets are held, so the slave's response
  // registers are unknown until the stretched cfg reset has run on CFG_CLK
  // edges. Its handshake outputs are held low until that reset is over.
  logic       slave_awready;
  logic       slave_wready;
  logic       slave_bvalid;
  logic [1:0] slave_bresp;
  logic       slave_arready;
  logic       slave_rvalid;
  logic [1:0] slave_rresp;

  assign axi_awready = slave_awready && cfg_rst_n_port;
  assign axi_wready = slave_wready && cfg_rst_n_port;
  assign axi_bvalid = slave_bvalid && cfg_rst_n_port;
  assign axi_bresp = slave_bresp & {2{cfg_rst_n_port}};
  assign axi_arready = slave_arready && cfg_rst_n_port;
  assign axi_rvalid = slave_rvalid && cfg_rst_n_port;
  assign axi_rresp = slave_rresp & {2{cfg_rst_n_port}};

  axi_slave u_axi_slave (
    .clk             (cfg_clk_root),
    .rst             (cfg_rst),
    .core_rst        (core_rst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (slave_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (slave_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (slave_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (slave_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (slave_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (slave_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (slave_rresp),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rdata       (cfg_rdata),
    .port_enable     (link_port_enable),
    .tx_reg_index    (tx_reg_index),
    .tx_clear_toggle (tx_clear_toggle),
    .tx_reg_rdata    (tx_reg_rdata),
    .tx_in_reset     (tx_in_reset),
    .tx_link_running (tx_link_running),
    .replay_timeout  (replay_timeout),
    .ack_interval    (ack_interval)
  );

  // RECEIVE PARTITIONS
  rx_port u_port0 (
    .core_clk         (core_clk_root),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk_root),
    .cfg_rst_n        (cfg_rst_n_port),
    .rx_lane_clk      (rx_lane_clk[3:0]),
    .rx_lane_rst_n    (rx_lane_rst_n[3:0]),
    .rx_lane_data     (rx_lane_data[127:0]),
    .xbar_rx_valid    (xbar_rx_valid[0]),
    .xbar_rx_flit     (xbar_rx_flit[255:0]),
    .xbar_rx_error    (xbar_rx_error[0]),
    .xbar_rx_credit   (xbar_rx_credit[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready[0]),
    .cfg_rdata        (cfg_rdata[31:0]),
    .link_rseq_valid  (link_rseq_valid[0]),
    .link_rseq        (link_rseq[0]),
    .link_ack_valid   (link_ack_valid[0]),
    .link_ack         (link_ack[0]),
    .link_ack_request (link_ack_request[0]),
    .link_init_valid  (link_init_valid[0]),
    .link_init_seen   (link_init_seen[0]),
    .link_init_run    (link_init_run[0]),
    .link_running     (tx_link_running[0]),
    .link_port_enable (link_port_enable[0]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  rx_port u_port1 (
    .core_clk         (core_clk_root),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk_root),
    .cfg_rst_n        (cfg_rst_n_port),
    .rx_lane_clk      (rx_lane_clk[7:4]),
    .rx_lane_rst_n    (rx_lane_rst_n[7:4]),
    .rx_lane_data     (rx_lane_data[255:128]),
    .xbar_rx_valid    (xbar_rx_valid[1]),
    .xbar_rx_flit     (xbar_rx_flit[511:256]),
    .xbar_rx_error    (xbar_rx_error[1]),
    .xbar_rx_credit   (xbar_rx_credit[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready[1]),
    .cfg_rdata        (cfg_rdata[63:32]),
    .link_rseq_valid  (link_rseq_valid[1]),
    .link_rseq        (link_rseq[1]),
    .link_ack_valid   (link_ack_valid[1]),
    .link_ack         (link_ack[1]),
    .link_ack_request (link_ack_request[1]),
    .link_init_valid  (link_init_valid[1]),
    .link_init_seen   (link_init_seen[1]),
    .link_init_run    (link_init_run[1]),
    .link_running     (tx_link_running[1]),
    .link_port_enable (link_port_enable[1]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  rx_port u_port2 (
    .core_clk         (core_clk_root),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk_root),
    .cfg_rst_n        (cfg_rst_n_port),
    .rx_lane_clk      (rx_lane_clk[11:8]),
    .rx_lane_rst_n    (rx_lane_rst_n[11:8]),
    .rx_lane_data     (rx_lane_data[383:256]),
    .xbar_rx_valid    (xbar_rx_valid[2]),
    .xbar_rx_flit     (xbar_rx_flit[767:512]),
    .xbar_rx_error    (xbar_rx_error[2]),
    .xbar_rx_credit   (xbar_rx_credit[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready[2]),
    .cfg_rdata        (cfg_rdata[95:64]),
    .link_rseq_valid  (link_rseq_valid[2]),
    .link_rseq        (link_rseq[2]),
    .link_ack_valid   (link_ack_valid[2]),
    .link_ack         (link_ack[2]),
    .link_ack_request (link_ack_request[2]),
    .link_init_valid  (link_init_valid[2]),
    .link_init_seen   (link_init_seen[2]),
    .link_init_run    (link_init_run[2]),
    .link_running     (tx_link_running[2]),
    .link_port_enable (link_port_enable[2]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  rx_port u_port3 (
    .core_clk         (core_clk_root),
    .core_rst_n       (core_rst_n),
    .cfg_clk          (cfg_clk_root),
    .cfg_rst_n        (cfg_rst_n_port),
    .rx_lane_clk      (rx_lane_clk[15:12]),
    .rx_lane_rst_n    (rx_lane_rst_n[15:12]),
    .rx_lane_data     (rx_lane_data[511:384]),
    .xbar_rx_valid    (xbar_rx_valid[3]),
    .xbar_rx_flit     (xbar_rx_flit[1023:768]),
    .xbar_rx_error    (xbar_rx_error[3]),
    .xbar_rx_credit   (xbar_rx_credit[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready[3]),
    .cfg_rdata        (cfg_rdata[127:96]),
    .link_rseq_valid  (link_rseq_valid[3]),
    .link_rseq        (link_rseq[3]),
    .link_ack_valid   (link_ack_valid[3]),
    .link_ack         (link_ack[3]),
    .link_ack_request (link_ack_request[3]),
    .link_init_valid  (link_init_valid[3]),
    .link_init_seen   (link_init_seen[3]),
    .link_init_run    (link_init_run[3]),
    .link_running     (tx_link_running[3]),
    .link_port_enable (link_port_enable[3]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // GO-BACK-N TRANSMITTERS
  gbn_tx u_gbn0 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .xbar_tx_valid    (xbar_tx_valid[0]),
    .xbar_tx_flit     (xbar_tx_flit[255:0]),
    .xbar_tx_credit   (xbar_tx_credit[0]),
    .pcs_tx_valid     (pcs_tx_valid[0]),
    .pcs_tx_flit      (pcs_tx_flit[255:0]),
    .pcs_tx_credit    (pcs_tx_credit[0]),
    .link_rseq_valid  (link_rseq_valid[0]),
    .link_rseq        (link_rseq[0]),
    .link_ack_valid   (link_ack_valid[0]),
    .link_ack         (link_ack[0]),
    .link_ack_request (link_ack_request[0]),
    .link_init_valid  (link_init_valid[0]),
    .link_init_seen   (link_init_seen[0]),
    .link_init_run    (link_init_run[0]),
    .link_port_enable (link_port_enable[0]),
    .replay_timeout   (replay_timeout),
    .ack_interval     (ack_interval),
    .reg_index        (tx_reg_index),
    .reg_clear_toggle (tx_clear_toggle[0]),
    .reg_rdata        (tx_reg_rdata[31:0]),
    .link_running     (tx_link_running[0]),
    .in_reset         (tx_in_reset[0])
  );

  gbn_tx u_gbn1 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .xbar_tx_valid    (xbar_tx_valid[1]),
    .xbar_tx_flit     (xbar_tx_flit[511:256]),
    .xbar_tx_credit   (xbar_tx_credit[1]),
    .pcs_tx_valid     (pcs_tx_valid[1]),
    .pcs_tx_flit      (pcs_tx_flit[511:256]),
    .pcs_tx_credit    (pcs_tx_credit[1]),
    .link_rseq_valid  (link_rseq_valid[1]),
    .link_rseq        (link_rseq[1]),
    .link_ack_valid   (link_ack_valid[1]),
    .link_ack         (link_ack[1]),
    .link_ack_request (link_ack_request[1]),
    .link_init_valid  (link_init_valid[1]),
    .link_init_seen   (link_init_seen[1]),
    .link_init_run    (link_init_run[1]),
    .link_port_enable (link_port_enable[1]),
    .replay_timeout   (replay_timeout),
    .ack_interval     (ack_interval),
    .reg_index        (tx_reg_index),
    .reg_clear_toggle (tx_clear_toggle[1]),
    .reg_rdata        (tx_reg_rdata[63:32]),
    .link_running     (tx_link_running[1]),
    .in_reset         (tx_in_reset[1])
  );

  gbn_tx u_gbn2 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .xbar_tx_valid    (xbar_tx_valid[2]),
    .xbar_tx_flit     (xbar_tx_flit[767:512]),
    .xbar_tx_credit   (xbar_tx_credit[2]),
    .pcs_tx_valid     (pcs_tx_valid[2]),
    .pcs_tx_flit      (pcs_tx_flit[767:512]),
    .pcs_tx_credit    (pcs_tx_credit[2]),
    .link_rseq_valid  (link_rseq_valid[2]),
    .link_rseq        (link_rseq[2]),
    .link_ack_valid   (link_ack_valid[2]),
    .link_ack         (link_ack[2]),
    .link_ack_request (link_ack_request[2]),
    .link_init_valid  (link_init_valid[2]),
    .link_init_seen   (link_init_seen[2]),
    .link_init_run    (link_init_run[2]),
    .link_port_enable (link_port_enable[2]),
    .replay_timeout   (replay_timeout),
    .ack_interval     (ack_interval),
    .reg_index        (tx_reg_index),
    .reg_clear_toggle (tx_clear_toggle[2]),
    .reg_rdata        (tx_reg_rdata[95:64]),
    .link_running     (tx_link_running[2]),
    .in_reset         (tx_in_reset[2])
  );

  gbn_tx u_gbn3 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .xbar_tx_valid    (xbar_tx_valid[3]),
    .xbar_tx_flit     (xbar_tx_flit[1023:768]),
    .xbar_tx_credit   (xbar_tx_credit[3]),
    .pcs_tx_valid     (pcs_tx_valid[3]),
    .pcs_tx_flit      (pcs_tx_flit[1023:768]),
    .pcs_tx_credit    (pcs_tx_credit[3]),
    .link_rseq_valid  (link_rseq_valid[3]),
    .link_rseq        (link_rseq[3]),
    .link_ack_valid   (link_ack_valid[3]),
    .link_ack         (link_ack[3]),
    .link_ack_request (link_ack_request[3]),
    .link_init_valid  (link_init_valid[3]),
    .link_init_seen   (link_init_seen[3]),
    .link_init_run    (link_init_run[3]),
    .link_port_enable (link_port_enable[3]),
    .replay_timeout   (replay_timeout),
    .ack_interval     (ack_interval),
    .reg_index        (tx_reg_index),
    .reg_clear_toggle (tx_clear_toggle[3]),
    .reg_rdata        (tx_reg_rdata[127:96]),
    .link_running     (tx_link_running[3]),
    .in_reset         (tx_in_reset[3])
  );

  // SCAN
  // The top's own chains 16 to 19 are stitched after placement; until then
  // their inputs are open and their outputs low.
  assign scan_out[19:16] = '0;

endmodule
