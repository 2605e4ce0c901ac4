// Receive partition of one port: lanes, deskew, decoder, both post-FEC paths, link check, merge and registers.
module rx_port
  import ananke_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,

  // LANES
  input  logic [3:0]        rx_lane_clk,
  input  logic [3:0]        rx_lane_rst_n,
  input  logic [127:0]      rx_lane_data,

  // CROSSBAR
  output logic              xbar_rx_valid,
  output logic [FLIT_W-1:0] xbar_rx_flit,
  output logic              xbar_rx_error,
  input  logic              xbar_rx_credit,

  // REGISTER BUS
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [5:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ready,
  output logic [31:0]       cfg_rdata,

  // LINK STATE TO THE TOP
  output logic              link_rseq_valid,
  output logic [SEQ_W-1:0]  link_rseq,
  output logic              link_ack_valid,
  output logic [SEQ_W-1:0]  link_ack,
  output logic              link_ack_request,
  output logic              link_init_valid,
  output logic              link_init_seen,
  output logic              link_init_run,
  input  logic              link_running,
  output logic              link_port_enable,

  // TEST
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // CLOCK TEST MUXES
  logic       core_clk_root;                    // ungated: reset sequencer and synchronizers
  logic       cfg_clk_root;
  logic [3:0] lane_clk;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk_root)
  );

  clock_mux u_lane_clock_mux0 (
    .clk_func  (rx_lane_clk[0]),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[0])
  );

  clock_mux u_lane_clock_mux1 (
    .clk_func  (rx_lane_clk[1]),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[1])
  );

  clock_mux u_lane_clock_mux2 (
    .clk_func  (rx_lane_clk[2]),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[2])
  );

  clock_mux u_lane_clock_mux3 (
    .clk_func  (rx_lane_clk[3]),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_clk[3])
  );

  // RESETS
  logic core_rst;
  logic cfg_rst;
  logic port_rst;
  logic credit_rst;
  logic port_enable;
  logic root_gate_enable;

  reset_sync u_core_reset_sync (
    .clk      (core_clk_root),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk_root),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst)
  );

  port_reset u_port_reset (
    .clk              (core_clk_root),
    .core_rst         (core_rst),
    .port_enable      (port_enable),
    .root_gate_enable (root_gate_enable),
    .port_rst         (port_rst),
    .credit_rst       (credit_rst),
    .link_port_enable (link_port_enable)
  );

  // PARTITION ROOT GATE
  logic port_clk;

  clock_gate u_root_gate (
    .clk_in      (core_clk_root),
    .enable      (root_gate_enable),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  // LANES
  logic [3:0]       fifo_empty;
  logic [3:0]       lane_rd_enable;
  logic [3:0]       lane_rd_rewind;
  logic [3:0]       lane_rd_valid;
  logic [3:0][45:0] lane_rd_word;
  logic             fifo_flush;
  logic [3:0]       lane_locked;
  logic [3:0]       lane_overflow;

  lane_rx u_lane0 (
    .lane_clk   (lane_clk[0]),
    .lane_rst_n (rx_lane_rst_n[0]),
    .lane_data  (rx_lane_data[31:0]),
    .core_clk   (port_clk),
    .core_rst   (port_rst),
    .rd_enable  (lane_rd_enable[0]),
    .rd_rewind  (lane_rd_rewind[0]),
    .rd_valid   (lane_rd_valid[0]),
    .rd_word    (lane_rd_word[0]),
    .fifo_empty (fifo_empty[0]),
    .flush      (fifo_flush),
    .locked     (lane_locked[0]),
    .overflow   (lane_overflow[0])
  );

  lane_rx u_lane1 (
    .lane_clk   (lane_clk[1]),
    .lane_rst_n (rx_lane_rst_n[1]),
    .lane_data  (rx_lane_data[63:32]),
    .core_clk   (port_clk),
    .core_rst   (port_rst),
    .rd_enable  (lane_rd_enable[1]),
    .rd_rewind  (lane_rd_rewind[1]),
    .rd_valid   (lane_rd_valid[1]),
    .rd_word    (lane_rd_word[1]),
    .fifo_empty (fifo_empty[1]),
    .flush      (fifo_flush),
    .locked     (lane_locked[1]),
    .overflow   (lane_overflow[1])
  );

  lane_rx u_lane2 (
    .lane_clk   (lane_clk[2]),
    .lane_rst_n (rx_lane_rst_n[2]),
    .lane_data  (rx_lane_data[95:64]),
    .core_clk   (port_clk),
    .core_rst   (port_rst),
    .rd_enable  (lane_rd_enable[2]),
    .rd_rewind  (lane_rd_rewind[2]),
    .rd_valid   (lane_rd_valid[2]),
    .rd_word    (lane_rd_word[2]),
    .fifo_empty (fifo_empty[2]),
    .flush      (fifo_flush),
    .locked     (lane_locked[2]),
    .overflow   (lane_overflow[2])
  );

  lane_rx u_lane3 (
    .lane_clk   (lane_clk[3]),
    .lane_rst_n (rx_lane_rst_n[3]),
    .lane_data  (rx_lane_data[127:96]),
    .core_clk   (port_clk),
    .core_rst   (port_rst),
    .rd_enable  (lane_rd_enable[3]),
    .rd_rewind  (lane_rd_rewind[3]),
    .rd_valid   (lane_rd_valid[3]),
    .rd_word    (lane_rd_word[3]),
    .fifo_empty (fifo_empty[3]),
    .flush      (fifo_flush),
    .locked     (lane_locked[3]),
    .overflow   (lane_overflow[3])
  );

  // DESKEW AND FRAMING
  logic                         grp_valid;
  logic [BUF_SYMBOLS*SYM_W-1:0] grp_data;
  logic [5:0]                   grp_index;
  logic                         grp_marker;
  logic                         align_lost;
  logic                         aligned;

  lane_deskew u_deskew (
    .clk        (port_clk),
    .rst        (port_rst),
    .fifo_empty (fifo_empty),
    .rd_valid   (lane_rd_valid),
    .rd_word    (lane_rd_word),
    .locked     (lane_locked),
    .overflow   (lane_overflow),
    .rd_enable  (lane_rd_enable),
    .rd_rewind  (lane_rd_rewind),
    .fifo_flush (fifo_flush),
    .grp_valid  (grp_valid),
    .grp_data   (grp_data),
    .grp_index  (grp_index),
    .grp_marker (grp_marker),
    .align_lost (align_lost),
    .aligned    (aligned)
  );

  // PATH A: DECODER
  logic                         path_a_stall;
  logic                         decoder_full;
  logic                         cor_valid;
  logic [BUF_SYMBOLS*SYM_W-1:0] cor_data;
  logic [5:0]                   cor_index;
  logic                         cor_marker;
  logic                         cor_uncorrectable;
  logic                         cor_lost;
  logic                         cw_corrected;
  logic                         cw_uncorrectable;
  logic [3:0]                   symbols_corrected;
  logic                         cw_dropped;
  logic                         correction_gate_open;

  rs_decoder u_decoder (
    .clk               (port_clk),
    .rst               (port_rst),
    .scan_en           (scan_en),
    .grp_valid         (grp_valid),
    .grp_data          (grp_data),
    .grp_index         (grp_index),
    .grp_marker        (grp_marker),
    .align_lost        (align_lost),
    .stall             (path_a_stall),
    .cor_valid         (cor_valid),
    .cor_data          (cor_data),
    .cor_index         (cor_index),
    .cor_marker        (cor_marker),
    .cor_uncorrectable (cor_uncorrectable),
    .cor_lost          (cor_lost),
    .cw_corrected      (cw_corrected),
    .cw_uncorrectable  (cw_uncorrectable),
    .symbols_corrected (symbols_corrected),
    .cw_dropped        (cw_dropped),
    .corr_gate_on      (correction_gate_open),
    .backlog_full      (decoder_full)
  );

  // POST-FEC PATHS
  // Each checker's output register is the merge's copy of the flit bus.
  logic              flit_a_valid;
  logic [FLIT_W-1:0] flit_a;
  logic              lost_block_a;
  logic              bad_block_a;
  logic              dropped_block_a;
  logic              flit_b_valid;
  logic [FLIT_W-1:0] flit_b;
  logic              lost_block_b;
  logic              bad_block_b;
  logic              dropped_block_b;

  post_fec u_pfec_a (
    .clk                 (port_clk),
    .rst                 (port_rst),
    .group_valid         (cor_valid),
    .group_data          (cor_data),
    .group_index         (cor_index),
    .group_marker        (cor_marker),
    .group_uncorrectable (cor_uncorrectable),
    .align_lost          (cor_lost),
    .flit_to_check_valid (flit_a_valid),
    .flit_to_check       (flit_a),
    .lost_block          (lost_block_a),
    .count_bad_block     (bad_block_a),
    .count_dropped_block (dropped_block_a)
  );

  post_fec u_pfec_b (
    .clk                 (port_clk),
    .rst                 (port_rst),
    .group_valid         (grp_valid),
    .group_data          (grp_data),
    .group_index         (grp_index),
    .group_marker        (grp_marker),
    .group_uncorrectable (1'b0),
    .align_lost          (align_lost),
    .flit_to_check_valid (flit_b_valid),
    .flit_to_check       (flit_b),
    .lost_block          (lost_block_b),
    .count_bad_block     (bad_block_b),
    .count_dropped_block (dropped_block_b)
  );

  // LINK CHECK
  logic              chk_a_valid;
  logic [FLIT_W-1:0] chk_a_flit;
  logic              chk_a_head;
  logic              chk_a_head_good;
  logic              chk_a_tail;
  logic              chk_a_tail_good;
  logic              chk_a_lost;
  logic [SEQ_W-1:0]  chk_a_tseq;
  logic              crch_error_a;
  logic              crcp_error_a;
  logic              chk_b_valid;
  logic [FLIT_W-1:0] chk_b_flit;
  logic              chk_b_head;
  logic              chk_b_head_good;
  logic              chk_b_tail;
  logic              chk_b_tail_good;
  logic              chk_b_tail_pending;
  logic              chk_b_lost;
  logic [SEQ_W-1:0]  chk_b_tseq;
  logic              crch_error_b;
  logic              crcp_error_b;

  link_check u_lchk_a (
    .clk              (port_clk),
    .rst              (port_rst),
    .flit_valid       (flit_a_valid),
    .flit             (flit_a),
    .lost_block       (lost_block_a),
    .chk_valid        (chk_a_valid),
    .chk_flit         (chk_a_flit),
    .chk_head         (chk_a_head),
    .chk_head_good    (chk_a_head_good),
    .chk_tail         (chk_a_tail),
    .chk_tail_good    (chk_a_tail_good),
    .chk_tail_pending (),
    .chk_lost         (chk_a_lost),
    .chk_tseq         (chk_a_tseq),
    .crch_error       (crch_error_a),
    .crcp_error       (crcp_error_a)
  );

  link_check u_lchk_b (
    .clk              (port_clk),
    .rst              (port_rst),
    .flit_valid       (flit_b_valid),
    .flit             (flit_b),
    .lost_block       (lost_block_b),
    .chk_valid        (chk_b_valid),
    .chk_flit         (chk_b_flit),
    .chk_head         (chk_b_head),
    .chk_head_good    (chk_b_head_good),
    .chk_tail         (chk_b_tail),
    .chk_tail_good    (chk_b_tail_good),
    .chk_tail_pending (chk_b_tail_pending),
    .chk_lost         (chk_b_lost),
    .chk_tseq         (chk_b_tseq),
    .crch_error       (crch_error_b),
    .crcp_error       (crcp_error_b)
  );

  // MERGE
  logic             packet_a_event;
  logic             packet_b_event;
  logic [1:0]       stale_event;
  logic             bypass_drop_event;
  logic             error_tail_event;
  logic [SEQ_W-1:0] r_exp;

  link_merge u_merge (
    .clk               (port_clk),
    .rst               (port_rst),
    .a_valid           (chk_a_valid),
    .a_flit            (chk_a_flit),
    .a_head            (chk_a_head),
    .a_head_good       (chk_a_head_good),
    .a_tail            (chk_a_tail),
    .a_tail_good       (chk_a_tail_good),
    .a_lost            (chk_a_lost),
    .a_tseq            (chk_a_tseq),
    .path_a_stall      (path_a_stall),
    .decoder_full      (decoder_full),
    .b_valid           (chk_b_valid),
    .b_flit            (chk_b_flit),
    .b_head            (chk_b_head),
    .b_head_good       (chk_b_head_good),
    .b_tail            (chk_b_tail),
    .b_tail_good       (chk_b_tail_good),
    .b_tail_pending    (chk_b_tail_pending),
    .b_lost            (chk_b_lost),
    .b_tseq            (chk_b_tseq),
    .xbar_rx_valid     (xbar_rx_valid),
    .xbar_rx_flit      (xbar_rx_flit),
    .xbar_rx_error     (xbar_rx_error),
    .xbar_rx_credit    (xbar_rx_credit),
    .credit_rst        (credit_rst),
    .link_rseq_valid   (link_rseq_valid),
    .link_rseq         (link_rseq),
    .link_ack_valid    (link_ack_valid),
    .link_ack          (link_ack),
    .link_ack_request  (link_ack_request),
    .link_init_valid   (link_init_valid),
    .link_init_seen    (link_init_seen),
    .link_init_run     (link_init_run),
    .link_running      (link_running),
    .packet_a_event    (packet_a_event),
    .packet_b_event    (packet_b_event),
    .stale_event       (stale_event),
    .bypass_drop_event (bypass_drop_event),
    .error_tail_event  (error_tail_event),
    .r_exp             (r_exp)
  );

  // REGISTERS
  port_regs u_regs (
    .cfg_clk              (cfg_clk_root),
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
    .aligned              (aligned),
    .lane_locked          (lane_locked),
    .root_gate_open       (root_gate_enable),
    .correction_gate_open (correction_gate_open),
    .r_exp                (r_exp),
    .cw_corrected         (cw_corrected),
    .cw_uncorrectable     (cw_uncorrectable),
    .symbols_corrected    (symbols_corrected),
    .cw_dropped           (cw_dropped),
    .lost_block_a         (bad_block_a || dropped_block_a),
    .lost_block_b         (bad_block_b || dropped_block_b),
    .crch_error_a         (crch_error_a),
    .crch_error_b         (crch_error_b),
    .crcp_error_a         (crcp_error_a),
    .crcp_error_b         (crcp_error_b),
    .packet_a             (packet_a_event),
    .packet_b             (packet_b_event),
    .stale_discards       (stale_event),
    .bypass_drop          (bypass_drop_event),
    .error_tail           (error_tail_event),
    .align_loss           (align_lost),
    .lane_overflow        (lane_overflow)
  );

endmodule
