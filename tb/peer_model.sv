module peer_model #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   lane_rst_n,
  output logic [3:0]   lane_clk,
  output logic [127:0] lane_data,
  input  logic         pcs_valid,
  input  logic [255:0] pcs_flit,
  output logic         pcs_credit
);

  import tb_pkg::*;

  // LANE SETTINGS
  real lane_period = 1.2411;
  real lane_phase = 0.0;
  int  logical_of_physical[4] = '{0, 1, 2, 3};
  int  skew_bits[4] = '{0, 0, 0, 0};
  bit  lanes_running = 1'b0;
  bit  stream_on = 1'b0;                     // lanes carry zeros until the transmit PCS starts

  // LANE STREAM
  logic [31:0] lane_queue[4][$];
  logic [63:0] lane_accumulator[4];
  int          lane_accumulated[4];
  longint      lane_bits_pushed[4];
  longint      lane_words_sent[4];
  longint      codewords_built;
  logic [57:0] scrambler;                    // bit 0 is the latest scrambled bit
  int          idle_after_marker;            // idle blocks owed after a stream start

  // LATENCY TRACKING
  int          record_index[$];
  longint      record_word[$][4];
  longint      record_cycle[$][4];
  int          record_mask[$];

  localparam int INIT_LOSS_POSITION[10] = '{514, 515, 516, 517, 519, 523, 524, 525, 526, 527};
  localparam int INIT_LOSS_VALUE[10] = '{552, 878, 335, 881, 795, 727, 579, 970, 941, 55};
  localparam logic [8:0] IDLE_GROUP_START = 9'h020;   // control group, four control flags, idle code

  // INJECTION TOTALS
  bit          line_damaged[int];            // packet index, its first copy was hit

  // LINK TRANSMIT STATE
  localparam int LINK_HOLD = 0;
  localparam int LINK_WAIT = 1;
  localparam int LINK_SEEN = 2;
  localparam int LINK_RUN = 3;
  bit          init_answer_owed;             // INIT(Seen 1, Run 1) to send as an answer
  bit          init_now;                     // this state's INIT to send at once
  int          init_loss_block;              // block of an INIT whose codeword path A must lose
  bit          design_restarting;            // the design restarted and has not been answered yet
  longint      last_rx_init_cycle;
  longint      last_init_cycle;
  longint      hold_end;
  logic [31:0] tag;
  logic [11:0] next_tseq;
  int          unacked_index[$];
  int          unacked_length[$];
  logic [11:0] unacked_tseq[$];
  int          send_position;
  bit          replay_owed;
  bit          timer_running;
  longint      timer_start;
  logic [255:0] packet_flits[16];
  int          packet_length;
  int          packet_position;
  int          packet_index;
  bit          packet_active;
  bit          packet_is_replay;
  int          idle_gap_left;
  bit          ack_owed;
  longint      last_head_cycle;
  longint      last_ack_cycle;

  // LINK RECEIVE STATE (flits from pcs_tx)
  logic [11:0] r_exp;
  logic [11:0] r_seq;
  bit          rx_in_packet;
  logic [255:0] rx_flits[16];
  int          rx_count;
  bit          rx_dropping;
  bit          rx_gap;                       // a packet was dropped on purpose and not yet accepted again
  logic [11:0] rx_gap_seq;
  bit          rx_resync;                    // after our own restart, duplicates of unacknowledged packets may come
  int          rx_newest_epoch;
  int          rx_newest_index;

  // TRANSMIT PCS MODEL
  int          pcs_depth = 8;                // buffer entries, +pcs_depth=N
  logic [255:0] pcs_fifo[$];
  int          pcs_credits_out;              // credits the design holds
  int          pcs_grant_left;
  int          pcs_return_owed;
  int          pcs_rate;
  int          pcs_reset_wait;
  bit          pcs_was_reset;

  // CHECKS
  function automatic void fail(string message);
    peer[PORT].errors++;
    $display("ERROR port %0d peer @%0d: %s", PORT, core_cycle, message);
  endfunction

  // LANE CLOCKS AND WORDS
  // The four lanes of a port share one recovered clock. Fewer distinct edge
  // times keep the simulator's event count down, and lane skew comes from the
  // data instead.
  logic lane_clock;

  initial begin
    real next_edge;
    lane_clock = 1'b0;
    wait (lanes_running);
    next_edge = $realtime + lane_phase;
    forever begin
      #(next_edge - $realtime);
      lane_clock = ~lane_clock;
      next_edge = next_edge + lane_period / 2.0;
    end
  end

  assign lane_clk = {4{lane_clock}};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [31:0] word;
    int played;

    initial word = '0;

    // A vector stream starts with its word 0 in the first cycle after the lane reset.
    always @(negedge lane_clock) begin
      if (!playback[PORT]) begin
        word <= next_lane_word(logical_of_physical[l]);
      end else if (!lane_rst_n[l]) begin
        played = 0;
        word <= '0;
      end else begin
        if (played >= vector_summary[PORT][0]) played -= vector_summary[PORT][1];
        vector_word_cycle[PORT][l][played] = core_cycle;
        word <= vector_lane[PORT][l][played];
        played++;
      end
    end

    assign lane_data[32 * l +: 32] = word;
  end

  function automatic logic [31:0] next_lane_word(int lane);
    logic [31:0] word;
    if (!stream_on) return '0;
    while (lane_queue[lane].size() == 0) build_codeword();
    word = lane_queue[lane].pop_front();
    if (peer[PORT].track_latency) note_lane_word(lane, lane_words_sent[lane]);
    lane_words_sent[lane]++;
    peer[PORT].words_sent = lane_words_sent[lane];
    return word;
  endfunction

  function automatic void push_lane_bits(int lane, logic [31:0] bits, int count);
    lane_accumulator[lane] = lane_accumulator[lane] | (64'(bits) << lane_accumulated[lane]);
    lane_accumulated[lane] += count;
    lane_bits_pushed[lane] += count;
    if (lane_accumulated[lane] >= 32) begin
      lane_queue[lane].push_back(lane_accumulator[lane][31:0]);
      lane_accumulator[lane] = lane_accumulator[lane] >> 32;
      lane_accumulated[lane] -= 32;
    end
  endfunction

  // Start the transmit PCS: skewed lanes, then a marker codeword.
  function automatic void restart_stream();
    logic [63:0] filler;
    longint start_word;

    // every lane starts the stream at the same word number, then adds its skew
    start_word = 0;
    for (int l = 0; l < 4; l++) if (lane_words_sent[l] + 1 > start_word) start_word = lane_words_sent[l] + 1;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_accumulator[l] = '0;
      lane_accumulated[l] = 0;
      lane_bits_pushed[l] = 32 * lane_words_sent[l];
      while (lane_bits_pushed[l] < 32 * start_word) push_lane_bits(l, '0, 32);
      filler = mix64(64'(PORT * 16 + l) ^ 64'(codewords_built));
      for (int b = 0; b < skew_bits[l]; b++) push_lane_bits(l, 32'(filler[b % 64]), 1);
    end
    for (int p = 0; p < 4; p++) marker_lane_word[PORT][p] = lane_bits_pushed[logical_of_physical[p]] / 32;
    codewords_built = 0;
    idle_after_marker = 2;
    stream_on = 1'b1;
    record_index.delete();
    record_word.delete();
    record_cycle.delete();
    record_mask.delete();
  endfunction

  function automatic void note_lane_word(int lane, longint word_number);
    longint latest;
    for (int r = record_index.size() - 1; r >= 0; r--) begin
      if (record_word[r][lane] == word_number) begin
        record_cycle[r][lane] = core_cycle;
        record_mask[r] |= 1 << lane;
        if (record_mask[r] == 15) begin
          latest = record_cycle[r][0];
          for (int l = 1; l < 4; l++) if (record_cycle[r][l] > latest) latest = record_cycle[r][l];
          head_ready_cycle[PORT][record_index[r]] = latest;
          record_index.delete(r);
          record_word.delete(r);
          record_cycle.delete(r);
          record_mask.delete(r);
        end
      end
    end
  endfunction

  // SCRAMBLER
  function automatic logic [63:0] scramble_payload(logic [63:0] data, bit control_group,
                                                   logic [3:0] code);
    logic [63:0] out;
    logic bit_out;
    for (int i = 0; i < 64; i++) begin
      if (control_group && i < 8) bit_out = i < 4 ? code[i] : 1'b0;
      else bit_out = data[i] ^ scrambler[38] ^ scrambler[57];
      out[i] = bit_out;
      scrambler = {scrambler[56:0], bit_out};
    end
    return out;
  endfunction

  function automatic logic [256:0] data_block(logic [255:0] flit);
    logic [256:0] block;
    block[0] = 1'b1;
    for (int k = 0; k < 4; k++) block[1 + 64 * k +: 64] = scramble_payload(flit[64 * k +: 64], 1'b0, 4'h0);
    return block;
  endfunction

  function automatic logic [256:0] idle_block();
    logic [256:0] block;
    logic [63:0] first;
    block[0] = 1'b0;
    block[4:1] = 4'b0000;
    block[8:5] = 4'h1;
    first = scramble_payload(64'h1E, 1'b1, 4'h1);
    block[64:9] = first[63:8];
    for (int k = 1; k < 4; k++) block[1 + 64 * k +: 64] = scramble_payload(64'h1E, 1'b0, 4'h0);
    return block;
  endfunction

  // CODEWORD BUILDER
  function automatic void build_codeword();
    logic [5139:0] message;
    logic [9:0] symbols[CW_SYMBOLS];
    logic [119:0] marker;
    bit is_marker;
    int first_block;
    bit is_data;
    logic [255:0] flit;
    int index;
    int flit_number;
    bit is_replay;
    int block_index[20];
    int block_flit[20];
    bit block_first_copy[20];
    bit hit[CW_SYMBOLS];
    int hits;
    int position;
    int last_symbol;
    longint record[4];

    is_marker = (codewords_built % MARKER_PERIOD) == 0;
    first_block = is_marker ? 2 : 0;
    message = '0;
    for (int b = 0; b < 20; b++) block_index[b] = -1;

    if (is_marker) begin
      for (int l = 0; l < 4; l++) begin
        marker = {AM_TAIL, ~8'(l), 8'(l), AM_SYNC};
        for (int j = 0; j < 12; j++) message[10 * (4 * j + l) +: 10] = marker[10 * j +: 10];
      end
    end

    for (int b = first_block; b < 20; b++) begin
      next_block(int'(codewords_built), b, is_data, flit, index, flit_number, is_replay);
      if (is_data) peer[PORT].data_blocks++;
      else peer[PORT].idle_blocks++;
      if (is_data) begin
        message[257 * b +: 257] = data_block(flit);
        block_index[b] = index;
        block_flit[b] = flit_number;
        block_first_copy[b] = !is_replay;
      end else begin
        message[257 * b +: 257] = idle_block();
      end
    end

    for (int s = 0; s < MSG_SYMBOLS; s++) symbols[s] = message[10 * s +: 10];
    rs_encode(symbols);

    // line errors
    for (int s = 0; s < CW_SYMBOLS; s++) hit[s] = 1'b0;
    if (init_loss_block >= 0) begin
      // Ten errors in the parity leave every block good on the bypass path and
      // give a locator of degree 8, so path A loses the whole codeword.
      foreach (INIT_LOSS_POSITION[n]) begin
        symbols[INIT_LOSS_POSITION[n]] = symbols[INIT_LOSS_POSITION[n]] ^ 10'(INIT_LOSS_VALUE[n]);
        hit[INIT_LOSS_POSITION[n]] = 1'b1;
      end
      init_loss_block = -1;
    end
    apply_bit_errors(symbols, hit, block_index, block_flit, block_first_copy);
    apply_codeword_errors(symbols, hit);
    hits = 0;
    for (int s = 0; s < CW_SYMBOLS; s++) if (hit[s]) hits++;
    if (hits > 0) begin
      if (hits <= 7) peer[PORT].injected_codewords_corrected++;
      else peer[PORT].injected_codewords_uncorrectable++;
      if (hits <= 7) peer[PORT].injected_symbols += hits;
      for (int b = 0; b < 20; b++) begin
        if (block_index[b] >= 0 && block_hit(hit, b)) begin
          if (block_first_copy[b]) line_damaged[block_index[b]] = 1'b1;
          if (block_flit[b] == 0) head_damaged[PORT][block_index[b]] = 1'b1;
        end
      end
    end

    // head blocks to time
    if (peer[PORT].track_latency) begin
      for (int b = 0; b < 20; b++) begin
        if (block_index[b] >= 0 && block_flit[b] == 0) begin
          last_symbol = (257 * b + 256) / 10;
          for (int l = 0; l < 4; l++) begin
            position = last_symbol;
            while (position % 4 != l) position--;
            record[l] = (lane_bits_pushed[l] + 10 * (position / 4) + 9) / 32;
          end
          record_index.push_back(block_index[b]);
          record_word.push_back(record);
          record_cycle.push_back('{0, 0, 0, 0});
          record_mask.push_back(0);
        end
      end
    end

    for (int s = 0; s < CW_SYMBOLS; s++) push_lane_bits(s % 4, 32'(symbols[s]), 10);
    codewords_built++;
  endfunction

  function automatic bit block_hit(ref bit hit[CW_SYMBOLS], input int b);
    for (int s = (257 * b) / 10; s <= (257 * b + 256) / 10; s++) if (hit[s]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void flip_message_bit(ref logic [9:0] symbols[CW_SYMBOLS], ref bit hit[CW_SYMBOLS],
                                           input int message_bit);
    symbols[message_bit / 10][message_bit % 10] = ~symbols[message_bit / 10][message_bit % 10];
    hit[message_bit / 10] = 1'b1;
  endfunction

  function automatic void apply_bit_errors(ref logic [9:0] symbols[CW_SYMBOLS], ref bit hit[CW_SYMBOLS],
                                           ref int block_index[20], ref int block_flit[20],
                                           ref bit block_first_copy[20]);
    int flit;
    for (int e = bit_error_index[PORT].size() - 1; e >= 0; e--) begin
      for (int b = 0; b < 20; b++) begin
        if (block_index[b] != bit_error_index[PORT][e] || !block_first_copy[b]) continue;
        flit = bit_error_flit[PORT][e];
        if (flit < 0) flit = flit + length_of(bit_error_index[PORT][e]);
        if (block_flit[b] != flit) continue;
        if (bit_error_bit[PORT][e] >= 0) begin
          flip_message_bit(symbols, hit, 257 * b + bit_error_bit[PORT][e]);
        end else begin
          // A burst over the block's first nine bits makes it an idle group,
          // so the bypass path drops the flit without a lost block.
          for (int i = 0; i < 9; i++)
            if (symbols[(257 * b + i) / 10][(257 * b + i) % 10] != IDLE_GROUP_START[i])
              flip_message_bit(symbols, hit, 257 * b + i);
        end
        peer[PORT].injected_bit_errors++;
        bit_error_index[PORT].delete(e);
        bit_error_flit[PORT].delete(e);
        bit_error_bit[PORT].delete(e);
        break;
      end
    end
  endfunction

  // An entry applies to the codeword built with its number, or to the next
  // one built if that number has passed.
  function automatic void apply_codeword_errors(ref logic [9:0] symbols[CW_SYMBOLS], ref bit hit[CW_SYMBOLS]);
    int count;
    int low;
    int high;
    int symbol;
    logic [63:0] random;
    for (int e = 0; e < error_symbols[PORT].size(); e++) begin
      if (error_codeword[PORT][e] > codewords_built) continue;
      count = error_symbols[PORT][e];
      symbol = error_burst_start[PORT][e];
      low = error_block_low[PORT][e];
      high = error_block_high[PORT][e];
      error_symbols[PORT].delete(e);
      error_burst_start[PORT].delete(e);
      error_block_low[PORT].delete(e);
      error_block_high[PORT].delete(e);
      error_codeword[PORT].delete(e);
      random = mix64(64'(codewords_built) ^ (64'(PORT) << 40) ^ 64'hC0DE);
      for (int n = 0; n < count; n++) begin
        random = mix64(random);
        if (symbol < 0) begin
          do begin
            random = mix64(random);
            position_in_range(low, high, random, symbol);
          end while (hit[symbol]);
          flip_symbol(symbols, hit, symbol, random);
          symbol = -1;
        end else begin
          flip_symbol(symbols, hit, symbol + n, random);
        end
      end
      return;
    end
  endfunction

  function automatic void position_in_range(int low, int high, logic [63:0] random, output int symbol);
    int first;
    int last;
    first = (257 * low) / 10;
    last = high >= 19 ? CW_SYMBOLS - 1 : (257 * high + 256) / 10;
    symbol = first + int'(random[47:16] % (last - first + 1));
  endfunction

  function automatic void flip_symbol(ref logic [9:0] symbols[CW_SYMBOLS], ref bit hit[CW_SYMBOLS],
                                      input int symbol, input logic [63:0] random);
    logic [9:0] pattern;
    pattern = random[9:0];
    if (pattern == 0) pattern = 10'h155;
    symbols[symbol] = symbols[symbol] ^ pattern;
    hit[symbol] = 1'b1;
  endfunction

  // PACKET SOURCE
  function automatic int length_of(int index);
    for (int i = 0; i < unacked_index.size(); i++) if (unacked_index[i] == index) return unacked_length[i];
    if (index == packet_index) return packet_length;
    return peer[PORT].length_fixed > 0 ? peer[PORT].length_fixed : random_length(tag, index);
  endfunction

  function automatic void start_packet(int index, int length, logic [11:0] tseq, bit replay);
    sent_tseq[PORT][index] = int'(tseq);
    for (int i = 0; i < length; i++) packet_flits[i] = packet_flit(tag, index, i, length);
    seal_packet(packet_flits, length, tseq, r_seq);
    packet_length = length;
    packet_position = 0;
    packet_index = index;
    packet_active = 1'b1;
    packet_is_replay = replay;
    ack_owed = 1'b0;
    last_head_cycle = core_cycle;
  endfunction

  function automatic bit slot_allows_head(int codeword, int block);
    if (slot_codeword[PORT].size() == 0) return 1'b1;
    if (codeword > slot_codeword[PORT][0] || (codeword == slot_codeword[PORT][0] && block >= slot_block[PORT][0])) begin
      void'(slot_codeword[PORT].pop_front());
      void'(slot_block[PORT].pop_front());
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void next_block(int codeword, int block, output bit is_data, output logic [255:0] flit,
                                     output int index, output int flit_number, output bit is_replay);
    int length;
    bit send_control;
    logic [3:0] control_kind;
    is_data = 1'b0;
    flit = '0;
    index = -1;
    flit_number = 0;
    is_replay = 1'b0;
    send_control = 1'b0;
    control_kind = TYPE_ACK;

    if (idle_after_marker > 0) begin
      idle_after_marker--;
      return;
    end

    if (!packet_active) begin
      check_timer();

      if (peer[PORT].link_state == LINK_HOLD && core_cycle >= hold_end) peer[PORT].link_state = LINK_WAIT;
      if (peer[PORT].force_init) begin
        send_control = 1'b1;
        control_kind = TYPE_INIT;
      end else if (peer[PORT].link_state != LINK_RUN) begin
        if (init_now || core_cycle - last_init_cycle >= peer[PORT].init_interval) begin
          send_control = 1'b1;
          control_kind = TYPE_INIT;
        end
      end else if (init_answer_owed) begin
        send_control = 1'b1;
        control_kind = TYPE_INIT;
      end else if (idle_gap_left > 0) begin
        idle_gap_left--;
      end else if (replay_owed && unacked_index.size() > 0) begin
        replay_owed = 1'b0;
        send_position = 0;
        peer[PORT].replays_started++;
        timer_start = core_cycle;
        timer_running = 1'b1;
        start_packet(unacked_index[0], unacked_length[0], unacked_tseq[0], 1'b1);
        send_position = 1;
      end else if (send_position < unacked_index.size()) begin
        start_packet(unacked_index[send_position], unacked_length[send_position],
                     unacked_tseq[send_position], 1'b1);
        send_position++;
      end else if (peer[PORT].traffic_enable && peer[PORT].packets_to_send != 0 && unacked_index.size() < peer[PORT].window_limit
                   && slot_allows_head(codeword, block)) begin
        length = peer[PORT].length_fixed > 0 ? peer[PORT].length_fixed : random_length(tag, peer[PORT].next_index);
        if (unacked_index.size() == 0) begin
          timer_running = 1'b1;
          timer_start = core_cycle;
        end
        unacked_index.push_back(peer[PORT].next_index);
        unacked_length.push_back(length);
        unacked_tseq.push_back(next_tseq);
        send_position = unacked_index.size();
        start_packet(peer[PORT].next_index, length, next_tseq, 1'b0);
        peer[PORT].next_index++;
        next_tseq = seq_add(next_tseq, 1);
        if (peer[PORT].packets_to_send > 0) peer[PORT].packets_to_send--;
        peer[PORT].packets_sent++;
      end else if ((ack_owed && core_cycle - last_head_cycle >= peer[PORT].ack_delay)
                   || core_cycle - last_ack_cycle >= peer[PORT].ack_interval) begin
        send_control = 1'b1;
        control_kind = TYPE_ACK;
      end
    end

    if (send_control) begin
      if (control_kind == TYPE_INIT) begin
        if (peer[PORT].force_init) flit = control_flit(TYPE_INIT, r_seq, peer[PORT].force_seen, peer[PORT].force_run);
        else if (peer[PORT].link_state == LINK_RUN) flit = control_flit(TYPE_INIT, r_seq, 1'b1, 1'b1);
        else flit = control_flit(TYPE_INIT, r_seq, peer[PORT].link_state == LINK_SEEN, 1'b0);
        peer[PORT].force_init = 1'b0;
        if (peer[PORT].init_a_loss && !flit[36]) begin
          peer[PORT].init_a_loss = 1'b0;
          init_loss_block = block;
        end
        if (peer[PORT].link_state == LINK_RUN && flit[37]) design_restarting = 1'b0;
        init_answer_owed = 1'b0;
        init_now = 1'b0;
        last_init_cycle = core_cycle;
        peer[PORT].inits_sent++;
      end else begin
        flit = control_flit(TYPE_ACK, r_seq, 1'b0, 1'b0);
        ack_owed = 1'b0;
        last_ack_cycle = core_cycle;
        peer[PORT].acks_only_sent++;
        if (peer[PORT].drop_ack_only_tx > 0) begin
          peer[PORT].drop_ack_only_tx--;
          return;
        end
      end
      is_data = 1'b1;
      return;
    end

    if (packet_active) begin
      is_data = 1'b1;
      flit = packet_flits[packet_position];
      index = packet_index;
      flit_number = packet_position;
      is_replay = packet_is_replay;
      packet_position++;
      if (packet_position == packet_length) begin
        packet_active = 1'b0;
        idle_gap_left = peer[PORT].gap_blocks;
      end
    end
  endfunction

  function automatic void check_timer();
    if (!timer_running || unacked_index.size() == 0) begin
      timer_running = 1'b0;
      return;
    end
    if (core_cycle - timer_start >= peer[PORT].replay_timeout) begin
      replay_owed = 1'b1;
      timer_start = core_cycle;
    end
  endfunction

  // LINK CONTROL
  function automatic void link_reset_state();
    peer[PORT].link_state = LINK_HOLD;
    hold_end = core_cycle + peer[PORT].init_interval;
    init_answer_owed = 1'b0;
    init_now = 1'b1;
    last_init_cycle = core_cycle;
    next_tseq = '0;
    unacked_index.delete();
    unacked_length.delete();
    unacked_tseq.delete();
    send_position = 0;
    replay_owed = 1'b0;
    timer_running = 1'b0;
    r_exp = '0;
    r_seq = 12'hFFF;
    ack_owed = 1'b0;
  endfunction

  // The far end restarts its link layer. Packets it had not seen acknowledged
  // are gone, so the crossbar model is told which indices may be missing.
  task automatic restart_link();
    if (unacked_index.size() > 0) begin
      peer_lost_first[PORT] = unacked_index[0];
      peer_lost_last[PORT] = unacked_index[unacked_index.size() - 1];
    end
    if (packet_active && !packet_is_replay && packet_index > peer_lost_last[PORT]) begin
      peer_lost_last[PORT] = packet_index;
      if (peer_lost_first[PORT] < 0) peer_lost_first[PORT] = packet_index;
    end
    packet_active = 1'b0;
    rx_resync = 1'b1;
    link_reset_state();
  endtask

  task automatic start();
    tag = stream_tag(0, PORT, 0);
    peer[PORT].next_index = 0;
    scrambler = 58'h2AA_5555_3333_0F0F;
    codewords_built = 0;
    for (int l = 0; l < 4; l++) begin
      lane_bits_pushed[l] = 0;
      lane_words_sent[l] = 0;
    end
    link_reset_state();
    peer[PORT].link_state = LINK_WAIT;
    lanes_running = 1'b1;
  endtask

  // Our end restarted: renumber what is not acknowledged from 0 and send again.
  function automatic void renumber_unacked();
    for (int i = 0; i < unacked_tseq.size(); i++) unacked_tseq[i] = 12'(i);
    next_tseq = 12'(unacked_tseq.size());
    send_position = 0;
    timer_running = unacked_index.size() > 0;
    timer_start = core_cycle;
    if (unacked_index.size() > 0) peer[PORT].replays_started++;
  endfunction

  // RECEIVE SIDE
  function automatic void take_ack(logic [11:0] ack);
    bit progress;
    logic [11:0] last_sent;
    progress = 1'b0;
    last_sent = seq_add(next_tseq, -1);
    if (seq_diff(ack, last_sent) > 0) fail($sformatf("ack %0d beyond the last sent T-Seq %0d", ack, last_sent));
    while (unacked_index.size() > 0 && seq_diff(ack, unacked_tseq[0]) >= 0) begin
      void'(unacked_index.pop_front());
      void'(unacked_length.pop_front());
      void'(unacked_tseq.pop_front());
      if (send_position > 0) send_position--;
      progress = 1'b1;
    end
    if (progress) begin
      timer_start = core_cycle;
      timer_running = unacked_index.size() > 0;
    end
  endfunction

  // The link start of the link protocol specification, from the far end.
  function automatic void take_init(logic seen, logic run);
    if (playback[PORT]) return;
    peer[PORT].rx_inits++;
    if (seen && run) peer[PORT].rx_inits_run++;
    if (!seen && core_cycle - last_rx_init_cycle < peer[PORT].init_spacing_min)
      peer[PORT].init_spacing_min = int'(core_cycle - last_rx_init_cycle);
    if (!seen) last_rx_init_cycle = core_cycle;
    $display("port %0d peer @%0d: INIT Seen %0d Run %0d received in state %0d", PORT, core_cycle, seen, run,
             peer[PORT].link_state);
    case (peer[PORT].link_state)
      LINK_HOLD: ;
      LINK_WAIT, LINK_SEEN: begin
        if (!seen) begin
          restart_receive();
          if (peer[PORT].link_state == LINK_WAIT) init_now = 1'b1;
          peer[PORT].link_state = LINK_SEEN;
        end else begin
          peer[PORT].link_state = LINK_RUN;
          if (!run) init_answer_owed = 1'b1;
        end
      end
      default: begin
        if (!seen) begin
          restart_receive();
          renumber_unacked();
          init_answer_owed = 1'b1;
          design_restarting = 1'b1;
        end else if (!run) begin
          init_answer_owed = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void restart_receive();
    r_exp = '0;
    r_seq = 12'hFFF;
    rx_gap = 1'b0;
    rx_resync = 1'b1;
  endfunction

  function automatic void take_packet();
    logic [255:0] head;
    logic [11:0] tseq;
    int length;
    int index;
    int epoch;
    bit content_good;
    if (playback[PORT]) return;
    head = rx_flits[0];
    tseq = head[19:8];
    length = int'(head[35:32]);
    index = int'(head[95:64]);
    epoch = int'(head[111:96]);

    content_good = 1'b1;
    for (int i = 0; i < length; i++)
      if (!payload_matches(rx_flits[i], head[127:96], index, i, length)) content_good = 1'b0;
    if (head[127:112] != {8'hA5, 4'd1, 4'(PORT)}) content_good = 1'b0;
    if (!content_good) begin
      fail($sformatf("packet T-Seq %0d index %0d epoch %0d has wrong content", tseq, index, epoch));
      return;
    end

    take_ack(head[31:20]);

    if (tseq == r_exp) begin
      if (rx_resync && epoch == peer[PORT].rx_expect_epoch && index < peer[PORT].rx_expect_index) begin
        peer[PORT].rx_expect_index = index;
      end
      rx_resync = 1'b0;
      if (epoch != peer[PORT].rx_expect_epoch) begin
        if (epoch > peer[PORT].rx_expect_epoch && index == 0) begin
          peer[PORT].rx_expect_epoch = epoch;
          peer[PORT].rx_expect_index = 0;
        end
      end
      if (epoch != peer[PORT].rx_expect_epoch || index != peer[PORT].rx_expect_index)
        fail($sformatf("accepted T-Seq %0d carries crossbar packet %0d.%0d, expected %0d.%0d",
                       tseq, epoch, index, peer[PORT].rx_expect_epoch, peer[PORT].rx_expect_index));
      peer[PORT].rx_expect_index = index + 1;
      peer[PORT].rx_accepted++;
      r_seq = tseq;
      r_exp = seq_add(tseq, 1);
      if (rx_gap && seq_diff(r_exp, rx_gap_seq) > 0) rx_gap = 1'b0;
      ack_owed = 1'b1;
    end else if (seq_diff(tseq, r_exp) < 0) begin
      if (epoch == peer[PORT].rx_expect_epoch && index >= peer[PORT].rx_expect_index)
        fail($sformatf("stale T-Seq %0d carries crossbar packet %0d not yet accepted", tseq, index));
      peer[PORT].rx_stale++;
      ack_owed = 1'b1;
    end else begin
      if (!rx_gap) fail($sformatf("T-Seq %0d ahead of R_Exp %0d with nothing lost", tseq, r_exp));
      peer[PORT].rx_ahead++;
      ack_owed = 1'b1;
    end
  endfunction

  function automatic void receive_flit(logic [255:0] flit);
    logic [1:0] ht;
    ht = flit[1:0];
    if (ht == HT_HEAD || ht == HT_CONTROL) begin
      if (rx_in_packet) fail("head inside an open packet on pcs_tx");
      rx_in_packet = 1'b0;
      if (!head_crc_good(flit)) begin
        fail("bad CRC-H on pcs_tx");
        return;
      end
      if (ht == HT_CONTROL) begin
        if (flit[35:32] != 4'd1 || flit[19:8] != 12'd0) fail("control flit with Len or T-Seq set");
        if (flit[7:4] != TYPE_INIT && flit[37:36] != 2'b00) fail("ACK flit with Seen or Run set");
        if (flit[47:38] != 10'd0) fail("control flit with reserved bits set");
        if (flit[7:4] == TYPE_ACK) begin
          peer[PORT].rx_acks_only++;
          if (peer[PORT].drop_ack_only_rx > 0) begin
            peer[PORT].drop_ack_only_rx--;
            return;
          end
          if (peer[PORT].link_state == LINK_RUN) take_ack(flit[31:20]);
        end else if (flit[7:4] == TYPE_INIT) begin
          if (peer[PORT].drop_init_rx > 0) begin
            peer[PORT].drop_init_rx--;
            return;
          end
          take_init(flit[36], flit[37]);
        end else begin
          fail($sformatf("control flit of type %0d", flit[7:4]));
        end
        return;
      end
      if (flit[7:4] != TYPE_DATA || flit[35:32] < 3) fail("data head with a bad type or length");
      rx_in_packet = 1'b1;
      rx_flits[0] = flit;
      rx_count = 1;
      rx_dropping = peer[PORT].drop_packets_rx > 0;
      return;
    end

    if (!rx_in_packet) begin
      fail("body or tail outside a packet on pcs_tx");
      return;
    end
    if (rx_count >= 15) begin
      fail("packet longer than 15 flits on pcs_tx");
      rx_in_packet = 1'b0;
      return;
    end
    rx_flits[rx_count] = flit;
    rx_count++;
    if (ht == HT_TAIL) begin
      rx_in_packet = 1'b0;
      if (rx_count != int'(rx_flits[0][35:32])) begin
        fail($sformatf("packet of %0d flits with Len %0d on pcs_tx", rx_count, rx_flits[0][35:32]));
        return;
      end
      seal_check();
      count_flits();
      if (rx_dropping) begin
        peer[PORT].drop_packets_rx--;
        rx_dropping = 1'b0;
        if (!rx_gap) rx_gap_seq = rx_flits[0][19:8];
        rx_gap = 1'b1;
        return;
      end
      if (design_restarting && peer[PORT].link_state == LINK_RUN)
        fail("numbered packet from the design before its link start was answered");
      // numbered packets are dropped unacknowledged while the link is not running
      if (peer[PORT].link_state != LINK_RUN) begin
        peer[PORT].rx_before_run++;
        return;
      end
      take_packet();
    end
  endfunction

  // The first copy of each crossbar packet counts apart from its replays.
  function automatic void count_flits();
    int index;
    int epoch;
    index = int'(rx_flits[0][95:64]);
    epoch = int'(rx_flits[0][111:96]);
    peer[PORT].rx_data_flits += rx_count;
    if (epoch > rx_newest_epoch) begin
      rx_newest_epoch = epoch;
      rx_newest_index = -1;
    end
    if (epoch == rx_newest_epoch && index > rx_newest_index) begin
      rx_newest_index = index;
      peer[PORT].rx_first_flits += rx_count;
    end
  endfunction

  function automatic void seal_check();
    logic [255:0] copy[16];
    for (int i = 0; i < 16; i++) copy[i] = rx_flits[i];
    seal_packet(copy, rx_count, rx_flits[0][19:8], rx_flits[0][31:20]);
    if (copy[rx_count - 1][255:224] != rx_flits[rx_count - 1][255:224]) fail("bad CRC-P on pcs_tx");
  endfunction

  // TRANSMIT PCS AND RECEIVER, CORE CLOCK
  always @(negedge core_clk) begin
    logic pulse;
    pulse = 1'b0;

    if (peer[PORT].restart_link) begin
      peer[PORT].restart_link = 1'b0;
      restart_link();
    end
    if (peer[PORT].restart_stream) begin
      peer[PORT].restart_stream = 1'b0;
      restart_stream();
    end
    peer[PORT].unacked = unacked_index.size();
    peer[PORT].codewords_built = codewords_built;
    if (!core_rst_n || (xbar[PORT].quiesced && !peer[PORT].pcs_through_disable)) begin
      pcs_fifo.delete();
      pcs_credits_out = 0;
      pcs_return_owed = 0;
      pcs_grant_left = pcs_depth;
      pcs_reset_wait = grant_delay;
      pcs_was_reset = 1'b1;
      if (rx_in_packet) rx_in_packet = 1'b0;
    end else if (pcs_was_reset) begin
      if (pcs_valid) begin
        if (pcs_credits_out <= 0) fail("pcs_tx flit without a credit");
        pcs_credits_out--;
        pcs_fifo.push_back(pcs_flit);
      end

      pcs_rate += 25;
      if (pcs_rate >= 72) begin
        pcs_rate -= 72;
        if (pcs_fifo.size() > 0) begin
          receive_flit(pcs_fifo.pop_front());
          pcs_return_owed++;
        end
      end

      if (pcs_reset_wait > 0) pcs_reset_wait--;
      else if (pcs_grant_left > 0) begin
        pcs_grant_left--;
        pulse = 1'b1;
      end else if (pcs_return_owed > 0) begin
        pcs_return_owed--;
        pulse = 1'b1;
      end
      if (pulse) pcs_credits_out++;
    end
    pcs_credit <= pulse;
  end

  initial begin
    void'($value$plusargs("pcs_depth=%d", pcs_depth));
    pcs_credit = 1'b0;
    pcs_was_reset = 1'b0;
    pcs_rate = 0;
    packet_active = 1'b0;
    packet_index = -1;
    rx_newest_epoch = 0;
    rx_newest_index = -1;
    init_loss_block = -1;
    design_restarting = 1'b0;
    last_rx_init_cycle = -100000;
    last_ack_cycle = 0;
    last_head_cycle = 0;
  end

endmodule
