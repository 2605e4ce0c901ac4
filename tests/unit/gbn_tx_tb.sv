// Unit testbench of the Go-back-N transmitter with crossbar, transmit PCS and peer models.
module gbn_tx_tb;
  import ananke_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int DEPTH = 256;
  localparam int PCS_DEPTH = 6;                 // flits the transmit PCS model buffers
  localparam int TIMEOUT = 1024;
  localparam int INTERVAL = 1024;              // ACK_INTERVAL, at its minimum
  localparam int START_CREDITS = 15;
  localparam logic [SEQ_W-1:0] SEQ_NONE = '1;

  // CLOCK AND DUT

  logic clk = 1'b0;

  always #444 clk = ~clk;

  logic              rst;
  logic              cfg_rst;
  logic              xbar_tx_valid;
  logic [FLIT_W-1:0] xbar_tx_flit;
  logic              xbar_tx_credit;
  logic              pcs_tx_valid;
  logic [FLIT_W-1:0] pcs_tx_flit;
  logic              pcs_tx_credit;
  logic              link_rseq_valid;
  logic [SEQ_W-1:0]  link_rseq;
  logic              link_ack_valid;
  logic [SEQ_W-1:0]  link_ack;
  logic              link_ack_request;
  logic              link_init_valid;
  logic              link_init_seen;
  logic              link_init_run;
  logic              link_port_enable;
  logic [15:0]       replay_timeout;
  logic [15:0]       ack_interval;
  logic [3:0]        reg_index;
  logic              reg_clear_toggle;
  logic [31:0]       reg_rdata;
  logic              link_running;
  logic              in_reset;

  gbn_tx dut (
    .clk              (clk),
    .rst              (rst),
    .cfg_rst          (cfg_rst),
    .scan_en          (1'b0),
    .xbar_tx_valid    (xbar_tx_valid),
    .xbar_tx_flit     (xbar_tx_flit),
    .xbar_tx_credit   (xbar_tx_credit),
    .pcs_tx_valid     (pcs_tx_valid),
    .pcs_tx_flit      (pcs_tx_flit),
    .pcs_tx_credit    (pcs_tx_credit),
    .link_rseq_valid  (link_rseq_valid),
    .link_rseq        (link_rseq),
    .link_ack_valid   (link_ack_valid),
    .link_ack         (link_ack),
    .link_ack_request (link_ack_request),
    .link_init_valid  (link_init_valid),
    .link_init_seen   (link_init_seen),
    .link_init_run    (link_init_run),
    .link_port_enable (link_port_enable),
    .replay_timeout   (replay_timeout),
    .ack_interval     (ack_interval),
    .reg_index        (reg_index),
    .reg_clear_toggle (reg_clear_toggle),
    .reg_rdata        (reg_rdata),
    .link_running     (link_running),
    .in_reset         (in_reset)
  );

  // BOOKKEEPING

  int  cycle = 0;
  int  errors = 0;
  string test_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // CRC REFERENCE, ONE BIT AT A TIME
  function automatic logic [15:0] ref_crc16(input logic [47:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 0; i < 48; i++) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] ref_crc32(input logic [31:0] crc_in, input logic [FLIT_W-1:0] data, input int bits);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  // CROSSBAR MODEL
  // Sends packets from a store of generated packets, one flit at most every
  // xb_gap cycles, starting a packet only with 15 credits. Between flits the
  // flit bus carries noise, since only a valid flit is defined on it.

  logic [FLIT_W-1:0] store_flit [$];
  int                pkt_first [$];           // index of the packet's head in store_flit
  int                pkt_len [$];

  int  xb_credits = 0;
  int  xb_credits_total = 0;
  bit  xb_enable = 0;
  int  xb_gap = 2;
  int  xb_since = 100;
  int  xb_to_send = 0;                         // packets still to start
  int  xb_fixed_len = 0;                       // 0 for random lengths
  bit  xb_in_packet = 0;
  int  xb_packet = -1;                         // packet being sent
  int  xb_pos = 0;                             // flits of it sent
  int  xb_flits_sent = 0;
  int  xb_tail_cycle = -1;                     // cycle of the last tail driven

  function automatic void make_packet(input int len);
    logic [FLIT_W-1:0] flit;
    pkt_first.push_back(store_flit.size());
    pkt_len.push_back(len);
    for (int i = 0; i < len; i++) begin
      for (int w = 0; w < FLIT_W / 32; w++) begin
        flit[32*w +: 32] = $urandom();
      end
      if (i == 0) begin
        flit[1:0] = HT_HEAD;
        flit[7:4] = TYPE_DATA;
        flit[35:32] = 4'(len);
        flit[47:36] = '0;
      end else if (i == len - 1) begin
        flit[1:0] = HT_TAIL;
      end else begin
        flit[1:0] = HT_BODY;
      end
      store_flit.push_back(flit);
    end
  endfunction

  always @(negedge clk) begin
    xbar_tx_valid = 1'b0;
    for (int w = 0; w < FLIT_W / 32; w++) begin
      xbar_tx_flit[32*w +: 32] = $urandom();
    end
    if (rst || in_reset) begin
      xb_credits = 0;
      xb_in_packet = 0;
    end else begin
      if (xbar_tx_credit) begin
        xb_credits++;
        xb_credits_total++;
      end
      xb_since++;
      if (xb_enable && xb_since >= xb_gap && xb_credits > 0) begin
        if (!xb_in_packet && xb_to_send > 0 && xb_credits >= START_CREDITS) begin
          make_packet(xb_fixed_len != 0 ? xb_fixed_len : 3 + $urandom_range(12));
          xb_packet = pkt_len.size() - 1;
          xb_pos = 0;
          xb_in_packet = 1;
          xb_to_send--;
        end
        if (xb_in_packet) begin
          xbar_tx_valid = 1'b1;
          xbar_tx_flit = store_flit[pkt_first[xb_packet] + xb_pos];
          xb_pos++;
          xb_credits--;
          xb_flits_sent++;
          xb_since = 0;
          if (xb_pos == pkt_len[xb_packet]) begin
            xb_in_packet = 0;
            xb_tail_cycle = cycle;
          end
        end
      end
    end
  end

  // TRANSMIT PCS MODEL
  // Grants PCS_DEPTH credits after the core reset and returns one for each
  // flit it passes on, at one flit in 2.88 cycles.

  int pcs_fill = 0;
  int pcs_grants_due = 0;
  int pcs_rate_acc = 0;
  bit pcs_stall = 0;

  always @(negedge clk) begin
    pcs_tx_credit = 1'b0;
    if (rst) begin
      pcs_fill = 0;
      pcs_grants_due = PCS_DEPTH;
      pcs_rate_acc = 0;
    end else begin
      if (pcs_tx_valid) begin
        if (pcs_fill == PCS_DEPTH) begin
          fail("transmit PCS overrun: a flit without a credit");
        end
        pcs_fill++;
      end
      pcs_rate_acc += 1000;
      if (pcs_rate_acc >= 2880) begin
        pcs_rate_acc -= 2880;
        if (pcs_fill > 0 && !pcs_stall) begin
          pcs_fill--;
          pcs_grants_due++;
        end
      end
      if (pcs_grants_due > 0) begin
        pcs_tx_credit = 1'b1;
        pcs_grants_due--;
      end
    end
  end

  // PEER MODEL AND OUTPUT CHECKER
  // Every flit the DUT sends is checked here: CRCs, fields, payload against
  // the crossbar's packet, Go-back-N order. The peer accepts packet R_Exp and
  // acknowledges on request.

  int  epoch_first = 0;                         // crossbar packet numbered 0 in this epoch
  int  next_epoch_first = -1;                   // applies after the next INIT answer
  int  oldest_unacked = 0;                      // crossbar packet the DUT holds as oldest
  int  acked_flits = 0;
  int  max_sent = -1;                           // highest packet index sent
  int  last_sent = -1;
  int  replays_seen = 0;
  int  replayed_flits_seen = 0;
  int  replay_head_cycle = -1;                  // last resent head on pcs_tx
  int  replayed_cycle = -1;                     // last resent flit on pcs_tx
  int  data_packets_out = 0;
  int  peer_rexp = 0;                           // the peer's R_Exp in this epoch
  int  peer_accepted = 0;                       // crossbar packets the peer accepted, in order
  int  drop_next = 0;                           // packets the peer's link will destroy
  bit  out_in_packet = 0;
  int  out_packet = -1;
  int  out_pos = 0;
  bit  out_replay = 0;
  logic [31:0] out_crc;
  logic [SEQ_W-1:0] rseq_now = SEQ_NONE;
  logic [SEQ_W-1:0] rseq_before = SEQ_NONE;
  int  rseq_changed = -1000;
  int  reset_cycle = 0;                        // last cycle of the last reset
  int  last_head_cycle = 0;

  // SRAM reads since the last reset, for the retry gate's counter
  localparam int GATE_FORCED = 4;               // cycles forced open after a reset
  int  sram_reads = 0;

  always @(posedge clk) begin
    if (in_reset) begin
      sram_reads <= 0;
    end else if (dut.send_read) begin
      sram_reads <= sram_reads + 1;
    end
  end

  typedef struct {
    int         cycle;
    logic [3:0] kind;
    logic       seen;
    logic       run;
    logic [SEQ_W-1:0] ack;
  } control_t;

  control_t controls [$];

  function automatic bit ack_field_ok(input logic [SEQ_W-1:0] ack);
    return ack == rseq_now || (ack == rseq_before && cycle - rseq_changed < 12);
  endfunction

  task automatic check_flit(input logic [FLIT_W-1:0] flit);
    logic [1:0] ht;
    logic [SEQ_W-1:0] tseq;
    logic [FLIT_W-1:0] sent;
    logic [FLIT_W-1:0] mask;
    control_t entry;
    int index;
    ht = flit[1:0];
    if (ht == HT_CONTROL || ht == HT_HEAD) begin
      if (out_in_packet) begin
        fail($sformatf("head before the tail of packet %0d", out_packet));
      end
      if (ref_crc16(flit[47:0]) != flit[63:48]) begin
        fail("CRC-H wrong");
      end
      if (!ack_field_ok(flit[31:20])) begin
        fail($sformatf("Ack field %0d, R_Seq %0d", flit[31:20], rseq_now));
      end
    end
    if (ht == HT_CONTROL) begin
      if (flit[19:8] != '0 || flit[35:32] != 4'd1 || flit[47:38] != '0 || flit[3:2] != '0 || flit[255:64] != '0) begin
        fail("control flit fields");
      end
      if (flit[7:4] != TYPE_ACK && flit[7:4] != TYPE_INIT) begin
        fail("control flit type");
      end
      if (flit[7:4] == TYPE_ACK && (flit[36] || flit[37])) begin
        fail("acknowledgment with Seen or Run set");
      end
      if (flit[7:4] == TYPE_INIT && flit[37] && !flit[36]) begin
        fail("INIT with Run set and Seen clear");
      end
      entry.cycle = cycle;
      entry.kind = flit[7:4];
      entry.seen = flit[36];
      entry.run = flit[37];
      entry.ack = flit[31:20];
      controls.push_back(entry);
      if (flit[7:4] == TYPE_INIT && flit[36] && next_epoch_first >= 0) begin
        epoch_first = next_epoch_first;
        next_epoch_first = -1;
      end
      return;
    end
    if (ht == HT_HEAD) begin
      tseq = flit[19:8];
      index = epoch_first + int'(tseq);
      if (index >= pkt_len.size()) begin
        fail($sformatf("T-Seq %0d names no packet", tseq));
        return;
      end
      out_replay = index <= max_sent;
      if (index == max_sent + 1) begin
        if (last_sent != max_sent) begin
          fail($sformatf("new packet %0d before the replay reached packet %0d", index, max_sent));
        end
        max_sent = index;
      end else if (index != last_sent + 1) begin
        if (index != oldest_unacked) begin
          fail($sformatf("replay starts at packet %0d, oldest unacknowledged is %0d", index, oldest_unacked));
        end
        replays_seen++;
        replay_head_cycle = cycle;
      end else if (!out_replay) begin
        fail("packet sent out of order");
      end
      last_sent = index;
      out_packet = index;
      out_pos = 0;
      out_in_packet = 1;
      out_crc = 32'hFFFF_FFFF;
      data_packets_out++;
      last_head_cycle = cycle;
    end
    if (!out_in_packet) begin
      fail("body or tail outside a packet");
      return;
    end
    if (out_replay) begin
      replayed_flits_seen++;
      replayed_cycle = cycle;
    end
    sent = store_flit[pkt_first[out_packet] + out_pos];
    mask = '1;
    if (out_pos == 0) begin
      mask[63:8] = '0;
    end
    if (out_pos == pkt_len[out_packet] - 1) begin
      mask[255:224] = '0;
    end
    if ((flit & mask) != (sent & mask)) begin
      fail($sformatf("packet %0d flit %0d differs from the crossbar's", out_packet, out_pos));
    end
    if (ht != sent[1:0]) begin
      fail($sformatf("packet %0d flit %0d HT %0d, expected %0d", out_packet, out_pos, ht, sent[1:0]));
    end
    if (out_pos == pkt_len[out_packet] - 1) begin
      out_crc = ref_crc32(out_crc, flit, 224);
      if (out_crc != flit[255:224]) begin
        fail($sformatf("CRC-P wrong on packet %0d", out_packet));
      end
      out_in_packet = 0;
      peer_receive(out_packet);
    end else begin
      out_crc = ref_crc32(out_crc, flit, 256);
    end
    out_pos++;
  endtask

  task automatic peer_receive(input int index);
    if (drop_next > 0) begin
      drop_next--;
      return;
    end
    if (index == epoch_first + peer_rexp) begin
      if (index != peer_accepted) begin
        fail($sformatf("peer accepts packet %0d after %0d", index, peer_accepted - 1));
      end
      peer_rexp++;
      peer_accepted = index + 1;
    end
  endtask

  always @(negedge clk) begin
    if (pcs_tx_valid) begin
      check_flit(pcs_tx_flit);
    end
  end

  // Crossbar credits never exceed the free entries. Entries free no faster
  // than the acknowledgments the bench gives.
  always @(negedge clk) begin
    if (!rst && !in_reset && xb_credits_total > DEPTH + acked_flits) begin
      fail($sformatf("%0d credits granted, %0d entries ever free", xb_credits_total, DEPTH + acked_flits));
    end
  end

  // LINK EVENTS
  task automatic pulse_init(input logic seen, input logic run);
    @(negedge clk);
    link_init_valid = 1'b1;
    link_init_seen = seen;
    link_init_run = run;
    @(negedge clk);
    link_init_valid = 1'b0;
  endtask

  // Acknowledge every packet the peer has accepted.
  task automatic send_ack();
    int count;
    count = peer_rexp;
    @(negedge clk);
    link_ack_valid = 1'b1;
    link_ack = SEQ_W'(count - 1);
    @(negedge clk);
    link_ack_valid = 1'b0;
    while (oldest_unacked < epoch_first + count) begin
      acked_flits += pkt_len[oldest_unacked];
      oldest_unacked++;
    end
  endtask

  task automatic set_rseq(input logic [SEQ_W-1:0] value);
    @(negedge clk);
    link_rseq_valid = 1'b1;
    link_rseq = value;
    rseq_before = rseq_now;
    rseq_now = value;
    rseq_changed = cycle;
    @(negedge clk);
    link_rseq_valid = 1'b0;
  endtask

  task automatic read_register(input int index, output logic [31:0] value);
    @(negedge clk);
    reg_index = 4'(index);
    repeat (2) @(negedge clk);
    value = reg_rdata;
  endtask

  task automatic expect_register(input int index, input longint expected, input string name);
    logic [31:0] value;
    read_register(index, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait until the output has sent every packet the crossbar started.
  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((xb_to_send > 0 || xb_in_packet || last_sent + 1 < pkt_len.size() || out_in_packet || max_sent + 1 < pkt_len.size())
           && cycle - start < limit) begin
      @(negedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("traffic did not drain: to_send %0d in_packet %0d last_sent %0d max_sent %0d packets %0d credits %0d out_in_packet %0d", xb_to_send, xb_in_packet, last_sent, max_sent, pkt_len.size(), xb_credits, out_in_packet));
    end
  endtask

  // Send packets and acknowledge what the peer takes until all are sent.
  task automatic traffic_with_acks(input int count);
    int rounds;
    xb_to_send = count;
    xb_enable = 1;
    rounds = 0;
    while ((xb_to_send > 0 || xb_in_packet || max_sent + 1 < pkt_len.size()) && rounds < 200) begin
      wait_cycles(60);
      send_ack();
      rounds++;
    end
    wait_drained(1000);
  endtask

  // RESETS AND LINK START
  task automatic bench_reset();
    @(negedge clk);
    rst = 1'b1;
    link_port_enable = 1'b0;
    xb_enable = 0;
    xb_to_send = 0;
    wait_cycles(4);
    store_flit.delete();
    pkt_first.delete();
    pkt_len.delete();
    controls.delete();
    xb_credits_total = 0;
    xb_flits_sent = 0;
    epoch_first = 0;
    next_epoch_first = -1;
    oldest_unacked = 0;
    acked_flits = 0;
    max_sent = -1;
    last_sent = -1;
    replays_seen = 0;
    replayed_flits_seen = 0;
    replay_head_cycle = -1;
    replayed_cycle = -1;
    xb_tail_cycle = -1;
    data_packets_out = 0;
    peer_rexp = 0;
    peer_accepted = 0;
    drop_next = 0;
    out_in_packet = 0;
    rseq_now = SEQ_NONE;
    rseq_before = SEQ_NONE;
    rst = 1'b0;
    link_port_enable = 1'b1;
    reset_cycle = cycle;
  endtask

  // Take the link to running once the hold after the last reset is over:
  // INIT(Seen 0) and then INIT(Seen 1, Run 0) from the peer.
  task automatic link_start();
    int start;
    while (cycle < reset_cycle + INTERVAL + 8) begin
      @(negedge clk);
    end
    pulse_init(1'b0, 1'b0);
    wait_cycles(20);
    pulse_init(1'b1, 1'b0);
    start = cycle;
    while (!link_running && cycle - start < 50) begin
      @(negedge clk);
    end
    if (!link_running) begin
      fail("link does not start");
    end
    wait_cycles(20);
  endtask

  function automatic int count_inits(input logic seen, input logic run, input int since);
    int count;
    count = 0;
    foreach (controls[i]) begin
      if (controls[i].cycle >= since && controls[i].kind == TYPE_INIT && controls[i].seen == seen && controls[i].run == run) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_all_inits(input int since);
    return count_inits(1'b0, 1'b0, since) + count_inits(1'b1, 1'b0, since) + count_inits(1'b1, 1'b1, since);
  endfunction

  // Every INIT sent before the link runs comes at least an interval after the one before.
  function automatic int closest_inits(input int since);
    int last;
    int closest;
    last = -1;
    closest = 1 << 30;
    foreach (controls[i]) begin
      if (controls[i].cycle >= since && controls[i].kind == TYPE_INIT && !controls[i].run) begin
        if (last >= 0 && controls[i].cycle - last < closest) begin
          closest = controls[i].cycle - last;
        end
        last = controls[i].cycle;
      end
    end
    return closest;
  endfunction

  function automatic int count_controls(input logic [3:0] kind, input logic seen, input int since);
    int count;
    count = 0;
    foreach (controls[i]) begin
      if (controls[i].cycle >= since && controls[i].kind == kind && (kind == TYPE_ACK || controls[i].seen == seen)) begin
        count++;
      end
    end
    return count;
  endfunction

  // TESTS

  // Link start: INIT(Seen 0) at once and every interval through hold and
  // wait, no credit before running, INIT(Seen 1, Run 0) an interval after the
  // last INIT once the peer's INIT(Seen 0) has come, and running with one
  // INIT(Seen 1, Run 1) answer after the peer's INIT(Seen 1, Run 0).
  task automatic test_init();
    int start;
    int inits;
    bench_reset();
    start = cycle;
    wait_cycles(3 * INTERVAL + 20);
    if (xb_credits_total != 0) begin
      fail("credits granted before the link runs");
    end
    if (count_inits(1'b0, 1'b0, start) != 4 || count_all_inits(start) != 4) begin
      fail($sformatf("%0d INIT(Seen 0) in three intervals, expected 4", count_inits(1'b0, 1'b0, start)));
    end
    if (controls.size() == 0 || controls[0].cycle - start > 8) begin
      fail("no INIT(Seen 0) at once after the reset");
    end
    if (closest_inits(start) < INTERVAL || closest_inits(start) > INTERVAL + 4) begin
      fail($sformatf("INIT repeats after %0d cycles, interval %0d", closest_inits(start), INTERVAL));
    end
    // wait to seen: no INIT at once, INIT(Seen 1, Run 0) at the interval
    start = cycle;
    pulse_init(1'b0, 1'b0);
    wait_cycles(20);
    if (count_all_inits(start) != 0) begin
      fail("INIT sent at once on the peer's INIT(Seen 0)");
    end
    wait_cycles(INTERVAL);
    if (count_inits(1'b1, 1'b0, start) != 1 || count_all_inits(start) != 1) begin
      fail("no INIT(Seen 1, Run 0) after the peer's INIT(Seen 0)");
    end
    if (link_running) begin
      fail("running before the peer's INIT(Seen 1)");
    end
    if (closest_inits(0) < INTERVAL) begin
      fail($sformatf("INITs %0d cycles apart", closest_inits(0)));
    end
    // seen to run: one answer
    start = cycle;
    pulse_init(1'b1, 1'b0);
    wait_cycles(30);
    if (!link_running) begin
      fail("not running after the peer's INIT(Seen 1, Run 0)");
    end
    if (count_inits(1'b1, 1'b1, start) != 1 || count_all_inits(start) != 1) begin
      fail("not one INIT(Seen 1, Run 1) answer on entering running");
    end
    wait_cycles(DEPTH + 10);
    if (xb_credits_total != DEPTH) begin
      fail($sformatf("%0d credits after start, expected %0d", xb_credits_total, DEPTH));
    end
    // a running end sends INIT only as an answer
    start = cycle;
    wait_cycles(2 * INTERVAL);
    if (count_all_inits(start) != 0 || count_controls(TYPE_ACK, 1'b0, start) != 0) begin
      fail("control flit from a running end with nothing to answer or acknowledge");
    end
    inits = count_all_inits(0);
    expect_register(9, 1, "STATE");
    expect_register(4, inits, "INITS_SENT");
    expect_register(3, 0, "ACKS_SENT");
  endtask

  // M1: both ends run. The peer's INIT(Seen 1, Run 1) gets no INIT back, and
  // its INIT(Seen 1, Run 0) exactly one INIT(Seen 1, Run 1). Fails with
  // every INIT(Seen 1) answered, as before the Run flag: the first one gets an
  // answer.
  task automatic test_init_no_pingpong();
    int start;
    bench_reset();
    link_start();
    wait_cycles(50);
    start = cycle;
    for (int i = 0; i < 3; i++) begin
      pulse_init(1'b1, 1'b1);
      wait_cycles(40);
    end
    if (count_all_inits(start) != 0) begin
      fail("INIT sent in answer to a running peer");
    end
    start = cycle;
    pulse_init(1'b1, 1'b0);
    wait_cycles(40);
    if (count_inits(1'b1, 1'b1, start) != 1 || count_all_inits(start) != 1) begin
      fail("not exactly one INIT(Seen 1, Run 1) for a waiting peer");
    end
    start = cycle;
    pulse_init(1'b1, 1'b1);
    wait_cycles(2 * INTERVAL);
    if (count_all_inits(start) != 0) begin
      fail("INIT exchange goes on between two running ends");
    end
    if (!link_running) begin
      fail("link stops on the peer's INIT(Seen 1)");
    end
  endtask

  // M2: the DUT is reset while the peer's answer to its earlier INIT is on
  // the way. That answer and every INIT in the hold are ignored: the DUT
  // neither runs nor answers nor grants a credit before a fresh exchange
  // after the hold, and then numbers from 0 again. Fails with no hold: the
  // stale INIT(Seen 1, Run 1) starts the link at once.
  task automatic test_init_stale_answer();
    int start;
    bench_reset();
    link_start();
    traffic_with_acks(6);
    @(negedge clk);
    rst = 1'b1;
    xb_enable = 0;
    wait_cycles(4);
    rst = 1'b0;
    reset_cycle = cycle;
    store_flit.delete();
    pkt_first.delete();
    pkt_len.delete();
    out_in_packet = 0;
    max_sent = -1;
    last_sent = -1;
    epoch_first = 0;
    oldest_unacked = 0;
    acked_flits = 0;
    xb_credits_total = 0;
    peer_rexp = 0;
    peer_accepted = 0;
    start = cycle;
    wait_cycles(40);
    pulse_init(1'b1, 1'b1);
    wait_cycles(200);
    pulse_init(1'b1, 1'b0);
    wait_cycles(200);
    pulse_init(1'b0, 1'b0);
    while (cycle < reset_cycle + INTERVAL - 10) begin
      @(negedge clk);
      if (link_running) begin
        fail("running in the hold after a reset");
        break;
      end
    end
    if (count_all_inits(start) != 1 || count_inits(1'b0, 1'b0, start) != 1) begin
      fail("INIT other than the first INIT(Seen 0) sent in the hold");
    end
    if (xb_credits_total != 0) begin
      fail("credits granted in the hold");
    end
    link_start();
    traffic_with_acks(8);
    send_ack();
    wait_cycles(200);
    if (peer_accepted != 8) begin
      fail($sformatf("peer accepted %0d of 8 packets after the fresh start", peer_accepted));
    end
  endtask

  // M3: INIT repeats only after an interval, also with ACK_INTERVAL set
  // below its minimum, and also when the state changes in between. The peer
  // answers only the DUT's second INIT(Seen 0) after the hold. Fails with the
  // old minimum of 64: INITs come 100 cycles apart.
  task automatic test_init_repeat_interval();
    int start;
    int heard;
    ack_interval = 16'd100;
    bench_reset();
    start = cycle;
    heard = 0;
    while (heard < 2 && cycle < start + 4 * INTERVAL) begin
      @(negedge clk);
      if (pcs_tx_valid && pcs_tx_flit[1:0] == HT_CONTROL && pcs_tx_flit[7:4] == TYPE_INIT && cycle > reset_cycle + INTERVAL) begin
        heard++;
      end
    end
    wait_cycles(60);
    pulse_init(1'b1, 1'b0);
    wait_cycles(40);
    if (!link_running) begin
      fail("link does not start on the answer to the second INIT");
    end
    if (closest_inits(start) < INTERVAL) begin
      fail($sformatf("INITs %0d cycles apart with ACK_INTERVAL at 100", closest_inits(start)));
    end
    traffic_with_acks(5);
    send_ack();
    wait_cycles(200);
    if (peer_accepted != 5) begin
      fail($sformatf("peer accepted %0d of 5 packets", peer_accepted));
    end
    ack_interval = 16'(INTERVAL);
  endtask

  // Numbering, CRCs, payload, acknowledgments that free the buffer, and the
  // credit count with the crossbar sending as fast as it may.
  task automatic test_traffic();
    int rounds;
    logic [31:0] value;
    bench_reset();
    link_start();
    replay_timeout = 16'd4000;
    xb_to_send = 300;
    xb_enable = 1;
    rounds = 0;
    while ((xb_to_send > 0 || xb_in_packet) && rounds < 400) begin
      wait_cycles(60);
      send_ack();
      if (rounds % 5 == 0) begin
        set_rseq(SEQ_W'(rounds));
      end
      rounds++;
    end
    wait_drained(4000);
    wait_cycles(100);
    send_ack();
    wait_cycles(400);
    if (peer_accepted != 300) begin
      fail($sformatf("peer accepted %0d packets of 300", peer_accepted));
    end
    if (replays_seen != 0) begin
      fail("replay without a loss");
    end
    if (xb_credits != DEPTH) begin
      fail($sformatf("crossbar holds %0d credits when all is acknowledged", xb_credits));
    end
    expect_register(0, 300, "TX_PACKETS");
    expect_register(7, 300, "T_SEQ");
    expect_register(8, 299, "ACKED");
    expect_register(1, 0, "REPLAYS");
    read_register(6, value);
    $display("      retry gate open %0d of %0d cycles, %0d SRAM reads", value, cycle, sram_reads);
    if (value < sram_reads || value > sram_reads + GATE_FORCED) begin
      fail($sformatf("retry gate open %0d cycles for %0d SRAM reads without a replay", value, sram_reads));
    end
    replay_timeout = 16'd2048;
  endtask

  // Acknowledgment-only packets after R_Seq advances on an idle link, repeated
  // at the interval, and after a stale discard.
  task automatic test_ack_only();
    int start;
    int times [$];
    // a stale discard alone makes one owed
    bench_reset();
    link_start();
    start = cycle;
    wait_cycles(2 * INTERVAL);
    if (count_controls(TYPE_ACK, 1'b0, start) != 0) begin
      fail("acknowledgment-only packet with nothing to acknowledge");
    end
    start = cycle;
    @(negedge clk);
    link_ack_request = 1'b1;
    @(negedge clk);
    link_ack_request = 1'b0;
    wait_cycles(INTERVAL - 10);
    if (count_controls(TYPE_ACK, 1'b0, start) != 1) begin
      fail("no acknowledgment-only packet after a stale discard");
    end
    // R_Seq advances on an idle link: repeated at the interval, with R_Seq
    bench_reset();
    link_start();
    start = cycle;
    set_rseq(12'd5);
    wait_cycles(4 * INTERVAL + 20);
    foreach (controls[i]) begin
      if (controls[i].cycle >= start && controls[i].kind == TYPE_ACK) begin
        times.push_back(controls[i].cycle);
        if (controls[i].ack != 12'd5) begin
          fail("acknowledgment-only packet carries the wrong R_Seq");
        end
      end
    end
    if (times.size() < 3) begin
      fail($sformatf("%0d acknowledgment-only packets in four idle intervals", times.size()));
    end else begin
      for (int i = 1; i < times.size(); i++) begin
        if (times[i] - times[i-1] < INTERVAL || times[i] - times[i-1] > INTERVAL + 4) begin
          fail($sformatf("acknowledgment-only packets %0d cycles apart", times[i] - times[i-1]));
        end
      end
    end
    // a data head restarts the idle interval, and the repeats go on after it
    xb_fixed_len = 3;
    xb_to_send = 1;
    xb_enable = 1;
    wait_drained(500);
    start = last_head_cycle;
    wait_cycles(INTERVAL - 20);
    if (count_controls(TYPE_ACK, 1'b0, start) != 0) begin
      fail("acknowledgment-only packet within an interval of a data head");
    end
    wait_cycles(40);
    if (count_controls(TYPE_ACK, 1'b0, start) != 1) begin
      fail("acknowledgment-only packets stop after a data head");
    end
    send_ack();
    // an interval below the minimum of 1024 is taken as 1024
    ack_interval = 16'd20;
    wait_cycles(INTERVAL);
    times.delete();
    start = cycle;
    wait_cycles(4 * INTERVAL);
    foreach (controls[i]) begin
      if (controls[i].cycle >= start && controls[i].kind == TYPE_ACK) begin
        times.push_back(controls[i].cycle);
      end
    end
    for (int i = 1; i < times.size(); i++) begin
      if (times[i] - times[i-1] < INTERVAL || times[i] - times[i-1] > INTERVAL + 4) begin
        fail($sformatf("acknowledgment-only packets %0d cycles apart with the interval set to 20", times[i] - times[i-1]));
      end
    end
    if (times.size() < 3) begin
      fail("acknowledgment-only packets stop with the interval set to 20");
    end
    ack_interval = 16'(INTERVAL);
    xb_fixed_len = 0;
  endtask

  // The replay timer expires while the crossbar is at flit k of a 15-flit
  // packet and holds credits. The replay starts only once that tail has been
  // taken and resends every packet sent and not acknowledged. A packet leaves
  // only once its tail is in the replay buffer, so below k = 14 the 15-flit
  // packet has not been sent at expiry and goes out after the replay as a
  // first send. Three variants rotate over k:
  //   0  the crossbar's next packet arrives whole during the replay
  //   1  REPLAY_TIMEOUT below its minimum, and an acknowledgment of every
  //      accepted packet taken during the replay, which frees no credit
  //      before the replay ends
  //   2  an acknowledgment at expiry, whose credits still reach the crossbar
  //      before its tail; it frees the only packet sent, so the replay that
  //      starts at the tail has nothing to resend
  // In variants 0 and 1 the packet sent before the expiry has 15 flits, so
  // that the replay lasts about 40 cycles.
  task automatic test_expiry(input int k);
    localparam int ACK_SETTLE = 4;              // replay cycles left after the acknowledgment, at least
    int t0;
    int start;
    int position;
    int gap;
    int variant;
    int first_len;
    int credits_at;
    int credits_in_replay;
    int credits_to_tail;
    int replay_after_ack;                       // cycles STATE reads 2 after the acknowledgment
    int open_tail;                              // cycle the open packet's tail was driven
    int watch_from;
    bit watch_replays;                          // REPLAYS in view until that tail is taken
    bit acked_now;
    bit replay_over;
    int replayed_expected;
    variant = k == 14 ? 0 : k % 3;
    first_len = variant == 2 ? 4 : 15;
    bench_reset();
    replay_timeout = variant == 1 ? 16'd300 : 16'(TIMEOUT);
    link_start();
    xb_fixed_len = first_len;
    xb_to_send = 1;
    xb_enable = 1;
    wait_drained(300);
    t0 = last_head_cycle;
    xb_enable = 0;
    // 15-flit packet paced so that the timer expires after flit k
    gap = 12;
    xb_fixed_len = 15;
    xb_gap = gap;
    xb_to_send = 1;
    while (cycle < t0 + TIMEOUT - 8 - gap * k - gap / 2) begin
      @(negedge clk);
    end
    xb_enable = 1;
    position = -1;
    acked_now = 0;
    replay_over = 0;
    credits_at = 0;
    credits_in_replay = 0;
    credits_to_tail = -1;
    replay_after_ack = 0;
    open_tail = -1;
    watch_replays = 0;
    watch_from = 0;
    start = cycle;
    reg_index = 4'd9;
    while (cycle - start < 600) begin
      @(negedge clk);
      if (position < 0 && reg_rdata == 32'd2) begin
        position = xb_pos;
        if (!xb_in_packet) begin
          position = 15;
        end
        if (position < 15) begin
          reg_index = 4'd1;
          watch_replays = 1;
          watch_from = cycle + 1;
        end
        if (variant == 2) begin
          credits_at = xb_credits_total;
          send_ack();
          acked_now = 1;
        end
      end
      if (position >= 0 && open_tail < 0 && xb_tail_cycle >= start) begin
        open_tail = xb_tail_cycle;
      end

      // REPLAYS lags replay_start by two cycles, so it is watched up to two
      // cycles after the tail is driven
      if (watch_replays && cycle >= watch_from) begin
        if (reg_rdata != 32'd0) begin
          fail($sformatf("REPLAYS reads %0d before the crossbar's tail was taken", reg_rdata));
          watch_replays = 0;
          reg_index = 4'd9;
        end else if (open_tail >= 0 && cycle >= open_tail + 2) begin
          watch_replays = 0;
          reg_index = 4'd9;
        end
      end

      if (variant == 2 && acked_now && credits_to_tail < 0 && !xb_in_packet) begin
        credits_to_tail = xb_credits_total - credits_at;
      end
      if (variant == 1 && !acked_now && replays_seen == 1) begin
        send_ack();
        acked_now = 1;
        credits_at = xb_credits_total;
      end
      if (variant == 1 && acked_now && !replay_over) begin
        if (reg_rdata == 32'd2) begin
          credits_in_replay = xb_credits_total - credits_at;
          replay_after_ack++;
        end else begin
          replay_over = 1;
        end
      end
      // the crossbar goes on with its next packet on credits it already holds
      if (variant == 0 && !xb_in_packet && xb_to_send == 0 && pkt_len.size() == 2 && position >= 0) begin
        xb_fixed_len = 5;
        xb_gap = 2;
        xb_to_send = 1;
      end
    end
    if (position != k + 1) begin
      fail($sformatf("timer expired with %0d flits of the packet taken, aimed at %0d", position, k + 1));
    end
    wait_drained(3000);

    // the replay begins at the tail
    if (position < 15 && replay_head_cycle >= 0 && replay_head_cycle <= open_tail) begin
      fail($sformatf("resent head on pcs_tx in cycle %0d, the crossbar's tail in cycle %0d", replay_head_cycle, open_tail));
    end

    replayed_expected = variant == 2 ? 0 : k == 14 ? first_len + 15 : first_len;
    if (replays_seen != (variant == 2 ? 0 : 1)) begin
      fail($sformatf("%0d replays resent a packet after one expiry", replays_seen));
    end
    if (replayed_flits_seen != replayed_expected) begin
      fail($sformatf("%0d flits replayed, expected %0d", replayed_flits_seen, replayed_expected));
    end
    if (variant == 0 && (pkt_len.size() != 3 || max_sent != 2)) begin
      fail("the packet granted before the replay was not sent after it");
    end
    if (variant == 0 && pkt_len.size() == 3 && xb_tail_cycle >= replayed_cycle) begin
      fail($sformatf("the crossbar's next packet ended in cycle %0d, after the replay's last flit in cycle %0d", xb_tail_cycle, replayed_cycle));
    end
    if (variant == 1 && replay_after_ack < ACK_SETTLE) begin
      fail($sformatf("acknowledgment %0d cycles before the end of the replay, not taken during it", replay_after_ack));
    end
    if (variant == 1 && (credits_in_replay != 0 || !replay_over)) begin
      fail($sformatf("%0d credits granted between the tail and the end of the replay", credits_in_replay));
    end
    if (variant == 1 && xb_credits_total - credits_at != first_len) begin
      fail($sformatf("%0d credits after the replay, expected the %0d acknowledged entries", xb_credits_total - credits_at, first_len));
    end
    if (variant == 2 && credits_to_tail != 4) begin
      fail($sformatf("%0d credits granted up to the tail, expected the 4 acknowledged entries", credits_to_tail));
    end
    if (variant == 2 && peer_accepted != 2) begin
      fail($sformatf("peer accepted %0d of 2 packets after a replay with nothing to resend", peer_accepted));
    end

    // a replay with nothing to resend still counts as started
    expect_register(1, 1, "REPLAYS");
    expect_register(2, replayed_expected, "REPLAYED_FLITS");
    expect_register(9, 1, "STATE");
    send_ack();
    wait_cycles(300);
    if (xb_credits != DEPTH) begin
      fail($sformatf("crossbar holds %0d credits after the replay", xb_credits));
    end
    xb_fixed_len = 0;
    xb_gap = 2;
    replay_timeout = 16'd2048;
  endtask

  // The buffer is nearly full when the timer expires. The crossbar starts a
  // packet on its last credits as the replay begins, the peer acknowledges
  // everything, and the transmit PCS stalls. Entries the replay has not read
  // must not be freed, or the credits that run to the crossbar's tail would
  // let new flits overwrite them.
  task automatic test_overwrite();
    int start;
    bit stalled;
    bench_reset();
    replay_timeout = 16'(TIMEOUT);
    link_start();
    xb_fixed_len = 15;
    xb_to_send = 16;
    xb_enable = 1;
    wait_drained(2000);
    if (xb_credits != DEPTH - 16 * 15) begin
      fail($sformatf("crossbar holds %0d credits with 240 entries used", xb_credits));
    end
    reg_index = 4'd9;
    while (reg_rdata != 32'd2) begin
      @(negedge clk);
    end
    xb_gap = 12;
    xb_to_send = 1;
    while (replays_seen == 0) begin
      @(negedge clk);
    end
    send_ack();
    pcs_stall = 1;
    stalled = 1;
    start = cycle;
    xb_fixed_len = 5;
    while (cycle - start < 600) begin
      @(negedge clk);
      if (!xb_in_packet && xb_gap == 12 && pkt_len.size() == 17) begin
        xb_gap = 2;
        xb_to_send = 8;
      end
    end
    pcs_stall = 0;
    traffic_with_acks(0);
    wait_drained(3000);
    send_ack();
    wait_cycles(300);
    if (peer_accepted != pkt_len.size()) begin
      fail($sformatf("peer accepted %0d of %0d packets", peer_accepted, pkt_len.size()));
    end
    if (xb_credits != DEPTH) begin
      fail($sformatf("crossbar holds %0d credits at the end", xb_credits));
    end
    xb_fixed_len = 0;
    xb_gap = 2;
    replay_timeout = 16'd2048;
  endtask

  // A lost packet in full traffic: the peer drops one, the timer replays from
  // it, and the peer then takes every packet once and in order.
  task automatic test_loss();
    int rounds;
    bench_reset();
    replay_timeout = 16'(TIMEOUT);
    link_start();
    xb_to_send = 120;
    xb_enable = 1;
    wait_cycles(300);
    drop_next = 1;
    rounds = 0;
    while ((xb_to_send > 0 || xb_in_packet || peer_accepted < 120) && rounds < 200) begin
      wait_cycles(80);
      send_ack();
      rounds++;
    end
    wait_drained(4000);
    wait_cycles(200);
    send_ack();
    wait_cycles(300);
    if (peer_accepted != 120) begin
      fail($sformatf("peer accepted %0d of 120 packets after a loss", peer_accepted));
    end
    if (replays_seen < 1) begin
      fail("no replay after a loss");
    end
    if (xb_credits != DEPTH) begin
      fail($sformatf("crossbar holds %0d credits after the loss", xb_credits));
    end
    replay_timeout = 16'd2048;
  endtask

  // The peer restarts while packets are unacknowledged: the DUT answers with
  // INIT(1), renumbers the oldest unacknowledged packet 0 and replays all.
  task automatic test_restart();
    int start;
    int unacked;
    bench_reset();
    link_start();
    xb_to_send = 12;
    xb_enable = 1;
    wait_drained(2000);
    send_ack();
    xb_to_send = 6;
    wait_drained(2000);
    wait_cycles(50);
    unacked = pkt_len.size() - oldest_unacked;
    if (unacked != 6) begin
      fail($sformatf("%0d packets unacknowledged before the restart", unacked));
    end
    // the peer's receiver restarts: its R_Exp is 0 and it expects packet 12 as 0
    next_epoch_first = oldest_unacked;
    peer_rexp = 0;
    peer_accepted = oldest_unacked;
    start = cycle;
    pulse_init(1'b0, 1'b0);
    rseq_before = rseq_now;
    rseq_now = SEQ_NONE;
    rseq_changed = cycle;
    xb_to_send = 4;
    wait_drained(3000);
    wait_cycles(50);
    if (count_controls(TYPE_INIT, 1'b1, start) != 1) begin
      fail("no INIT(1) answer to the peer's restart");
    end
    if (epoch_first != 12) begin
      fail("no renumbered replay after the restart");
    end
    if (replays_seen != 1) begin
      fail($sformatf("%0d replays after the restart", replays_seen));
    end
    if (peer_accepted != 22) begin
      fail($sformatf("peer accepted up to packet %0d after the restart, expected 22", peer_accepted));
    end
    expect_register(5, 1, "LINK_RESTARTS");
    expect_register(7, 10, "T_SEQ");
    send_ack();
    wait_cycles(300);
    expect_register(8, 9, "ACKED");
    if (xb_credits != DEPTH) begin
      fail($sformatf("crossbar holds %0d credits after the restart", xb_credits));
    end
  endtask

  // A counter clear in the same core cycle as its event leaves it at 1.
  // link_init_valid is registered, and the restart is counted a cycle later,
  // the cycle in which a toggle flipped on the same edge clears.
  task automatic test_clear();
    logic [31:0] value;
    bench_reset();
    link_start();
    reg_index = 4'd5;
    for (int offset = -1; offset <= 1; offset++) begin
      wait_cycles(20);
      fork
        begin
          pulse_init(1'b0, 1'b0);
        end
        begin
          @(negedge clk);
          repeat (1 + offset) @(negedge clk);
          reg_clear_toggle = !reg_clear_toggle;
        end
      join
      wait_cycles(4);
      value = reg_rdata;
      if (value != (offset <= 0 ? 32'd1 : 32'd0)) begin
        fail($sformatf("LINK_RESTARTS reads %0d with the clear %0d cycles from the event", value, offset));
      end
      wait_cycles(INTERVAL);
    end
    // the cfg reset alone neither clears nor stops a counter
    read_register(5, value);
    @(negedge clk);
    cfg_rst = 1'b1;
    reg_clear_toggle = 1'b0;
    wait_cycles(3);
    cfg_rst = 1'b0;
    wait_cycles(3);
    expect_register(5, value, "LINK_RESTARTS after a cfg reset");
  endtask

  // Port reset and core reset in mid-traffic: the link starts again from
  // INIT, numbering from 0, and the transmit PCS credits survive a port reset.
  task automatic test_resets();
    int start;
    bench_reset();
    link_start();
    xb_to_send = 40;
    xb_enable = 1;
    wait_cycles(400);
    @(negedge clk);
    link_port_enable = 1'b0;
    xb_enable = 0;
    xb_to_send = 0;
    wait_cycles(2);
    if (!in_reset) begin
      fail("port reset not seen");
    end
    repeat (30) begin
      @(negedge clk);
      if (xbar_tx_credit || pcs_tx_valid) begin
        fail("credit or flit in port reset");
      end
    end
    // the next access after the reset is a new link start
    start = cycle;
    @(negedge clk);
    link_port_enable = 1'b1;
    reset_cycle = cycle;
    store_flit.delete();
    pkt_first.delete();
    pkt_len.delete();
    out_in_packet = 0;
    max_sent = -1;
    last_sent = -1;
    epoch_first = 0;
    oldest_unacked = 0;
    acked_flits = 0;
    xb_credits_total = 0;
    peer_rexp = 0;
    peer_accepted = 0;
    wait_cycles(10);
    if (count_controls(TYPE_INIT, 1'b0, start) != 1) begin
      fail("no INIT(0) in the first cycles after the port reset");
    end
    link_start();
    traffic_with_acks(30);
    if (max_sent != 29) begin
      fail("traffic after the port reset");
    end
    // core reset: the transmit PCS model restarts its grant with it
    xb_to_send = 20;
    wait_cycles(150);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(6);
    rst = 1'b0;
    reset_cycle = cycle;
    store_flit.delete();
    pkt_first.delete();
    pkt_len.delete();
    out_in_packet = 0;
    max_sent = -1;
    last_sent = -1;
    epoch_first = 0;
    oldest_unacked = 0;
    acked_flits = 0;
    xb_credits_total = 0;
    xb_enable = 0;
    xb_to_send = 0;
    peer_rexp = 0;
    peer_accepted = 0;
    link_start();
    xb_to_send = 10;
    xb_enable = 1;
    wait_drained(3000);
    send_ack();
    wait_cycles(300);
    if (peer_accepted != 10 || xb_credits != DEPTH) begin
      fail("traffic after the core reset");
    end
  endtask

  // A slow crossbar packet leaves only once its tail is in the replay buffer,
  // and then as fast as the transmit PCS credits allow, so that the far end
  // sees it in consecutive line blocks. The PCS model starts every packet
  // with its whole grant. Fails with a cut-through send: the head goes out
  // before the tail arrives and the flits follow at the crossbar's pace.
  task automatic test_store_forward();
    localparam int PACKETS = 3;
    localparam int MAX_GAP = 3;                 // the PCS model's credit every 2.88 cycles, used at once
    int start;
    int tails;                                  // tails the DUT has taken
    int heads;                                  // heads on pcs_tx
    int last_out;
    int gap;
    int worst_gap;
    int slowest;                                // worst gap over all packets
    int tail_cycle;
    int wait_longest;                           // tail taken to head out
    bit out_open;
    bench_reset();
    replay_timeout = 16'd8000;
    link_start();
    xb_fixed_len = 15;
    xb_gap = 20;
    xb_to_send = PACKETS;
    xb_enable = 1;
    tails = 0;
    heads = 0;
    last_out = 0;
    worst_gap = 0;
    slowest = 0;
    tail_cycle = 0;
    wait_longest = 0;
    out_open = 0;
    start = cycle;

    // sample at the rising edge, where the DUT takes the crossbar's flit
    while ((heads < PACKETS || out_open) && cycle - start < PACKETS * 15 * 40) begin
      @(posedge clk);
      if (xbar_tx_valid) begin
        xb_gap = 20 + $urandom_range(10);
        if (xbar_tx_flit[1:0] == HT_TAIL) begin
          tails++;
          tail_cycle = cycle;
        end
      end
      if (pcs_tx_valid && pcs_tx_flit[1:0] == HT_HEAD) begin
        if (heads >= tails) begin
          fail($sformatf("head of packet %0d on pcs_tx before its tail was taken", heads));
        end else if (cycle - tail_cycle > wait_longest) begin
          wait_longest = cycle - tail_cycle;
        end
        heads++;
        out_open = 1;
        worst_gap = 0;
      end else if (pcs_tx_valid && out_open) begin
        gap = cycle - last_out;
        if (gap > worst_gap) begin
          worst_gap = gap;
        end
      end
      if (pcs_tx_valid) begin
        last_out = cycle;
        if (out_open && pcs_tx_flit[1:0] == HT_TAIL) begin
          out_open = 0;
          if (worst_gap > slowest) begin
            slowest = worst_gap;
          end
          if (worst_gap > MAX_GAP) begin
            fail($sformatf("packet %0d left with %0d cycles between flits, the PCS model's credits allow %0d", heads - 1, worst_gap, MAX_GAP));
          end
        end
      end
    end
    if (heads != PACKETS || out_open) begin
      fail($sformatf("%0d of %0d slow packets sent", heads, PACKETS));
    end
    $display("      slow packets: head out at most %0d cycles after the tail, at most %0d cycles between flits", wait_longest, slowest);

    send_ack();
    wait_cycles(300);
    if (peer_accepted != PACKETS || replays_seen != 0) begin
      fail($sformatf("peer accepted %0d of %0d slow packets, %0d replays", peer_accepted, PACKETS, replays_seen));
    end
    if (xb_credits != DEPTH) begin
      fail($sformatf("crossbar holds %0d credits after the slow packets", xb_credits));
    end
    xb_fixed_len = 0;
    xb_gap = 2;
    replay_timeout = 16'd2048;
  endtask

  // MAIN

  initial begin
    rst = 1'b1;
    cfg_rst = 1'b1;
    link_port_enable = 1'b0;
    link_rseq_valid = 1'b0;
    link_rseq = '0;
    link_ack_valid = 1'b0;
    link_ack = '0;
    link_ack_request = 1'b0;
    link_init_valid = 1'b0;
    link_init_seen = 1'b0;
    link_init_run = 1'b0;
    replay_timeout = 16'd2048;
    ack_interval = 16'(INTERVAL);
    reg_index = '0;
    reg_clear_toggle = 1'b0;
    xbar_tx_valid = 1'b0;
    xbar_tx_flit = '0;
    pcs_tx_credit = 1'b0;
    wait_cycles(4);
    cfg_rst = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (test_name == "all" || test_name == "init") begin
      run("init");
      test_init();
    end
    if (test_name == "all" || test_name == "init_no_pingpong") begin
      run("init_no_pingpong");
      test_init_no_pingpong();
    end
    if (test_name == "all" || test_name == "init_stale_answer") begin
      run("init_stale_answer");
      test_init_stale_answer();
    end
    if (test_name == "all" || test_name == "init_repeat_interval") begin
      run("init_repeat_interval");
      test_init_repeat_interval();
    end
    if (test_name == "all" || test_name == "traffic") begin
      run("traffic");
      test_traffic();
    end
    if (test_name == "all" || test_name == "ack_only") begin
      run("ack_only");
      test_ack_only();
    end
    if (test_name == "all" || test_name == "expiry") begin
      for (int k = 0; k < 15; k++) begin
        run($sformatf("expiry at flit %0d", k));
        test_expiry(k);
      end
    end
    if (test_name == "all" || test_name == "overwrite") begin
      run("overwrite");
      test_overwrite();
    end
    if (test_name == "all" || test_name == "loss") begin
      run("loss");
      test_loss();
    end
    if (test_name == "all" || test_name == "restart") begin
      run("restart");
      test_restart();
    end
    if (test_name == "all" || test_name == "clear") begin
      run("clear");
      test_clear();
    end
    if (test_name == "all" || test_name == "resets") begin
      run("resets");
      test_resets();
    end
    if (test_name == "all" || test_name == "store_forward") begin
      run("store_forward");
      test_store_forward();
    end
    finish_bench();
  end

  int errors_before = 0;
  int passed = 0;
  int failed = 0;
  string current = "";

  task automatic close_test();
    if (current != "") begin
      if (errors == errors_before) begin
        passed++;
        $display("PASS %s", current);
      end else begin
        failed++;
        $display("FAIL %s", current);
      end
    end
    errors_before = errors;
  endtask

  task automatic run(input string name);
    close_test();
    current = name;
  endtask

  // Coverage of the cases that the tests aim at but the ports do not show.
  int late_writes = 0;
  int replay_reads = 0;

  always @(posedge clk) begin
    if (dut.intake_late) begin
      late_writes++;
    end
    if (dut.send_read && dut.replaying) begin
      replay_reads++;
    end
  end

  task automatic finish_bench();
    close_test();
    $display("      %0d intake flits waited in the holding register, %0d replay reads", late_writes, replay_reads);
    if (test_name == "all" && (late_writes == 0 || replay_reads == 0)) begin
      failed++;
      $display("FAIL coverage of the holding register and replay reads");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(888 * 400000);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
