// Go-back-N transmitter of one port: numbering, replay buffer, CRC insertion and link start.
module gbn_tx
  import ananke_pkg::*;
(
  input  logic              clk,
  input  logic              rst,                // core reset
  input  logic              cfg_rst,            // CFG_CLK domain reset, for the clear crossing
  input  logic              scan_en,

  // CROSSBAR
  input  logic              xbar_tx_valid,
  input  logic [FLIT_W-1:0] xbar_tx_flit,
  output logic              xbar_tx_credit,

  // TRANSMIT PCS
  output logic              pcs_tx_valid,
  output logic [FLIT_W-1:0] pcs_tx_flit,
  input  logic              pcs_tx_credit,

  // PARTITION LINK EVENTS
  input  logic              link_rseq_valid,
  input  logic [SEQ_W-1:0]  link_rseq,
  input  logic              link_ack_valid,
  input  logic [SEQ_W-1:0]  link_ack,
  input  logic              link_ack_request,
  input  logic              link_init_valid,
  input  logic              link_init_seen,
  input  logic              link_init_run,
  input  logic              link_port_enable,

  // REGISTERS, CFG_CLK SIDE
  input  logic [15:0]       replay_timeout,
  input  logic [15:0]       ack_interval,
  input  logic [3:0]        reg_index,
  input  logic              reg_clear_toggle,   // flips once for each counter write
  output logic [31:0]       reg_rdata,
  output logic              link_running,
  output logic              in_reset
);

  localparam int ADDR_W = 8;
  localparam int PTR_W = ADDR_W + 1;            // address and wrap bit
  localparam int DEPTH = 1 << ADDR_W;
  localparam int HALF_W = FLIT_W / 2;
  localparam int TAIL_HIGH_W = F_CRCP_LSB - HALF_W;
  localparam int COUNTERS = 7;
  localparam int PCS_CREDIT_W = 8;
  localparam int XBAR_START_CREDITS = 15;

  localparam logic [15:0] REPLAY_TIMEOUT_MIN = 16'd1024;
  localparam logic [15:0] ACK_INTERVAL_MIN = 16'd1024;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  localparam logic [SEQ_W-1:0] SEQ_NONE = '1;   // nothing acknowledged or accepted

  // Counter indexes of the transmit register map
  localparam int CNT_TX_PACKETS = 0;
  localparam int CNT_REPLAYS = 1;
  localparam int CNT_REPLAYED_FLITS = 2;
  localparam int CNT_ACKS_SENT = 3;
  localparam int CNT_INITS_SENT = 4;
  localparam int CNT_LINK_RESTARTS = 5;
  localparam int CNT_RETRY_GATE_CYCLES = 6;
  localparam logic [3:0] REG_T_SEQ = 4'd7;
  localparam logic [3:0] REG_ACKED = 4'd8;
  localparam logic [3:0] REG_STATE = 4'd9;

  // CRC STEPS, BIT 0 FIRST
  // Each step is linear in {data, state}, so it is written as one XOR tree per
  // CRC bit over a mask found at elaboration. The unrolled shift register
  // synthesizes as a chain about 40 gates deep.
  localparam int CRC16_IN_W = F_CRCH_LSB + 16;
  localparam int CRC32_IN_W = HALF_W + 32;

  typedef logic [15:0][CRC16_IN_W-1:0] crc16_masks_t;
  typedef logic [31:0][CRC32_IN_W-1:0] crc32_masks_t;

  function automatic crc16_masks_t crc16_masks();
    crc16_masks_t masks;
    logic [15:0]  crc;
    logic         feedback;
    masks = '0;
    for (int p = 0; p < CRC16_IN_W; p++) begin
      crc = p >= F_CRCH_LSB ? 16'(1) << (p - F_CRCH_LSB) : '0;
      for (int i = 0; i < F_CRCH_LSB; i++) begin
        feedback = crc[15] ^ (i == p);
        crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & CRC16_POLY);
      end
      for (int j = 0; j < 16; j++) begin
        masks[j][p] = crc[j];
      end
    end
    return masks;
  endfunction

  function automatic crc32_masks_t crc32_masks(input int bits);
    crc32_masks_t masks;
    logic [31:0]  crc;
    logic         feedback;
    masks = '0;
    for (int p = 0; p < CRC32_IN_W; p++) begin
      crc = p >= HALF_W ? 32'(1) << (p - HALF_W) : '0;
      for (int i = 0; i < bits; i++) begin
        feedback = crc[31] ^ (i == p);
        crc = {crc[30:0], 1'b0} ^ ({32{feedback}} & CRC32_POLY);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][p] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam crc16_masks_t CRC16_HEAD_MASKS = crc16_masks();
  localparam crc32_masks_t CRC32_HALF_MASKS = crc32_masks(HALF_W);
  localparam crc32_masks_t CRC32_TAIL_MASKS = crc32_masks(TAIL_HIGH_W);

  function automatic logic [15:0] crc16_head(input logic [15:0] crc_in, input logic [F_CRCH_LSB-1:0] data);
    logic [15:0] crc;
    for (int j = 0; j < 16; j++) begin
      crc[j] = ^({crc_in, data} & CRC16_HEAD_MASKS[j]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_half(input logic [31:0] crc_in, input logic [HALF_W-1:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^({crc_in, data} & CRC32_HALF_MASKS[j]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_tail_high(input logic [31:0] crc_in, input logic [TAIL_HIGH_W-1:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^({crc_in, HALF_W'(data)} & CRC32_TAIL_MASKS[j]);
    end
    return crc;
  endfunction

  // RESETS
  // The port reset covers everything but the transmit PCS credit count, which
  // only the shared core reset restarts on both sides.
  logic link_rst;

  always_ff @(posedge clk) begin
    link_rst <= rst || !link_port_enable;
  end

  assign in_reset = link_rst;

  // INPUT REGISTERS
  // Every crossbar and transmit PCS pin drives only the D pin of its own
  // register, so the intake flit is taken in every cycle. The holding
  // register keeps it for one more cycle, for a write that lost the SRAM port
  // to a read. The crossbar sends at most one flit in two cycles, so no flit
  // follows in that cycle, and no read can take it.
  logic              intake_arrived;            // xbar_tx_valid one cycle later
  logic              intake_valid;
  logic [FLIT_W-1:0] intake_flit;
  logic [FLIT_W-1:0] holding_flit;              // the intake flit one cycle later
  logic              pcs_credit_in;
  logic              rseq_valid_in;
  logic [SEQ_W-1:0]  rseq_in;
  logic              ack_valid_in;
  logic [SEQ_W-1:0]  ack_in;
  logic              ack_request_in;
  logic              init_valid_in;
  logic              init_seen_in;
  logic              init_run_in;

  always_ff @(posedge clk) begin
    intake_arrived <= xbar_tx_valid;
    intake_flit <= xbar_tx_flit;
    holding_flit <= intake_flit;
    pcs_credit_in <= pcs_tx_credit;
    rseq_in <= link_rseq;
    ack_in <= link_ack;
    init_seen_in <= link_init_seen;
    init_run_in <= link_init_run;
    if (link_rst) begin
      rseq_valid_in <= 1'b0;
      ack_valid_in <= 1'b0;
      ack_request_in <= 1'b0;
      init_valid_in <= 1'b0;
    end else begin
      rseq_valid_in <= link_rseq_valid;
      ack_valid_in <= link_ack_valid;
      ack_request_in <= link_ack_request;
      init_valid_in <= link_init_valid;
    end
  end

  assign intake_valid = intake_arrived && !link_rst;

  logic intake_head;
  logic intake_ends_packet;                     // tail, or a control flit

  assign intake_head = intake_flit[F_HT_LSB +: 2] == HT_HEAD;
  assign intake_ends_packet = intake_flit[F_HT_LSB + 1];

  // CONFIGURATION MINIMUMS
  // Both settings are clamped and registered here, so that the long wire from
  // the AXI slave ends at a register. A new value then acts one cycle later,
  // which is harmless: the timers compare against it in every cycle, and a
  // register write has no fixed cycle relation to the link traffic anyway.
  logic [15:0] timeout_used;
  logic [15:0] interval_used;

  always_ff @(posedge clk) begin
    timeout_used <= replay_timeout < REPLAY_TIMEOUT_MIN ? REPLAY_TIMEOUT_MIN : replay_timeout;
    interval_used <= ack_interval < ACK_INTERVAL_MIN ? ACK_INTERVAL_MIN : ack_interval;
  end

  // STATE REGISTERS
  typedef enum logic [1:0] {
    LINK_HOLD,
    LINK_WAIT,
    LINK_SEEN,
    LINK_RUN
  } link_state_t;

  link_state_t         link_state;
  logic                running;               // link_state is LINK_RUN
  logic                init_answer;           // one INIT(Seen 1, Run 1) is owed
  logic                ack_owed;
  logic [15:0]         idle_count;            // cycles since a packet last started
  logic                replay_pending;
  logic [15:0]         replay_timer;
  logic [SEQ_W-1:0]    rseq;
  logic [SEQ_W-1:0]    acked;
  logic [SEQ_W-1:0]    ack_target;
  logic [ADDR_W:0]     outstanding;           // packets sent at least once and not acknowledged
  logic [PTR_W-1:0]    wr_ptr;                // next entry to assign at intake
  logic [PTR_W-1:0]    free_ptr;              // oldest unacknowledged entry
  logic [PTR_W-1:0]    scan_ptr;              // next entry the acknowledgment walk inspects
  logic [PTR_W-1:0]    send_ptr;              // next entry to send
  logic [PTR_W-1:0]    sent_ptr;              // first entry never sent
  logic [DEPTH-1:0]    tail_map;              // the entry ends a packet
  logic                intake_late;           // the intake flit still waits for its write
  logic [ADDR_W-1:0]   intake_late_addr;
  logic                intake_late_tail;
  logic [PTR_W-1:0]    whole_ptr;             // end of the last whole packet in the SRAM
  logic                intake_in_packet;
  logic [ADDR_W:0]     granted;               // crossbar credits not yet used
  logic                issue_in_packet;
  logic [SEQ_W-1:0]    issue_seq;             // T-Seq of the next head sent
  logic [PCS_CREDIT_W-1:0] pcs_credits;
  logic [2:0]          inflight;              // flits sent into the output stage, not yet out

  // Send pipeline: issued_* is a control flit sent last cycle, loaded now.
  // read1_* and read2_* are SRAM reads sent one and two cycles ago, and
  // read2_* is loaded now.
  logic             issued_valid;
  logic [3:0]       issued_type;
  logic             issued_seen;
  logic             issued_run;
  logic             read1_valid;
  logic             read1_head;
  logic             read1_tail;
  logic [SEQ_W-1:0] read1_seq;
  logic             read2_valid;
  logic             read2_head;
  logic             read2_tail;
  logic [SEQ_W-1:0] read2_seq;

  // POINTER RELATIONS
  logic [PTR_W-1:0] used;
  logic [PTR_W:0]   committed;                  // entries in use plus credits granted
  logic             replaying;
  logic             readable;
  logic             next_tail;

  assign used = wr_ptr - free_ptr;
  assign committed = (PTR_W+1)'(used) + (PTR_W+1)'(granted);

  // A packet is read out only once its tail is in the SRAM, so it leaves at
  // line rate however slowly the crossbar sends it. Spread over idle blocks,
  // its bypass copy at the far end would keep path A waiting past the
  // decoder's spare.
  assign replaying = send_ptr != sent_ptr;
  assign readable = send_ptr != whole_ptr;
  assign next_tail = tail_map[send_ptr[ADDR_W-1:0]];

  // LINK START AND ACKNOWLEDGMENT EVENTS
  // An end in hold ignores every INIT, so that nothing sent before its reset
  // can start it.
  logic             holding;
  logic             init_taken;
  logic             init_zero;                  // INIT(Seen 0): the peer was reset
  logic             init_waiting;               // INIT(Seen 1, Run 0)
  logic             init_running;               // INIT(Seen 1, Run 1)
  logic             restart;                    // the peer restarted while we run
  logic [SEQ_W-1:0] ack_distance;
  logic [SEQ_W-1:0] target_distance;
  logic             ack_progress;

  assign holding = link_state == LINK_HOLD;
  assign init_taken = init_valid_in && !holding;
  assign init_zero = init_taken && !init_seen_in;
  assign init_waiting = init_taken && init_seen_in && !init_run_in;
  assign init_running = init_taken && init_seen_in && init_run_in;
  assign restart = running && init_zero;
  assign ack_distance = ack_in - acked;
  assign target_distance = ack_target - acked;
  assign ack_progress = running
                     && ack_valid_in
                     && !restart
                     && ack_distance > target_distance
                     && ack_distance <= SEQ_W'(outstanding);

  // SEND DECISION
  logic idle_reached;
  logic slot_control;
  logic slot_read;
  logic pcs_credit_ok;
  logic want_answer;
  logic want_init;
  logic want_ack;
  logic want_control;
  logic send_control;
  logic [3:0] control_type;
  logic control_seen;
  logic control_run;
  logic data_allowed;
  logic send_read;
  logic send_data;
  logic send_any;
  logic data_head;
  logic first_send;
  logic replay_start;

  assign idle_reached = idle_count >= interval_used - 16'd1;
  assign slot_control = !(issued_valid || read1_valid || read2_valid);
  assign slot_read = !read1_valid;
  assign pcs_credit_ok = pcs_credits > PCS_CREDIT_W'(inflight);

  // Before it runs an end repeats its own INIT once an interval, counted
  // from the last control flit, which is the last INIT. A running end sends
  // INIT only as an answer.
  assign want_answer = init_answer;
  assign want_init = !running && idle_reached;
  assign want_ack = running && ack_owed && idle_reached;
  assign want_control = !issue_in_packet && (want_answer || want_init || want_ack);
  assign send_control = want_control && slot_control && pcs_credit_ok;

  always_comb begin
    if (want_answer) begin
      control_type = TYPE_INIT;
      control_seen = 1'b1;
      control_run = 1'b1;
    end else if (want_init) begin
      control_type = TYPE_INIT;
      control_seen = link_state == LINK_SEEN;
      control_run = 1'b0;
    end else begin
      control_type = TYPE_ACK;
      control_seen = 1'b0;
      control_run = 1'b0;
    end
  end

  // A replay waits for the packet in progress at the output and for the tail
  // of the crossbar's packet in intake, and a new head waits for a pending
  // replay or control flit.
  assign data_allowed = running && (issue_in_packet || (!replay_pending && !want_control));
  assign send_read = data_allowed && readable && slot_read && pcs_credit_ok;
  assign send_data = send_read;
  assign send_any = send_data || send_control;
  assign data_head = !issue_in_packet;
  assign first_send = !replaying;
  assign replay_start = running && replay_pending && !restart && !issue_in_packet && !intake_in_packet && !want_control;

  // SRAM PORT, READS FIRST
  logic              sram_enable;
  logic              sram_write;
  logic [ADDR_W-1:0] sram_addr;
  logic [ADDR_W-1:0] write_addr;
  logic [FLIT_W-1:0] write_data;
  logic              write_now;

  assign write_now = !send_read && (intake_late || intake_valid);
  assign write_addr = intake_late ? intake_late_addr : wr_ptr[ADDR_W-1:0];
  assign write_data = intake_late ? holding_flit : intake_flit;
  assign sram_enable = send_read || write_now;
  assign sram_write = write_now;
  assign sram_addr = send_read ? send_ptr[ADDR_W-1:0] : write_addr;

  logic [FLIT_W-1:0] sram_rdata;

  sram_256x128_1rw u_replay_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (write_data[HALF_W-1:0]),
    .read_data  (sram_rdata[HALF_W-1:0])
  );

  sram_256x128_1rw u_replay_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .addr       (sram_addr),
    .write_data (write_data[FLIT_W-1:HALF_W]),
    .read_data  (sram_rdata[FLIT_W-1:HALF_W])
  );

  // INTAKE AND CROSSBAR CREDITS
  logic credit_stop;
  logic give_credit;

  // On a replay the crossbar keeps its credits up to the tail of its packet.
  assign credit_stop = !running || ((replay_pending || replaying) && !intake_in_packet);
  assign give_credit = !link_rst && !credit_stop && committed < (PTR_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (intake_valid) begin
      tail_map[wr_ptr[ADDR_W-1:0]] <= intake_ends_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      wr_ptr <= '0;
      intake_late <= 1'b0;
      intake_late_addr <= '0;
      intake_late_tail <= 1'b0;
      whole_ptr <= '0;
      intake_in_packet <= 1'b0;
      granted <= '0;
      xbar_tx_credit <= 1'b0;
    end else begin
      intake_late <= send_read && intake_valid;
      if (write_now && (intake_late ? intake_late_tail : intake_ends_packet)) begin
        whole_ptr <= intake_late ? wr_ptr : wr_ptr + PTR_W'(1);
      end
      if (intake_valid) begin
        intake_late_addr <= wr_ptr[ADDR_W-1:0];
        intake_late_tail <= intake_ends_packet;
        wr_ptr <= wr_ptr + PTR_W'(1);
        intake_in_packet <= !intake_ends_packet;
      end
      granted <= granted + (ADDR_W+1)'(give_credit) - (ADDR_W+1)'(intake_valid);
      xbar_tx_credit <= give_credit;
    end
  end

  // ACKNOWLEDGMENT WALK
  // The walk frees one entry a cycle, and a packet when its tail passes. In a
  // replay it stops at the send pointer: an entry freed ahead of the replay
  // could be written again by granted flits before the replay reads it.
  logic [PTR_W-1:0] walk_limit;
  logic             walk;
  logic             walk_tail;

  assign walk_limit = replaying ? send_ptr : sent_ptr;
  assign walk = !restart && acked != ack_target && scan_ptr - free_ptr < walk_limit - free_ptr;
  assign walk_tail = walk && tail_map[scan_ptr[ADDR_W-1:0]];

  always_ff @(posedge clk) begin
    if (link_rst) begin
      acked <= SEQ_NONE;
      ack_target <= SEQ_NONE;
      scan_ptr <= '0;
      free_ptr <= '0;
      outstanding <= '0;
    end else begin
      if (restart) begin
        acked <= SEQ_NONE;
        ack_target <= SEQ_NONE;
        scan_ptr <= free_ptr;
      end else begin
        if (ack_progress) begin
          ack_target <= ack_in;
        end
        if (walk) begin
          scan_ptr <= scan_ptr + PTR_W'(1);
        end
        if (walk_tail) begin
          acked <= acked + SEQ_W'(1);
          free_ptr <= scan_ptr + PTR_W'(1);
        end
      end
      outstanding <= outstanding + (ADDR_W+1)'(send_data && data_head && first_send) - (ADDR_W+1)'(walk_tail);
    end
  end

  // SEND ENGINE
  always_ff @(posedge clk) begin
    if (link_rst) begin
      send_ptr <= '0;
      sent_ptr <= '0;
      issue_in_packet <= 1'b0;
      issue_seq <= '0;
    end else if (replay_start) begin
      send_ptr <= free_ptr;
      issue_seq <= acked + SEQ_W'(1);
    end else if (send_data) begin
      send_ptr <= send_ptr + PTR_W'(1);
      if (first_send) begin
        sent_ptr <= send_ptr + PTR_W'(1);
      end
      issue_in_packet <= !next_tail;
      if (data_head) begin
        issue_seq <= issue_seq + SEQ_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      issued_valid <= 1'b0;
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      issued_valid <= send_control;
      read1_valid <= send_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_type <= control_type;
    issued_seen <= control_seen;
    issued_run <= control_run;
    read1_head <= data_head;
    read1_tail <= next_tail;
    read1_seq <= issue_seq;
    read2_head <= read1_head;
    read2_tail <= read1_tail;
    read2_seq <= read1_seq;
  end

  // RETRY GATE
  // The read register is the only load of the gate. Its enable register is
  // placed beside the gate and opens it for the one edge that takes each SRAM
  // read. It is forced on in reset and for the read pipeline's depth after it.
  localparam int GATE_HOLD_CYCLES = 3;

  logic [1:0]        gate_hold;
  logic              retry_enable;
  logic              retry_clk;
  logic [FLIT_W-1:0] read_flit;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      gate_hold <= 2'(GATE_HOLD_CYCLES);
      retry_enable <= 1'b1;
    end else begin
      if (gate_hold != '0) begin
        gate_hold <= gate_hold - 2'd1;
      end
      retry_enable <= gate_hold != '0 || send_read;
    end
  end

  clock_gate u_retry_gate (
    .clk_in      (clk),
    .enable      (retry_enable),
    .test_enable (scan_en),
    .clk_out     (retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    read_flit <= sram_rdata;
  end

  // OUTPUT STAGE: T-SEQ, ACK AND CRC-H
  logic              load;
  logic              load_head;
  logic              load_tail;
  logic              load_control;
  logic [SEQ_W-1:0]  load_seq;
  logic [FLIT_W-1:0] load_flit;

  assign load = issued_valid || read2_valid;
  assign load_head = read2_valid ? read2_head : 1'b1;
  assign load_tail = read2_valid ? read2_tail : 1'b1;
  assign load_control = !read2_valid;
  assign load_seq = read2_valid ? read2_seq : '0;

  always_comb begin
    load_flit = read_flit;
    if (load_control) begin
      load_flit = '0;
      load_flit[F_HT_LSB +: 2] = HT_CONTROL;
      load_flit[F_TYPE_LSB +: 4] = issued_type;
      load_flit[F_LEN_LSB +: 4] = 4'd1;
      load_flit[F_SEEN_BIT] = issued_seen;
      load_flit[F_RUN_BIT] = issued_run;
    end
    if (load_head) begin
      load_flit[F_TSEQ_LSB +: SEQ_W] = load_seq;
      load_flit[F_ACK_LSB +: SEQ_W] = rseq;
      load_flit[F_CRCH_LSB +: 16] = crc16_head(CRC16_INIT, load_flit[F_CRCH_LSB-1:0]);
    end
  end

  // OUTPUT STAGE: CRC-P OVER TWO CYCLES
  logic              crc_valid;
  logic              crc_second;                // the upper half is processed this cycle
  logic              crc_head;
  logic              crc_tail;
  logic              crc_control;
  logic [FLIT_W-1:0] crc_flit;
  logic [31:0]       crc_state;
  logic [31:0]       crcp_value;

  always_ff @(posedge clk) begin
    if (load) begin
      crc_head <= load_head;
      crc_tail <= load_tail;
      crc_control <= load_control;
      crc_flit <= load_flit;
    end
    if (link_rst) begin
      crc_valid <= 1'b0;
      crc_second <= 1'b0;
    end else if (load) begin
      crc_valid <= 1'b1;
      crc_second <= 1'b0;
    end else if (crc_valid && !crc_second) begin
      crc_second <= 1'b1;
    end else begin
      crc_valid <= 1'b0;
      crc_second <= 1'b0;
    end
  end

  // One 128-bit engine takes the lower half in the first cycle and the upper
  // half in the second.
  logic [31:0]       crc_start;
  logic [HALF_W-1:0] crc_half;

  assign crc_start = crc_head && !crc_second ? CRC32_INIT : crc_state;
  assign crc_half = crc_second ? crc_flit[FLIT_W-1:HALF_W] : crc_flit[HALF_W-1:0];

  always_ff @(posedge clk) begin
    if (crc_valid && !crc_control) begin
      crc_state <= crc32_half(crc_start, crc_half);
    end
  end

  assign crcp_value = crc32_tail_high(crc_state, crc_flit[F_CRCP_LSB-1:HALF_W]);

  logic out_valid;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= crc_valid && crc_second;
    end
    if (crc_valid && crc_second) begin
      pcs_tx_flit[F_CRCP_LSB-1:0] <= crc_flit[F_CRCP_LSB-1:0];
      pcs_tx_flit[FLIT_W-1:F_CRCP_LSB] <= crc_tail && !crc_control ? crcp_value : crc_flit[FLIT_W-1:F_CRCP_LSB];
    end
  end

  assign pcs_tx_valid = out_valid;

  // TRANSMIT PCS CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      pcs_credits <= '0;
    end else begin
      pcs_credits <= pcs_credits + PCS_CREDIT_W'(pcs_credit_in) - PCS_CREDIT_W'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      inflight <= '0;
    end else begin
      inflight <= inflight + 3'(send_any) - 3'(out_valid);
    end
  end

  // LINK START
  // hold:  INIT(Seen 0) at once and every interval, for one interval after
  //        the reset, ignoring all that arrives
  // wait:  INIT(Seen 0) every interval
  // seen:  INIT(Seen 1, Run 0) every interval, after the peer's INIT(Seen 0)
  // run:   numbered packets, and INIT(Seen 1, Run 1) only as an answer
  // In hold the replay timer, idle there, measures the interval.
  link_state_t link_state_next;
  logic        hold_over;

  assign hold_over = holding && replay_timer >= interval_used - 16'd1;

  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_HOLD: begin
        if (hold_over) begin
          link_state_next = LINK_WAIT;
        end
      end
      LINK_WAIT: begin
        if (init_waiting || init_running) begin
          link_state_next = LINK_RUN;
        end else if (init_zero) begin
          link_state_next = LINK_SEEN;
        end
      end
      LINK_SEEN: begin
        if (init_waiting || init_running) begin
          link_state_next = LINK_RUN;
        end
      end
      default: begin
        link_state_next = LINK_RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (link_rst) begin
      link_state <= LINK_HOLD;
      running <= 1'b0;
      init_answer <= 1'b0;
    end else begin
      link_state <= link_state_next;
      running <= link_state_next == LINK_RUN;
      // Only a waiting peer and a restarted one are answered, so two running
      // ends send each other no INIT at all.
      if (init_waiting || restart) begin
        init_answer <= 1'b1;
      end else if (send_control && want_answer) begin
        init_answer <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGMENT-ONLY PACKETS AND REPLAY TIMER
  logic timer_run;
  logic timer_expired;

  assign timer_run = running && outstanding != '0 && !replay_pending && !replaying;
  assign timer_expired = timer_run && replay_timer >= timeout_used - 16'd1;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      ack_owed <= 1'b0;
      idle_count <= '1;
      replay_pending <= 1'b0;
      replay_timer <= '0;
      rseq <= SEQ_NONE;
    end else begin
      // receive side acknowledgments owed to the peer
      if (rseq_valid_in) begin
        rseq <= rseq_in;
      end else if (init_zero) begin
        rseq <= SEQ_NONE;
      end
      // Once owed, an acknowledgment-only packet goes after every idle
      // interval, so that a lost one is made good on a one-way link.
      if (rseq_valid_in || ack_request_in) begin
        ack_owed <= 1'b1;
      end

      if (send_control || (send_data && data_head)) begin
        idle_count <= '0;
      end else if (idle_count != '1) begin
        idle_count <= idle_count + 16'd1;
      end

      // replay timer
      if (restart || timer_expired) begin
        replay_pending <= 1'b1;
      end else if (replay_start) begin
        replay_pending <= 1'b0;
      end
      if (holding || (timer_run && !ack_progress)) begin
        replay_timer <= replay_timer + 16'd1;
      end else begin
        replay_timer <= '0;
      end
    end
  end

  assign link_running = running;

  // COUNTERS
  // A counter write flips reg_clear_toggle on a CFG_CLK edge, which is also a
  // core edge, so the toggle and its copy differ for exactly one core cycle.
  // Only the cfg reset restarts the pair, so no other reset makes a clear.
  logic clear_seen;
  logic clear_strobe;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= reg_clear_toggle;
    end
  end

  assign clear_strobe = reg_clear_toggle != clear_seen && !cfg_rst;

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter_value [COUNTERS];

  assign count_event[CNT_TX_PACKETS] = intake_valid && intake_head;
  assign count_event[CNT_REPLAYS] = replay_start;
  assign count_event[CNT_REPLAYED_FLITS] = send_data && !first_send;
  assign count_event[CNT_ACKS_SENT] = send_control && control_type == TYPE_ACK;
  assign count_event[CNT_INITS_SENT] = send_control && control_type == TYPE_INIT;
  assign count_event[CNT_LINK_RESTARTS] = restart;
  assign count_event[CNT_RETRY_GATE_CYCLES] = retry_enable;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    // A clear in the same cycle as an event leaves the event counted.
    always_ff @(posedge clk) begin
      if (link_rst) begin
        counter_value[i] <= '0;
      end else if (clear_strobe && reg_index == 4'(i)) begin
        counter_value[i] <= 32'(count_event[i]);
      end else if (count_event[i] && counter_value[i] != '1) begin
        counter_value[i] <= counter_value[i] + 32'd1;
      end
    end
  end

  // REGISTER READ
  logic [1:0]       state_code;
  logic [SEQ_W-1:0] next_new_seq;

  assign next_new_seq = acked + SEQ_W'(1) + SEQ_W'(outstanding);

  assign state_code = !running ? 2'd0 : (replay_pending || replaying) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      reg_rdata <= '0;
    end else if (reg_index < 4'(COUNTERS)) begin
      reg_rdata <= counter_value[reg_index[2:0]];
    end else if (reg_index == REG_T_SEQ) begin
      reg_rdata <= 32'(next_new_seq);
    end else if (reg_index == REG_ACKED) begin
      reg_rdata <= 32'(acked);
    end else if (reg_index == REG_STATE) begin
      reg_rdata <= 32'(state_code);
    end else begin
      reg_rdata <= '0;
    end
  end

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (clk),
    .rst  (rst),
    .seen (checks_on)
  );

  // INTERFACE RULES
  // The crossbar's credit rules, as far as this end can see them: its own
  // count lags ours by the pulses in flight, so 15 held by it means at least
  // 15 here.
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) intake_valid |=> !intake_valid);
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) intake_valid |-> granted != '0);
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) (intake_valid && intake_head) |-> granted >= (ADDR_W+1)'(XBAR_START_CREDITS));
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) intake_valid |-> intake_flit[F_HT_LSB +: 2] != HT_CONTROL);
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) intake_valid |-> (intake_head == !intake_in_packet));
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) committed <= (PTR_W+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) !(send_read && intake_late));
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) load |-> !(crc_valid && !crc_second));
  assert property (@(posedge clk) disable iff (link_rst || !checks_on) !(issued_valid && read2_valid));
  assert property (@(posedge clk) disable iff (rst || !checks_on) out_valid |-> pcs_credits != '0);
  assert property (@(posedge clk) disable iff (rst || !checks_on) !(pcs_credit_in && pcs_credits == '1));

endmodule
