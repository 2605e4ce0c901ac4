// Unit bench of link_check and link_merge: good and damaged copies on two paths into a credit-limited crossbar.
module link_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ananke_pkg::*;

  localparam int MAX_PACKETS = 128;
  localparam int POST_FEC_CYCLES = 3;           // decoder output to link_check input
  localparam int SPARE_BLOCKS = 30;             // decoder buffer free beyond its normal occupancy
  localparam int DECODER_FULL_MARGIN = 4;       // blocks free when the decoder flags itself full
  localparam int WATCHDOG_CYCLES = 40000;

  typedef logic [FLIT_W-1:0] flit_t;

  typedef enum {
    INTACT,
    HEAD_BITS,                                  // CRC-H fails
    BODY_BITS,                                  // CRC-P fails
    TAIL_BITS,                                  // CRC-P fails at the tail
    TAIL_LOST,
    TAIL_AS_BODY,                               // HT error, the packet overruns its length
    BODY_LOST,
    ALL_LOST                                    // uncorrectable on path A
  } damage_t;

  typedef struct packed {
    logic  lost;
    flit_t flit;
  } block_t;

  typedef struct {
    int     at;
    block_t block;
  } timed_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4444 clk = !clk;

  // PATH INPUTS
  logic  a_in_valid = 1'b0;
  logic  a_in_lost = 1'b0;
  flit_t a_in_flit = '0;
  logic  b_in_valid = 1'b0;
  logic  b_in_lost = 1'b0;
  flit_t b_in_flit = '0;
  logic  xbar_rx_credit = 1'b0;
  logic  link_running = 1'b0;

  // DESIGN
  logic             a_valid;
  flit_t            a_flit;
  logic             a_head;
  logic             a_head_good;
  logic             a_tail;
  logic             a_tail_good;
  logic             a_tail_pending;
  logic             a_lost;
  logic [SEQ_W-1:0] a_tseq;
  logic             a_crch_error;
  logic             a_crcp_error;
  logic             b_valid;
  flit_t            b_flit;
  logic             b_head;
  logic             b_head_good;
  logic             b_tail;
  logic             b_tail_good;
  logic             b_tail_pending;
  logic             b_lost;
  logic [SEQ_W-1:0] b_tseq;
  logic             b_crch_error;
  logic             b_crcp_error;
  logic             path_a_stall;
  logic             decoder_full = 1'b0;
  logic             xbar_rx_valid;
  flit_t            xbar_rx_flit;
  logic             xbar_rx_error;
  logic             link_rseq_valid;
  logic [SEQ_W-1:0] link_rseq;
  logic             link_ack_valid;
  logic [SEQ_W-1:0] link_ack;
  logic             link_ack_request;
  logic             link_init_valid;
  logic             link_init_seen;
  logic             link_init_run;
  logic             packet_a_event;
  logic             packet_b_event;
  logic [1:0]       stale_event;
  logic             bypass_drop_event;
  logic             error_tail_event;
  logic [SEQ_W-1:0] r_exp;

  link_check u_lchk_a (
    .clk              (clk),
    .rst              (rst),
    .flit_valid       (a_in_valid),
    .flit             (a_in_flit),
    .lost_block       (a_in_lost),
    .chk_valid        (a_valid),
    .chk_flit         (a_flit),
    .chk_head         (a_head),
    .chk_head_good    (a_head_good),
    .chk_tail         (a_tail),
    .chk_tail_good    (a_tail_good),
    .chk_tail_pending (a_tail_pending),
    .chk_lost         (a_lost),
    .chk_tseq         (a_tseq),
    .crch_error       (a_crch_error),
    .crcp_error       (a_crcp_error)
  );

  link_check u_lchk_b (
    .clk              (clk),
    .rst              (rst),
    .flit_valid       (b_in_valid),
    .flit             (b_in_flit),
    .lost_block       (b_in_lost),
    .chk_valid        (b_valid),
    .chk_flit         (b_flit),
    .chk_head         (b_head),
    .chk_head_good    (b_head_good),
    .chk_tail         (b_tail),
    .chk_tail_good    (b_tail_good),
    .chk_tail_pending (b_tail_pending),
    .chk_lost         (b_lost),
    .chk_tseq         (b_tseq),
    .crch_error       (b_crch_error),
    .crcp_error       (b_crcp_error)
  );

  link_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .a_valid           (a_valid),
    .a_flit            (a_flit),
    .a_head            (a_head),
    .a_head_good       (a_head_good),
    .a_tail            (a_tail),
    .a_tail_good       (a_tail_good),
    .a_lost            (a_lost),
    .a_tseq            (a_tseq),
    .path_a_stall      (path_a_stall),
    .decoder_full      (decoder_full),
    .b_valid           (b_valid),
    .b_flit            (b_flit),
    .b_head            (b_head),
    .b_head_good       (b_head_good),
    .b_tail            (b_tail),
    .b_tail_good       (b_tail_good),
    .b_tail_pending    (b_tail_pending),
    .b_lost            (b_lost),
    .b_tseq            (b_tseq),
    .xbar_rx_valid     (xbar_rx_valid),
    .xbar_rx_flit      (xbar_rx_flit),
    .xbar_rx_error     (xbar_rx_error),
    .xbar_rx_credit    (xbar_rx_credit),
    .credit_rst        (rst),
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

  // REFERENCE CRCS, BIT 0 FIRST
  function automatic logic [15:0] crc16_of(input flit_t head);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < 48; i++) begin
      if (crc[15] ^ head[i]) begin
        crc = (crc << 1) ^ 16'h1021;
      end else begin
        crc = crc << 1;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_step(input logic [31:0] crc_in, input flit_t data, input int bits);
    logic [31:0] crc = crc_in;
    for (int i = 0; i < bits; i++) begin
      if (crc[31] ^ data[i]) begin
        crc = (crc << 1) ^ 32'h04C1_1DB7;
      end else begin
        crc = crc << 1;
      end
    end
    return crc;
  endfunction

  // PACKETS OF THE SENDER
  flit_t packet_flit [MAX_PACKETS][15];
  int    packet_len [MAX_PACKETS];
  int    packet_seq [MAX_PACKETS];
  bit    packet_sent [MAX_PACKETS];
  bit    packet_optional [MAX_PACKETS];       // may be lost with a restart of the sender
  int    packets_made;
  int    ack_counter;

  function automatic flit_t random_flit();
    flit_t f;
    for (int w = 0; w < FLIT_W / 32; w++) begin
      f[32 * w +: 32] = $urandom;
    end
    return f;
  endfunction

  // Makes packet 'id' with sequence number 'seq'; len 0 picks a random length.
  task automatic make_packet(input int id, input int seq, input int len);
    flit_t       f;
    logic [31:0] crc;
    if (len == 0) begin
      len = 3 + int'($urandom_range(12));
    end
    packet_len[id] = len;
    packet_seq[id] = seq % 4096;
    packet_sent[id] = 1'b0;
    packet_optional[id] = 1'b0;
    ack_counter = (ack_counter + 1) % 4096;
    f = random_flit();
    f[1:0] = HT_HEAD;
    f[7:4] = TYPE_DATA;
    f[19:8] = 12'(seq);
    f[31:20] = 12'(ack_counter);
    f[35:32] = 4'(len);
    f[47:36] = '0;
    f[63:48] = crc16_of(f);
    packet_flit[id][0] = f;
    crc = crc32_step(32'hFFFF_FFFF, f, 256);
    for (int i = 1; i < len - 1; i++) begin
      f = random_flit();
      f[1:0] = HT_BODY;
      packet_flit[id][i] = f;
      crc = crc32_step(crc, f, 256);
    end
    f = random_flit();
    f[1:0] = HT_TAIL;
    crc = crc32_step(crc, f, 224);
    f[255:224] = crc;
    packet_flit[id][len - 1] = f;
  endtask

  task automatic make_packets(input int count, input int len);
    for (int id = 0; id < count; id++) begin
      make_packet(id, id, len);
    end
    packets_made = count;
  endtask

  function automatic block_t damaged(input flit_t f, input int index, input int len, input damage_t damage);
    block_t b;
    b.lost = 1'b0;
    b.flit = f;
    case (damage)
      HEAD_BITS: if (index == 0) b.flit[9] = !f[9];
      BODY_BITS: if (index == 1) b.flit[100] = !f[100];
      TAIL_BITS: if (index == len - 1) b.flit[60] = !f[60];
      TAIL_LOST: if (index == len - 1) b.lost = 1'b1;
      TAIL_AS_BODY: if (index == len - 1) b.flit[1] = 1'b0;
      BODY_LOST: if (index == 1) b.lost = 1'b1;
      ALL_LOST: b.lost = 1'b1;
      default: ;
    endcase
    return b;
  endfunction

  function automatic bit head_intact(input damage_t damage);
    return damage != HEAD_BITS && damage != ALL_LOST;
  endfunction

  // ACKNOWLEDGMENTS
  // Every good head and ACK packet gives its Ack field while the link runs, from whichever path
  // brings it first, and a value may come twice.
  bit ack_sent [4096];
  bit ack_owed [4096];
  bit ack_barred [4096];                       // sent while the link was not running
  bit ack_got [4096];
  bit link_expected;                           // the bench's transmitter model runs or will run

  task automatic note_ack(input logic [11:0] value, input bit good_b, input bit good_a);
    if (!link_expected) begin
      ack_barred[value] = 1'b1;
      return;
    end
    ack_sent[value] = 1'b1;
    if (good_b || good_a) begin
      ack_owed[value] = 1'b1;
    end
  endtask

  // LINE SCHEDULE
  // Blocks leave the line at one per 2.88 cycles; path B sees each at once and path A a_delay later.
  timed_t          b_schedule [$];
  timed_t          a_schedule [$];
  timed_t          a_flight [$];
  int              slot_count;
  int              line_start;
  int              a_delay;
  int              expected_id [$];               // packets in delivery order
  bit              init_run_sent [$];             // Run flags of the INITs that path A brings

  function automatic int slot_time(input int slot);
    return line_start + (slot * 288) / 100;
  endfunction

  task automatic put_block(input bit on_b, input block_t for_b, input bit on_a, input block_t for_a);
    if (on_b) begin
      b_schedule.push_back('{slot_time(slot_count), for_b});
    end
    if (on_a) begin
      a_schedule.push_back('{slot_time(slot_count) + a_delay, for_a});
    end
    slot_count++;
  endtask

  task automatic send(input int id, input damage_t on_b, input damage_t on_a);
    int len;
    len = packet_len[id];
    for (int i = 0; i < len; i++) begin
      put_block(1'b1, damaged(packet_flit[id][i], i, len, on_b), 1'b1, damaged(packet_flit[id][i], i, len, on_a));
    end
    if (!packet_sent[id] && link_expected) begin
      expected_id.push_back(id);
      packet_sent[id] = 1'b1;
    end
    note_ack(packet_flit[id][0][31:20], head_intact(on_b), head_intact(on_a));
  endtask

  task automatic send_range(input int first, input int last);
    for (int id = first; id <= last; id++) begin
      send(id, INTACT, INTACT);
    end
  endtask

  task automatic send_control(input logic [3:0] kind, input logic [11:0] value, input bit seen, input bit run,
                              input damage_t on_b, input damage_t on_a);
    flit_t f;
    f = random_flit();
    f[1:0] = HT_CONTROL;
    f[7:4] = kind;
    f[19:8] = '0;
    f[31:20] = value;
    f[35:32] = 4'd1;
    f[36] = seen;
    f[37] = run;
    f[47:38] = '0;
    f[63:48] = crc16_of(f);
    put_block(1'b1, damaged(f, 0, 1, on_b), 1'b1, damaged(f, 0, 1, on_a));
    if (kind == TYPE_ACK) begin
      note_ack(value, head_intact(on_b), head_intact(on_a));
    end else if (head_intact(on_a)) begin
      init_run_sent.push_back(run);
    end
  endtask

  task automatic send_ack(input logic [11:0] value);
    send_control(TYPE_ACK, value, 1'b0, 1'b0, INTACT, INTACT);
  endtask

  task automatic send_init(input bit seen, input bit run);
    send_control(TYPE_INIT, '0, seen, run, INTACT, INTACT);
  endtask

  task automatic gap(input int slots);
    slot_count += slots;
  endtask

  // Alignment loss on the line: a lost block on both paths after the blocks before it, then nothing.
  task automatic align_loss(input int slots);
    block_t b;
    b.lost = 1'b1;
    b.flit = '0;
    put_block(1'b1, b, 1'b1, b);
    slot_count += slots;
  endtask

  // Next epoch after an INIT with Seen clear: packets from 'first' are renumbered from 0.
  task automatic renumber(input int first, input int count, input int len);
    for (int id = first; id < first + count; id++) begin
      make_packet(id, id - first, len);
    end
    packets_made = first + count;
  endtask

  // PATH DRIVERS
  // The decoder model presents no new block in the cycle after path_a_stall is high, and the
  // post-FEC path adds POST_FEC_CYCLES. Blocks due but held back by the stall are the decoder's
  // backlog, which must stay within its spare.
  int now;
  int a_last_release;
  int stall_cycles;
  int backlog;
  int worst_backlog;
  int b_head_cycle [4096];
  int worst_head_latency;
  int last_head_latency;

  always @(posedge clk) begin
    now++;
    b_in_valid <= 1'b0;
    b_in_lost <= 1'b0;
    a_in_valid <= 1'b0;
    a_in_lost <= 1'b0;
    if (path_a_stall) begin
      stall_cycles++;
    end
    if (b_schedule.size() != 0 && b_schedule[0].at == now) begin
      if (!b_schedule[0].block.lost && b_schedule[0].block.flit[1:0] == HT_HEAD) begin
        b_head_cycle[b_schedule[0].block.flit[19:8]] = now;
      end
      b_in_valid <= !b_schedule[0].block.lost;
      b_in_lost <= b_schedule[0].block.lost;
      b_in_flit <= b_schedule[0].block.flit;
      void'(b_schedule.pop_front());
    end
    if (a_schedule.size() != 0 && a_schedule[0].at <= now && now >= a_last_release + 2 && !path_a_stall) begin
      a_flight.push_back('{now + POST_FEC_CYCLES, a_schedule[0].block});
      void'(a_schedule.pop_front());
      a_last_release = now;
    end
    backlog = 0;
    foreach (a_schedule[i]) begin
      if (a_schedule[i].at <= now) begin
        backlog++;
      end
    end
    if (backlog > worst_backlog) begin
      worst_backlog = backlog;
    end
    // the decoder's own flag, registered, with room for what arrives until the stall lifts
    decoder_full <= backlog >= SPARE_BLOCKS - DECODER_FULL_MARGIN;
    if (a_flight.size() != 0 && a_flight[0].at == now) begin
      a_in_valid <= !a_flight[0].block.lost;
      a_in_lost <= a_flight[0].block.lost;
      a_in_flit <= a_flight[0].block.flit;
      void'(a_flight.pop_front());
    end
  end

  // TRANSMITTER MODEL
  // link_running as the port's transmitter drives it: it starts on the first INIT with Seen set,
  // three registers after link_init_valid, or is held at 1 from reset.
  bit   tx_runs_at_reset;
  logic tx_init_valid;
  logic tx_init_seen;

  always @(posedge clk) begin
    tx_init_valid <= link_init_valid && !rst;
    tx_init_seen <= link_init_seen;
    if (rst) begin
      link_running <= tx_runs_at_reset;
    end else if (tx_init_valid && tx_init_seen) begin
      link_running <= 1'b1;
    end
  end

  // CROSSBAR MODEL
  // The crossbar grants xbar_grant credits after reset and returns one credit per flit taken, at
  // most one each xbar_drain_period cycles. With xbar_hold_open it keeps every credit while a
  // packet is open at its input, and with xbar_pause_cycles it stops returning credits for that
  // long after the good tail of packet xbar_pause_seq.
  int    xbar_grant;
  int    xbar_drain_period;
  bit    xbar_hold_open;
  int    xbar_pause_seq;
  int    xbar_pause_cycles;
  int    xbar_pause_until;
  int    credits_given;
  int    flits_received;
  int    flits_waiting;
  int    drain_timer;
  int    min_credits_inside;
  bit    packet_open;
  flit_t packet_got [$];
  int    delivered;
  int    error_tails;
  int    errors;
  int    xbar_now;                              // the same count as now, kept by this block
  int    good_log [$];                          // ids delivered whole
  int    bad_log [$];                           // sequence numbers closed with the error flag
  int    good_seq_log [$];                      // their sequence numbers, in delivery order

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", now, message);
  endtask

  task automatic check_packet();
    int id;
    int seq;
    seq = int'(packet_got[0][19:8]);
    while (expected_id.size() != 0 && packet_optional[expected_id[0]] && packet_seq[expected_id[0]] != seq) begin
      void'(expected_id.pop_front());
    end
    if (expected_id.size() == 0) begin
      fail($sformatf("packet %0d delivered with none expected", seq));
      return;
    end
    id = expected_id[0];
    if (seq != packet_seq[id]) begin
      fail($sformatf("packet %0d delivered, %0d expected", seq, packet_seq[id]));
      return;
    end
    if (packet_got.size() != packet_len[id]) begin
      fail($sformatf("packet %0d has %0d flits, %0d sent", seq, packet_got.size(), packet_len[id]));
      return;
    end
    for (int i = 0; i < packet_len[id]; i++) begin
      if (packet_got[i] != packet_flit[id][i]) begin
        fail($sformatf("packet %0d flit %0d differs", seq, i));
        return;
      end
    end
    void'(expected_id.pop_front());
    good_log.push_back(id);
    good_seq_log.push_back(seq);
    delivered++;
  endtask

  // Credits held by the design: a pulse sent in this cycle reaches it only in the next.
  int held;

  always @(posedge clk) begin
    xbar_now++;
    held = credits_given - flits_received;
    if (rst) begin
      xbar_rx_credit <= 1'b0;
    end else begin
      // credit return
      if (credits_given < xbar_grant) begin
        xbar_rx_credit <= 1'b1;
        credits_given++;
      end else if (flits_waiting != 0 && drain_timer >= xbar_drain_period && !(xbar_hold_open && packet_open)
                   && xbar_now >= xbar_pause_until) begin
        xbar_rx_credit <= 1'b1;
        flits_waiting--;
        credits_given++;
        drain_timer = 0;
      end else begin
        xbar_rx_credit <= 1'b0;
      end
      drain_timer++;

      // flits in
      if (xbar_rx_valid) begin
        if (held < 1) begin
          fail("flit sent without a credit");
        end
        if (xbar_rx_error && xbar_rx_flit[1:0] != HT_TAIL) begin
          fail("error flag without a tail");
        end
        case (xbar_rx_flit[1:0])
          HT_HEAD: begin
            if (held < 16) begin
              fail($sformatf("head sent with %0d credits", held));
            end
            if (packet_open) begin
              fail("head inside an open packet");
            end
            last_head_latency = xbar_now - 1 - b_head_cycle[xbar_rx_flit[19:8]];
            if (last_head_latency > worst_head_latency) begin
              worst_head_latency = last_head_latency;
            end
            packet_open = 1'b1;
            packet_got.delete();
            packet_got.push_back(xbar_rx_flit);
          end
          HT_BODY, HT_TAIL: begin
            if (!packet_open) begin
              fail("body or tail outside a packet");
            end
            packet_got.push_back(xbar_rx_flit);
            if (xbar_rx_flit[1:0] == HT_TAIL) begin
              packet_open = 1'b0;
              if (xbar_rx_error) begin
                error_tails++;
                bad_log.push_back(int'(packet_got[0][19:8]));
              end else begin
                check_packet();
                if (!link_rseq_valid || link_rseq != packet_got[0][19:8]) begin
                  fail("R_Seq not reported with the good tail");
                end
                if (int'(packet_got[0][19:8]) == xbar_pause_seq) begin
                  xbar_pause_until = xbar_now + xbar_pause_cycles;
                  xbar_pause_seq = -1;
                end
              end
            end
          end
          default: fail("control flit forwarded");
        endcase
        flits_received++;
        flits_waiting++;
        if (held - 1 < min_credits_inside && packet_open) begin
          min_credits_inside = held - 1;
        end
      end
      if (link_rseq_valid && !(xbar_rx_valid && xbar_rx_flit[1:0] == HT_TAIL && !xbar_rx_error)) begin
        fail("R_Seq reported without a good tail");
      end
    end
  end

  // TRACE
  // +trace prints the merge's decisions, for a failing scenario.
  bit trace;

  always @(posedge clk) begin
    if (trace && !rst) begin
      if (xbar_rx_valid && xbar_rx_flit[1:0] != HT_BODY) begin
        $display("%0d crossbar HT %0d T-Seq %0d error %0d", now, xbar_rx_flit[1:0], xbar_rx_flit[19:8], xbar_rx_error);
      end
      if (b_valid && b_head) begin
        $display("%0d path B head T-Seq %0d good %0d", now, b_tseq, b_head_good);
      end
      if (u_merge.a_present && u_merge.a_front.flit_valid && u_merge.a_front.head && u_merge.a_flit_done) begin
        $display("%0d path A head T-Seq %0d taken, R_Exp %0d, decoder full %b", now, u_merge.a_front_seq, r_exp, decoder_full);
      end
      if (u_merge.flush) begin
        $display("%0d bypass buffer emptied", now);
      end
      if (u_merge.drain_start) begin
        $display("%0d bypass buffer starts T-Seq %0d", now, u_merge.front_seq);
      end
      if (u_merge.live_start) begin
        $display("%0d bypass buffer starts T-Seq %0d behind its writes", now, u_merge.b_write_seq);
      end
      if (u_merge.live_tail) begin
        $display("%0d tail from path B ends the drain behind the writes", now);
      end
      if (u_merge.live_abort) begin
        $display("%0d drain behind the writes closed", now);
      end
    end
  end

  // LINK OUTPUTS
  int packets_a;
  int packets_b;
  int stale_discards;
  int bypass_drops;
  int error_tail_events;
  int ack_requests;
  int inits_seen;
  int crch_errors;
  int crcp_errors;

  always @(posedge clk) begin
    if (!rst) begin
      packets_a += int'(packet_a_event);
      packets_b += int'(packet_b_event);
      stale_discards += int'(stale_event);
      bypass_drops += int'(bypass_drop_event);
      error_tail_events += int'(error_tail_event);
      ack_requests += int'(link_ack_request);
      crch_errors += int'(a_crch_error) + int'(b_crch_error);
      crcp_errors += int'(a_crcp_error) + int'(b_crcp_error);
      if (link_ack_valid) begin
        if (ack_barred[link_ack] && !ack_sent[link_ack]) begin
          fail($sformatf("acknowledgment %0d taken while the link was not running", link_ack));
        end else if (!ack_sent[link_ack]) begin
          fail($sformatf("acknowledgment %0d never sent", link_ack));
        end
        ack_got[link_ack] = 1'b1;
      end
      if (link_ack_request && !link_running) begin
        fail("acknowledgment requested while the link is not running");
      end
      if (link_init_valid) begin
        inits_seen++;
        if (init_run_sent.size() == 0) begin
          fail("INIT reported with none sent");
        end else if (link_init_run != init_run_sent.pop_front()) begin
          fail($sformatf("INIT reported with Run %0d", link_init_run));
        end
      end
    end
  end

  // TEST CONTROL
  task automatic start_test(input int delay, input int grant, input int drain_period, input bit runs_at_reset);
    rst = 1'b1;
    tx_runs_at_reset = runs_at_reset;
    b_schedule.delete();
    a_schedule.delete();
    a_flight.delete();
    expected_id.delete();
    good_log.delete();
    bad_log.delete();
    good_seq_log.delete();
    ack_sent = '{default: 1'b0};
    ack_owed = '{default: 1'b0};
    ack_barred = '{default: 1'b0};
    ack_got = '{default: 1'b0};
    link_expected = 1'b1;
    init_run_sent.delete();
    a_delay = delay;
    xbar_grant = grant;
    xbar_drain_period = drain_period;
    xbar_hold_open = 1'b0;
    xbar_pause_seq = -1;
    xbar_pause_cycles = 0;
    xbar_pause_until = 0;
    credits_given = 0;
    flits_received = 0;
    flits_waiting = 0;
    drain_timer = 0;
    min_credits_inside = 1000;
    packet_open = 1'b0;
    delivered = 0;
    error_tails = 0;
    errors = 0;
    packets_a = 0;
    packets_b = 0;
    stale_discards = 0;
    bypass_drops = 0;
    error_tail_events = 0;
    ack_requests = 0;
    inits_seen = 0;
    crch_errors = 0;
    crcp_errors = 0;
    stall_cycles = 0;
    worst_backlog = 0;
    worst_head_latency = 0;
    last_head_latency = 0;
    slot_count = 0;
    ack_counter = 0;
    a_last_release = -10;
    repeat (4) @(posedge clk);
    line_start = now + 40;
    rst = 1'b0;
  endtask

  // Waits until both paths and the crossbar are quiet.
  task automatic drain_line();
    int quiet;
    int limit;
    quiet = 0;
    limit = now + WATCHDOG_CYCLES;
    while (quiet < 300 && now < limit) begin
      @(posedge clk);
      if (b_schedule.size() != 0 || a_schedule.size() != 0 || a_flight.size() != 0 || xbar_rx_valid || path_a_stall) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (now >= limit) begin
      fail("watchdog: the line did not drain");
    end
  endtask

  function automatic int packets_owed();
    int count;
    count = 0;
    foreach (expected_id[i]) begin
      count += int'(!packet_optional[expected_id[i]]);
    end
    return count;
  endfunction

  task automatic run_line();
    int missing;
    drain_line();
    if (packets_owed() != 0) begin
      fail($sformatf("%0d packets never delivered, first %0d", packets_owed(), packet_seq[expected_id[0]]));
    end
    missing = 0;
    foreach (ack_owed[v]) begin
      if (ack_owed[v] && !ack_got[v]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d acknowledgments never reported", missing));
    end
    if (packet_open) begin
      fail("a packet is left open at the crossbar");
    end
    if (packets_a + packets_b != delivered) begin
      fail($sformatf("packet events %0d + %0d against %0d delivered", packets_a, packets_b, delivered));
    end
    if (error_tail_events != error_tails) begin
      fail($sformatf("error tail events %0d against %0d seen", error_tail_events, error_tails));
    end
    if (worst_backlog > SPARE_BLOCKS) begin
      fail($sformatf("decoder backlog of %0d blocks, its spare holds %0d", worst_backlog, SPARE_BLOCKS));
    end
  endtask

  // Resends from the first packet not yet delivered whenever the line has gone quiet, as
  // Go-back-N does on its timer, with the given chances of damage in percent.
  task automatic replay_until_done(input int last, input int rounds_limit, input int damage_b_pct, input int damage_a_pct,
                                   output int rounds);
    damage_t damage_b;
    damage_t damage_a;
    rounds = 0;
    while (rounds < rounds_limit) begin
      drain_line();
      line_start = now + 20;
      slot_count = 0;
      if (packets_owed() == 0) begin
        break;
      end
      rounds++;
      for (int id = expected_id[0]; id <= last; id++) begin
        damage_b = $urandom_range(99) < damage_b_pct ? damage_t'($urandom_range(1, 6)) : INTACT;
        damage_a = $urandom_range(99) < damage_a_pct ? damage_t'($urandom_range(1, 7)) : INTACT;
        send(id, damage_b, damage_a);
      end
    end
  endtask

  task automatic expect_count(input string name, input int value, input int low, input int high);
    if (value < low || value > high) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  // An errored copy of 'seq' reaches the crossbar before its good copy.
  task automatic expect_error_then_good(input int seq);
    int good_at;
    bit bad_found;
    good_at = -1;
    bad_found = 1'b0;
    foreach (good_log[i]) begin
      if (packet_seq[good_log[i]] == seq && good_at < 0) begin
        good_at = i;
      end
    end
    foreach (bad_log[i]) begin
      if (bad_log[i] == seq) begin
        bad_found = 1'b1;
      end
    end
    if (!bad_found || good_at < 0) begin
      fail($sformatf("packet %0d was not closed with the error flag and then delivered", seq));
    end
  endtask

  int failed_tests;

  task automatic finish_test(input string name);
    $display("TEST %s %s: delivered %0d, from A %0d, from B %0d, error tails %0d, stale %0d, drops %0d, stall cycles %0d, backlog %0d, lowest credits in a packet %0d",
             name, errors == 0 ? "PASS" : "FAIL", delivered, packets_a, packets_b, error_tails, stale_discards,
             bypass_drops, stall_cycles, worst_backlog, min_credits_inside);
    if (errors != 0) begin
      failed_tests++;
    end
  endtask

  // SCENARIOS
  task automatic test_duplicates();
    start_test(60, 32, 1, 1'b1);
    make_packets(30, 0);
    for (int id = 0; id < 30; id++) begin
      send(id, INTACT, INTACT);
      if (id % 7 == 3) begin
        send_ack(12'(100 + id));
      end
    end
    send_init(1'b1, 1'b0);
    run_line();
    expect_count("packets from A", packets_a, 0, 0);
    expect_count("error tails", error_tails, 0, 0);
    expect_count("stale discards", stale_discards, 30, 30);
    expect_count("acknowledgment requests", ack_requests, 30, 30);
    expect_count("INIT reports", inits_seen, 1, 1);
    expect_count("CRC errors", crch_errors + crcp_errors, 0, 0);
    expect_count("cycles from a path B head at the check to the crossbar", worst_head_latency, 2, 2);
    finish_test("duplicates");
  endtask

  task automatic test_one_error();
    start_test(60, 32, 1, 1'b1);
    make_packets(30, 0);
    for (int id = 0; id < 30; id++) begin
      send(id, id == 5 ? BODY_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("error tails", error_tails, 1, 1);
    expect_count("packets from A", packets_a, 1, 1);
    expect_count("CRC-P errors", crcp_errors, 1, 1);
    expect_error_then_good(5);
    finish_test("one_error");
  endtask

  task automatic test_one_head_error();
    start_test(60, 32, 1, 1'b1);
    make_packets(30, 0);
    for (int id = 0; id < 30; id++) begin
      send(id, id == 5 ? HEAD_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("error tails", error_tails, 0, 0);
    expect_count("packets from A", packets_a, 1, 1);
    expect_count("CRC-H errors", crch_errors, 1, 1);
    finish_test("one_head_error");
  endtask

  task automatic test_two_errors();
    start_test(60, 32, 1, 1'b1);
    make_packets(40, 0);
    for (int id = 0; id < 40; id++) begin
      send(id, (id == 5 || id == 6 || id == 20 || id == 23) ? BODY_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("packets from A", packets_a, 4, 4);
    expect_count("CRC-P errors", crcp_errors, 4, 4);
    finish_test("two_errors");
  endtask

  task automatic test_bypass_tail();
    damage_t kinds [4] = '{TAIL_BITS, TAIL_LOST, TAIL_AS_BODY, BODY_LOST};
    start_test(60, 32, 1, 1'b1);
    make_packets(24, 0);
    for (int id = 0; id < 24; id++) begin
      send(id, (id % 6 == 4) ? kinds[id / 6] : INTACT, INTACT);
      if (id % 6 == 4) begin
        gap(80);
      end
    end
    run_line();
    expect_count("error tails", error_tails, 4, 4);
    expect_count("packets from A", packets_a, 4, 4);
    for (int k = 0; k < 4; k++) begin
      expect_error_then_good(6 * k + 4);
    end
    finish_test("bypass_tail");
  endtask

  // A slow crossbar: path A waits for credits until the decoder's spare is used up and gives up
  // its head, and the replays bring what both paths lost.
  task automatic test_credits();
    int rounds;
    start_test(60, 16, 25, 1'b1);
    make_packets(30, 0);
    make_packet(0, 0, 15);
    for (int id = 0; id < 30; id++) begin
      send(id, id == 12 ? BODY_BITS : INTACT, INTACT);
    end
    replay_until_done(29, 40, 0, 0, rounds);
    run_line();
    $display("credits: %0d replay rounds", rounds);
    expect_count("lowest credits inside a packet", min_credits_inside, 0, 15);
    finish_test("credits");
  endtask

  task automatic test_rule_a();
    start_test(60, 32, 1, 1'b1);
    make_packets(24, 0);
    for (int id = 0; id < 24; id++) begin
      send(id, id == 6 ? HEAD_BITS : INTACT, id == 6 ? ALL_LOST : INTACT);
    end
    gap(100);
    send_range(6, 23);
    run_line();
    expect_count("error tails", error_tails, 0, 0);
    expect_count("stall cycles", stall_cycles, 0, 50);
    finish_test("rule_a");
  endtask

  task automatic test_rule_b_buffer();
    start_test(60, 32, 1, 1'b1);
    make_packets(30, 15);
    for (int id = 0; id < 30; id++) begin
      send(id, id == 5 ? HEAD_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("packets from A", packets_a, 1, 1);
    expect_count("stall cycles", stall_cycles, 1, 100000);
    finish_test("rule_b_buffer");
  endtask

  task automatic test_rule_b_fail();
    start_test(20, 32, 1, 1'b1);
    make_packets(12, 15);
    for (int id = 0; id < 12; id++) begin
      send(id, id == 3 ? TAIL_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("error tails", error_tails, 1, 1);
    expect_count("packets from A", packets_a, 1, 1);
    expect_count("stall cycles", stall_cycles, 1, 100000);
    expect_error_then_good(3);
    finish_test("rule_b_fail");
  endtask

  task automatic test_align_loss();
    int len;
    start_test(60, 32, 1, 1'b1);
    make_packets(20, 0);
    make_packet(8, 8, 12);
    send_range(0, 7);
    len = packet_len[8];
    for (int i = 0; i < 5; i++) begin
      put_block(1'b1, damaged(packet_flit[8][i], i, len, INTACT), 1'b1, damaged(packet_flit[8][i], i, len, INTACT));
    end
    expected_id.push_back(8);
    packet_sent[8] = 1'b1;
    note_ack(packet_flit[8][0][31:20], 1'b1, 1'b1);
    align_loss(40);
    send_range(8, 19);
    run_line();
    expect_count("error tails", error_tails, 2, 2);
    finish_test("align_loss");
  endtask

  task automatic test_init_restart();
    start_test(60, 32, 1, 1'b1);
    make_packets(10, 0);
    send_range(0, 9);
    gap(60);
    send_init(1'b0, 1'b0);
    gap(60);
    renumber(10, 10, 0);
    send_range(10, 19);
    run_line();
    expect_count("INIT reports", inits_seen, 1, 1);
    expect_count("error tails", error_tails, 0, 0);
    finish_test("init_restart");
  endtask

  // INIT(Seen 0) acted on while path B forwards a packet: the packet is closed with the error
  // flag, R_Exp restarts, and path A's copy is forwarded whole.
  task automatic test_init_restart_open();
    start_test(20, 32, 1, 1'b1);
    make_packets(1, 15);
    send_init(1'b0, 1'b0);
    send(0, INTACT, INTACT);
    run_line();
    expect_count("INIT reports", inits_seen, 1, 1);
    expect_count("error tails", error_tails, 1, 1);
    expect_count("packets from A", packets_a, 1, 1);
    expect_error_then_good(0);
    finish_test("init_restart_open");
  endtask

  // The bypass buffer holds packets of the sender's last epoch, which the crossbar's credits
  // keep from draining, when INIT(Seen 0) arrives: the buffer is emptied, and none of them is
  // forwarded as a packet of the new epoch. Path A gives its waiting heads up on the way.
  task automatic test_init_restart_flush();
    start_test(40, 16, 1, 1'b1);
    xbar_hold_open = 1'b1;
    xbar_pause_seq = 1;
    xbar_pause_cycles = 500;
    make_packets(4, 5);
    for (int id = 0; id < 4; id++) begin
      send(id, id == 1 ? HEAD_BITS : INTACT, INTACT);
    end
    packet_optional[2] = 1'b1;
    packet_optional[3] = 1'b1;
    send_init(1'b0, 1'b0);
    gap(80);
    renumber(4, 6, 5);
    send_range(4, 9);
    run_line();
    expect_count("INIT reports", inits_seen, 1, 1);
    expect_count("packets delivered", delivered, 8, 8);
    foreach (good_log[i]) begin
      if (good_log[i] == 2 || good_log[i] == 3) begin
        fail($sformatf("packet %0d of the last epoch forwarded after the restart", good_log[i]));
      end
    end
    finish_test("init_restart_flush");
  endtask

  // Random damage on both paths, recovered by replays.
  task automatic test_random();
    damage_t damage_b;
    damage_t damage_a;
    int      rounds;
    start_test(40 + int'($urandom_range(40)), 17 + int'($urandom_range(15)), 1 + int'($urandom_range(3)), 1'b1);
    make_packets(60, 0);
    for (int id = 0; id < 60; id++) begin
      damage_b = $urandom_range(99) < 25 ? damage_t'($urandom_range(1, 6)) : INTACT;
      damage_a = $urandom_range(99) < 6 ? damage_t'($urandom_range(1, 7)) : INTACT;
      send(id, damage_b, damage_a);
      if ($urandom_range(9) == 0) begin
        send_ack(12'($urandom));
      end
      if ($urandom_range(4) == 0) begin
        gap(int'($urandom_range(1, 30)));
      end
    end
    replay_until_done(59, 12, 25, 6, rounds);
    run_line();
    $display("random: %0d replay rounds", rounds);
    finish_test("random");
  endtask

  // After one damaged path B copy the buffer holds the following packets until path A's copy
  // passes, and then drains them while the line goes on. It must drain short packets faster
  // than the line brings them, or path A waits on every packet and gives them up. Fails with
  // each buffered packet peeked only after the one before has left: 61 of 100 packets are lost.
  // Once drained, the merge must forward path B cut-through again, so the last head leaves two
  // cycles after the check. Fails with only committed packets drained: every later head waits
  // for its whole packet in the buffer.
  task automatic test_bypass_catch_up();
    start_test(80, 32, 1, 1'b1);
    make_packets(100, 3);
    for (int id = 0; id < 100; id++) begin
      send(id, id == 4 ? HEAD_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("packets from A", packets_a, 1, 1);
    expect_count("cycles from the last path B head at the check to the crossbar", last_head_latency, 2, 2);
    finish_test("bypass_catch_up");
  endtask

  // As above with packets of 3 to 15 flits and a damaged body on path B, followed by a damaged
  // head while the buffer drains behind the line: both are corrected by path A, and the merge
  // still returns to cut-through.
  task automatic test_bypass_return();
    start_test(80, 32, 1, 1'b1);
    make_packets(60, 0);
    for (int id = 0; id < 60; id++) begin
      send(id, id == 3 ? BODY_BITS : id == 12 ? HEAD_BITS : INTACT, INTACT);
    end
    run_line();
    expect_count("packets from A", packets_a, 2, 2);
    expect_count("cycles from the last path B head at the check to the crossbar", last_head_latency, 2, 2);
    finish_test("bypass_return");
  endtask

  // A LOST BLOCK AT A PENDING CLOSE
  // Path B's copy of 0 is damaged, so the copies behind it wait in the bypass buffer until path
  // A's copy of 0 passes, and the buffer then drains them behind path B's writes. Path B never
  // shows the tail of packet 'cut' (an idle group in its place), so the head of the next packet
  // ends that copy while the buffer sends one of its flits, and the error tail waits a cycle.
  // The lanes lose alignment right behind that head, and the lost block reaches path B in the
  // cycle of the pending close. The packet must be closed by exactly one error tail and then
  // come whole from path A. Trials sweep the lag, the length, the cut packet and the head's
  // cycle, and at least one must bring the lost block to the pending close. Fails with the
  // lost block taken as a break of a copy that path B forwards (the condition at the loss
  // inverted for the pending close): a second error tail leaves outside any packet.
  bit lost_at_close;

  always @(posedge clk) begin
    if (!rst && u_merge.close_pending && u_merge.b_lost) begin
      lost_at_close = 1'b1;
    end
  end

  task automatic lost_meets_close_trial(input int delay, input int len, input int cut, input int shift);
    block_t lost;
    int     head_at;
    start_test(delay, 32, 1, 1'b1);
    lost_at_close = 1'b0;
    make_packets(cut + 6, len);
    send(0, HEAD_BITS, INTACT);
    send_range(1, cut - 1);

    // packet cut without its tail on path B
    for (int i = 0; i < len - 1; i++) begin
      put_block(1'b1, damaged(packet_flit[cut][i], i, len, INTACT), 1'b1, damaged(packet_flit[cut][i], i, len, INTACT));
    end
    put_block(1'b0, '{1'b0, '0}, 1'b1, damaged(packet_flit[cut][len - 1], len - 1, len, INTACT));
    expected_id.push_back(cut);
    packet_sent[cut] = 1'b1;
    note_ack(packet_flit[cut][0][31:20], 1'b1, 1'b1);

    // next head, then the alignment loss on both paths
    head_at = slot_time(slot_count) + shift;
    b_schedule.push_back('{head_at, damaged(packet_flit[cut + 1][0], 0, len, INTACT)});
    put_block(1'b0, '{1'b0, '0}, 1'b1, damaged(packet_flit[cut + 1][0], 0, len, INTACT));
    note_ack(packet_flit[cut + 1][0][31:20], 1'b1, 1'b1);
    lost.lost = 1'b1;
    lost.flit = '0;
    b_schedule.push_back('{head_at + 1, lost});
    a_schedule.push_back('{head_at + 1 + a_delay, lost});

    // realigned, the sender replays from cut + 1
    gap(80);
    send_range(cut + 1, cut + 5);
    run_line();
    if (lost_at_close) begin
      expect_error_then_good(cut);
      expect_count("error tails (the buffer's copy and path A's copy behind the loss)", error_tails, 2, 2);
    end
  endtask

  task automatic test_lost_meets_close();
    int trials;
    int reached;
    int failed;
    trials = 0;
    reached = 0;
    failed = 0;
    for (int delay = 60; delay <= 80; delay += 20) begin
      for (int len = 3; len <= 15; len++) begin
        for (int cut = 2; cut <= 20; cut++) begin
          for (int shift = 0; shift <= 1; shift++) begin
            lost_meets_close_trial(delay, len, cut, shift);
            trials++;
            reached += int'(lost_at_close);
            if (errors != 0) begin
              failed++;
              $display("lost_meets_close: trial with lag %0d, length %0d, cut %0d, shift %0d failed", delay, len, cut, shift);
            end
          end
        end
      end
    end
    $display("lost_meets_close: %0d trials, %0d with a lost block at a pending close, %0d failed", trials, reached, failed);
    errors = failed;
    if (reached == 0) begin
      fail("no trial brought path B's lost block to a pending close");
    end
    finish_test("lost_meets_close");
  endtask

  // FINDINGS OF THE PROTOCOL MODELS
  // Each scenario below was run once against a scratch copy of link_merge with its rule switched
  // off, and failed there as noted.

  // M4: INIT(Seen 0) whose path A copy is uncorrectable is not acted on, although its path B copy
  // is good. The next good INIT is acted on after the packets before it. Fails with INIT taken
  // from path B as well: packets 5 to 7 are then ahead of the restarted R_Exp and never delivered.
  task automatic test_init_path_a_only();
    start_test(60, 32, 1, 1'b1);
    make_packets(11, 0);
    send_range(0, 4);
    send_control(TYPE_INIT, '0, 1'b0, 1'b0, INTACT, ALL_LOST);
    send_range(5, 7);
    send_init(1'b0, 1'b0);
    gap(60);
    renumber(8, 3, 0);
    send_range(8, 10);
    run_line();
    expect_count("INIT reports", inits_seen, 1, 1);
    expect_count("packets delivered", delivered, 11, 11);
    finish_test("init_path_a_only");
  endtask

  // M5: numbered packets and acknowledgments that arrive before the link runs reach neither the
  // crossbar nor the transmitter, and ask for no acknowledgment. The packets right behind the
  // INIT that starts the link are taken. Fails with link_running ignored (packets 0 to 4 are
  // forwarded before the start), and with no wait after an INIT (path A's first packet behind
  // it is dropped).
  task automatic test_init_numbered_before_run();
    start_test(120, 32, 1, 1'b0);
    link_expected = 1'b0;
    make_packets(5, 0);
    send_range(0, 4);
    send_ack(12'd77);
    send_init(1'b0, 1'b0);
    send_range(0, 2);
    gap(40);
    link_expected = 1'b1;
    renumber(5, 5, 5);
    send_init(1'b1, 1'b1);
    send_range(5, 9);
    run_line();
    expect_count("INIT reports", inits_seen, 2, 2);
    expect_count("packets delivered", delivered, 5, 5);
    expect_count("packets from A", packets_a, 5, 5);
    expect_count("stale discards", stale_discards, 0, 0);
    expect_count("acknowledgment requests", ack_requests, 0, 0);
    finish_test("init_numbered_before_run");
  endtask

  // P1: path A runs 8 slots behind path B, so each of path A's heads waits at the front while
  // path B forwards the same packet cut-through, and is decided in the cycle after path B's good
  // tail. Fails with path A's T-Seq compared against R_Exp one cycle late, as a compare in
  // link_check would: packet 0 goes out twice. A head of a packet that the bypass buffer took
  // whole is dropped once that copy commits, so the case comes only from a cut-through tail.
  bit tail_meets_head;

  always @(posedge clk) begin
    if (!rst && ((u_merge.tag2_valid && u_merge.tag2_last) || (u_merge.owner == 2'd2 && u_merge.b_valid && u_merge.b_tail)) && u_merge.a_present && u_merge.a_front.head
        && u_merge.a_front.flit_valid && u_merge.a_front_seq == u_merge.r_exp) begin
      tail_meets_head = 1'b1;
    end
  end

  task automatic test_merge_tail_head();
    start_test(8, 32, 1, 1'b1);
    make_packets(8, 15);
    send_range(0, 7);
    tail_meets_head = 1'b0;
    run_line();
    if (!tail_meets_head) begin
      fail("path A's head never waited for path B's tail of its packet");
    end
    expect_count("packets from A", packets_a, 0, 0);
    expect_count("packets delivered", delivered, 8, 8);
    finish_test("merge_tail_head");
  endtask

  // P2: the crossbar grants exactly 16 credits, holds them while a packet is open at its input
  // and returns them slowly after it. Back-to-back packets wait while the credits refill, and
  // every head leaves with 16. Then damaged 15-flit copies, spaced so that path B forwards them,
  // are closed by an error tail on the credits held. Fails with heads sent on 15 credits, which
  // the crossbar model reports.
  task automatic test_credits_hold_open();
    damage_t kinds [4] = '{TAIL_BITS, TAIL_LOST, TAIL_AS_BODY, BODY_LOST};
    int rounds;
    start_test(200, 16, 8, 1'b1);
    xbar_hold_open = 1'b1;
    make_packets(28, 0);
    for (int id = 0; id < 20; id++) begin
      send(id, id % 7 == 3 ? BODY_BITS : INTACT, INTACT);
    end
    replay_until_done(19, 20, 0, 0, rounds);
    for (int id = 20; id < 28; id++) begin
      make_packet(id, id, 15);
      gap(150);
      send(id, kinds[id % 4], INTACT);
    end
    replay_until_done(27, 20, 0, 0, rounds);
    run_line();
    expect_count("error tails", error_tails, 8, 9);
    finish_test("credits_hold_open");
  endtask

  // P6: path B's copies fill the bypass buffer while path A's copy of R_Exp is far behind. A copy
  // is stored only with room for 15 flits, so with fewer free the copy is dropped whole and path
  // A brings it. Fails with a copy stored on room for one flit: the buffer overruns its unread
  // packets and the crossbar gets damaged packets.
  task automatic test_bypass_full_partial();
    int rounds;
    start_test(300, 32, 1, 1'b1);
    make_packets(40, 3);
    for (int id = 0; id < 40; id++) begin
      send(id, id == 0 ? HEAD_BITS : INTACT, INTACT);
    end
    replay_until_done(39, 10, 0, 0, rounds);
    run_line();
    expect_count("bypass drops", bypass_drops, 1, 40);
    finish_test("bypass_full_partial");
  endtask

  // P7: path A's copy of packet 3 waits for credits with no path B copy of it, and a replayed
  // path B copy arrives meanwhile. Path A's copy goes first, and the buffered one is dropped as
  // stale. Fails with path A's head overtaken: the buffered copy is forwarded and path A's dropped.
  task automatic test_merge_a_first();
    start_test(60, 16, 1, 1'b1);
    xbar_hold_open = 1'b1;
    xbar_pause_seq = 2;
    xbar_pause_cycles = 100;
    make_packets(6, 3);
    for (int id = 0; id < 4; id++) begin
      send(id, id == 3 ? HEAD_BITS : INTACT, INTACT);
    end
    gap(25);
    send(3, INTACT, INTACT);
    send_range(4, 5);
    run_line();
    expect_count("packets from A", packets_a, 1, 1);
    expect_count("stale discards", stale_discards, 7, 7);
    finish_test("merge_a_first");
  endtask

  // M11: a replayed path B copy of packet 3 is buffered behind packet 4, path A forwards 3, and
  // the buffered copy is stale when it reaches the front: it is dropped at once and the buffer
  // empties. Fails with stale packets left at the front: the buffer stays blocked.
  task automatic test_bypass_stale_drop();
    start_test(60, 32, 1, 1'b1);
    make_packets(8, 4);
    for (int id = 0; id < 5; id++) begin
      send(id, id == 3 ? HEAD_BITS : INTACT, id == 4 ? ALL_LOST : INTACT);
    end
    send(3, INTACT, ALL_LOST);
    gap(40);
    send_range(5, 7);
    run_line();
    expect_count("packets from A", packets_a, 1, 1);
    if (u_merge.commit_pointer != u_merge.read_pointer) begin
      fail("the bypass buffer still holds a packet");
    end
    finish_test("bypass_stale_drop");
  endtask

  // P8: a crossbar that holds its credits and returns them slowly keeps path A's heads waiting.
  // Path A gives a head up once the decoder's spare is used, so the spare never overflows, and
  // the replays bring what was given up. Fails without the give-up: the backlog passes the spare.
  task automatic test_decoder_backlog();
    int rounds;
    start_test(60, 16, 6, 1'b1);
    xbar_hold_open = 1'b1;
    make_packets(60, 0);
    for (int id = 0; id < 60; id++) begin
      send(id, $urandom_range(99) < 25 ? damage_t'($urandom_range(1, 6)) : INTACT, INTACT);
    end
    replay_until_done(59, 40, 25, 0, rounds);
    run_line();
    $display("decoder_backlog: largest backlog %0d blocks, %0d replay rounds", worst_backlog, rounds);
    finish_test("decoder_backlog");
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    failed_tests = 0;
    trace = $test$plusargs("trace");
    now = 0;
    if (test == "all" || test == "duplicates") test_duplicates();
    if (test == "all" || test == "one_error") test_one_error();
    if (test == "all" || test == "one_head_error") test_one_head_error();
    if (test == "all" || test == "two_errors") test_two_errors();
    if (test == "all" || test == "bypass_tail") test_bypass_tail();
    if (test == "all" || test == "credits") test_credits();
    if (test == "all" || test == "rule_a") test_rule_a();
    if (test == "all" || test == "rule_b_buffer") test_rule_b_buffer();
    if (test == "all" || test == "rule_b_fail") test_rule_b_fail();
    if (test == "all" || test == "align_loss") test_align_loss();
    if (test == "all" || test == "bypass_catch_up") test_bypass_catch_up();
    if (test == "all" || test == "bypass_return") test_bypass_return();
    if (test == "all" || test == "lost_meets_close") test_lost_meets_close();
    if (test == "all" || test == "init_restart") test_init_restart();
    if (test == "all" || test == "init_restart_open") test_init_restart_open();
    if (test == "all" || test == "init_restart_flush") test_init_restart_flush();
    if (test == "all" || test == "init_path_a_only") test_init_path_a_only();
    if (test == "all" || test == "init_numbered_before_run") test_init_numbered_before_run();
    if (test == "all" || test == "merge_tail_head") test_merge_tail_head();
    if (test == "all" || test == "credits_hold_open") test_credits_hold_open();
    if (test == "all" || test == "bypass_full_partial") test_bypass_full_partial();
    if (test == "all" || test == "merge_a_first") test_merge_a_first();
    if (test == "all" || test == "bypass_stale_drop") test_bypass_stale_drop();
    if (test == "all" || test == "decoder_backlog") test_decoder_backlog();
    if (test == "all" || test == "random") test_random();
    if (failed_tests == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d tests failed", failed_tests);
    end
    $finish;
  end

endmodule
