// Partition register bank: control and status on CFG_CLK, event counters on the core clock.
module port_regs
  import ananke_pkg::*;
(
  input  logic             cfg_clk,
  input  logic             cfg_rst,
  input  logic             core_clk,            // gated port clock
  input  logic             core_rst,            // port reset: the core logic is in reset

  // REGISTER BUS
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [5:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ready,
  output logic [31:0]      cfg_rdata,

  output logic             port_enable,

  // STATUS
  input  logic             aligned,
  input  logic [3:0]       lane_locked,         // by physical lane
  input  logic             root_gate_open,
  input  logic             correction_gate_open,
  input  logic [SEQ_W-1:0] r_exp,

  // EVENTS, ONE CORE CYCLE EACH
  input  logic             cw_corrected,
  input  logic             cw_uncorrectable,
  input  logic [3:0]       symbols_corrected,
  input  logic             cw_dropped,
  input  logic             lost_block_a,
  input  logic             lost_block_b,
  input  logic             crch_error_a,
  input  logic             crch_error_b,
  input  logic             crcp_error_a,
  input  logic             crcp_error_b,
  input  logic             packet_a,
  input  logic             packet_b,
  input  logic [1:0]       stale_discards,
  input  logic             bypass_drop,
  input  logic             error_tail,
  input  logic             align_loss,
  input  logic [3:0]       lane_overflow
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_FIRST_COUNTER = 6'h02;
  localparam logic [5:0] ADDR_R_EXP = 6'h14;
  localparam int COUNTERS = 18;                 // CW_CORRECTED to CORR_GATE_CYCLES

  // REQUEST DECODE
  logic       counter_address;
  logic [4:0] counter_index;
  logic       core_access;                      // the register's logic is in the core domain

  assign counter_address = cfg_addr >= ADDR_FIRST_COUNTER && cfg_addr < ADDR_R_EXP;
  assign counter_index = 5'(cfg_addr - ADDR_FIRST_COUNTER);
  assign core_access = cfg_addr == ADDR_STATUS || counter_address || cfg_addr == ADDR_R_EXP;

  // CONTROL AND RESPONSE
  logic [31:0] read_value;
  logic [31:0] counter_value [COUNTERS];

  always_comb begin
    read_value = '0;
    if (cfg_addr == ADDR_CONTROL) begin
      read_value = {31'd0, port_enable};
    end else if (core_access && !core_rst) begin
      if (cfg_addr == ADDR_STATUS) begin
        read_value = {25'd0, correction_gate_open, root_gate_open, lane_locked, aligned};
      end else if (cfg_addr == ADDR_R_EXP) begin
        read_value = {{(32 - SEQ_W){1'b0}}, r_exp};
      end else begin
        read_value = counter_value[counter_index];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
      port_enable <= 1'b1;
    end else begin
      cfg_ready <= cfg_valid;
      if (cfg_valid) begin
        cfg_rdata <= cfg_write ? '0 : read_value;
      end
      if (cfg_valid && cfg_write && cfg_addr == ADDR_CONTROL) begin
        port_enable <= cfg_wdata[0];
      end
    end
  end

  // COUNTER CLEAR CROSSING
  // A write flips clear_toggle on a CFG_CLK edge, which is also a core edge. The core side sees
  // clear_toggle and clear_seen differ for exactly the one core cycle after that edge, until
  // clear_seen follows on the next core edge. clear_seen follows in port reset too and is reset
  // with clear_toggle by the cfg reset, so neither reset makes a clear of its own. The clear and
  // the events of that cycle are registered together and reach the counters one cycle later.
  logic       clear_toggle;
  logic [4:0] clear_index;
  logic       clear_seen;
  logic       clear_strobe;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      clear_toggle <= 1'b0;
      clear_index <= '0;
    end else if (cfg_valid && cfg_write && counter_address && !core_rst) begin
      clear_toggle <= !clear_toggle;
      clear_index <= counter_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  assign clear_strobe = clear_toggle != clear_seen && !cfg_rst;

  // COUNTERS
  logic       cw_corrected_q;
  logic       cw_uncorrectable_q;
  logic [3:0] symbols_corrected_q;
  logic       cw_dropped_q;
  logic       lost_block_a_q;
  logic       lost_block_b_q;
  logic       crch_error_a_q;
  logic       crch_error_b_q;
  logic       crcp_error_a_q;
  logic       crcp_error_b_q;
  logic       packet_a_q;
  logic       packet_b_q;
  logic [1:0] stale_discards_q;
  logic       bypass_drop_q;
  logic       error_tail_q;
  logic       align_loss_q;
  logic [3:0] lane_overflow_q;
  logic       correction_gate_open_q;
  logic       clear_q;
  logic [4:0] clear_index_q;
  logic [3:0] increment [COUNTERS];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cw_corrected_q <= 1'b0;
      cw_uncorrectable_q <= 1'b0;
      symbols_corrected_q <= '0;
      cw_dropped_q <= 1'b0;
      lost_block_a_q <= 1'b0;
      lost_block_b_q <= 1'b0;
      crch_error_a_q <= 1'b0;
      crch_error_b_q <= 1'b0;
      crcp_error_a_q <= 1'b0;
      crcp_error_b_q <= 1'b0;
      packet_a_q <= 1'b0;
      packet_b_q <= 1'b0;
      stale_discards_q <= '0;
      bypass_drop_q <= 1'b0;
      error_tail_q <= 1'b0;
      align_loss_q <= 1'b0;
      lane_overflow_q <= '0;
      correction_gate_open_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      cw_corrected_q <= cw_corrected;
      cw_uncorrectable_q <= cw_uncorrectable;
      symbols_corrected_q <= symbols_corrected;
      cw_dropped_q <= cw_dropped;
      lost_block_a_q <= lost_block_a;
      lost_block_b_q <= lost_block_b;
      crch_error_a_q <= crch_error_a;
      crch_error_b_q <= crch_error_b;
      crcp_error_a_q <= crcp_error_a;
      crcp_error_b_q <= crcp_error_b;
      packet_a_q <= packet_a;
      packet_b_q <= packet_b;
      stale_discards_q <= stale_discards;
      bypass_drop_q <= bypass_drop;
      error_tail_q <= error_tail;
      align_loss_q <= align_loss;
      lane_overflow_q <= lane_overflow;
      correction_gate_open_q <= correction_gate_open;
      clear_q <= clear_strobe;
    end
    clear_index_q <= clear_index;
  end

  assign increment[0] = {3'd0, cw_corrected_q};
  assign increment[1] = {3'd0, cw_uncorrectable_q};
  assign increment[2] = symbols_corrected_q;
  assign increment[3] = {3'd0, cw_dropped_q};
  assign increment[4] = {3'd0, lost_block_a_q};
  assign increment[5] = {3'd0, lost_block_b_q};
  assign increment[6] = {3'd0, crch_error_a_q};
  assign increment[7] = {3'd0, crch_error_b_q};
  assign increment[8] = {3'd0, crcp_error_a_q};
  assign increment[9] = {3'd0, crcp_error_b_q};
  assign increment[10] = {3'd0, packet_a_q};
  assign increment[11] = {3'd0, packet_b_q};
  assign increment[12] = {2'd0, stale_discards_q};
  assign increment[13] = {3'd0, bypass_drop_q};
  assign increment[14] = {3'd0, error_tail_q};
  assign increment[15] = {3'd0, align_loss_q};
  assign increment[16] = 4'(lane_overflow_q[0]) + 4'(lane_overflow_q[1]) + 4'(lane_overflow_q[2]) + 4'(lane_overflow_q[3]);
  assign increment[17] = {3'd0, correction_gate_open_q};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [32:0] sum;

    assign sum = {1'b0, counter_value[i]} + 33'(increment[i]);

    // A clear in the same cycle as an event leaves the event counted.
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        counter_value[i] <= '0;
      end else if (clear_q && clear_index_q == 5'(i)) begin
        counter_value[i] <= 32'(increment[i]);
      end else if (sum[32]) begin
        counter_value[i] <= '1;
      end else begin
        counter_value[i] <= sum[31:0];
      end
    end
  end

endmodule
