package tb_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int FLIT_W = 256;
  localparam int SEQ_MOD = 4096;
  localparam int CW_SYMBOLS = 528;
  localparam int MSG_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = 14;
  localparam int BLOCKS_PER_CW = 20;
  localparam int LANE_BITS_PER_CW = 1320;
  localparam int MARKER_PERIOD = 4096;

  localparam logic [1:0] HT_BODY = 2'b00;
  localparam logic [1:0] HT_HEAD = 2'b01;
  localparam logic [1:0] HT_TAIL = 2'b10;
  localparam logic [1:0] HT_CONTROL = 2'b11;

  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_ACK = 4'd1;
  localparam logic [3:0] TYPE_INIT = 4'd2;

  localparam logic [63:0] AM_SYNC = 64'hA5F0_C33C_965A_0FF0;
  localparam logic [39:0] AM_TAIL = 40'h5A_C3A5_3C0F;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_ACK_INTERVAL = 12'h00C;
  localparam logic [11:0] REG_PORT_STATUS = 12'h010;

  localparam int P_CONTROL = 'h00;
  localparam int P_STATUS = 'h01;
  localparam int P_CW_CORRECTED = 'h02;
  localparam int P_CW_UNCORRECTABLE = 'h03;
  localparam int P_SYMBOLS_CORRECTED = 'h04;
  localparam int P_CW_DROPPED = 'h05;
  localparam int P_LOST_BLOCKS_A = 'h06;
  localparam int P_LOST_BLOCKS_B = 'h07;
  localparam int P_CRCH_ERRORS_A = 'h08;
  localparam int P_CRCH_ERRORS_B = 'h09;
  localparam int P_CRCP_ERRORS_A = 'h0A;
  localparam int P_CRCP_ERRORS_B = 'h0B;
  localparam int P_PACKETS_A = 'h0C;
  localparam int P_PACKETS_B = 'h0D;
  localparam int P_STALE_DISCARDS = 'h0E;
  localparam int P_BYPASS_DROPS = 'h0F;
  localparam int P_ERROR_TAILS = 'h10;
  localparam int P_ALIGN_LOSSES = 'h11;
  localparam int P_FIFO_OVERFLOWS = 'h12;
  localparam int P_CORR_GATE_CYCLES = 'h13;
  localparam int P_R_EXP = 'h14;

  localparam int T_TX_PACKETS = 'h00;
  localparam int T_REPLAYS = 'h01;
  localparam int T_REPLAYED_FLITS = 'h02;
  localparam int T_ACKS_SENT = 'h03;
  localparam int T_INITS_SENT = 'h04;
  localparam int T_LINK_RESTARTS = 'h05;
  localparam int T_RETRY_GATE_CYCLES = 'h06;
  localparam int T_T_SEQ = 'h07;
  localparam int T_ACKED = 'h08;
  localparam int T_STATE = 'h09;

  function automatic logic [11:0] port_reg(int port, int word);
    return 12'(12'h100 + 12'h100 * port + 4 * word);
  endfunction

  function automatic logic [11:0] tx_reg(int port, int word);
    return 12'(12'h500 + 12'h100 * port + 4 * word);
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic logic [11:0] seq_add(logic [11:0] a, int b);
    return 12'(int'(a) + b);
  endfunction

  // a - b as a signed distance within the window
  function automatic int seq_diff(logic [11:0] a, logic [11:0] b);
    int d;
    d = (int'(a) - int'(b)) & 4095;
    if (d >= 2048) d = d - 4096;
    return d;
  endfunction

  // GF(2^10)
  int gf_exp[2048];
  int gf_log[1024];
  int gen_poly[15];
  int gen_log[15];                           // -1 for a zero coefficient

  function automatic void gf_init();
    int x;
    x = 1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 1023] = x;
      gf_log[x] = i;
      x = x << 1;
      if (x & 1024) x = x ^ 'h409;
    end
    gf_exp[2046] = gf_exp[1];
    gf_exp[2047] = gf_exp[2];
    gf_log[0] = 0;

    // generator: product of (x - alpha^j), j = 0..13, gen_poly[i] is the x^i coefficient
    for (int i = 0; i < 15; i++) gen_poly[i] = 0;
    gen_poly[0] = 1;
    for (int j = 0; j < 14; j++) begin
      for (int i = j + 1; i > 0; i--) gen_poly[i] = gen_poly[i - 1] ^ gf_mul(gen_poly[i], gf_exp[j]);
      gen_poly[0] = gf_mul(gen_poly[0], gf_exp[j]);
    end
    for (int i = 0; i < 15; i++) gen_log[i] = gen_poly[i] == 0 ? -1 : gf_log[gen_poly[i]];
  endfunction

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // Systematic encoder, symbol 0 is the highest-order coefficient.
  function automatic void rs_encode(ref logic [9:0] sym[CW_SYMBOLS]);
    int parity[14];
    int feedback;
    int log_feedback;
    for (int i = 0; i < 14; i++) parity[i] = 0;
    for (int s = 0; s < MSG_SYMBOLS; s++) begin
      feedback = int'(sym[s]) ^ parity[13];
      if (feedback == 0) begin
        for (int i = 13; i > 0; i--) parity[i] = parity[i - 1];
        parity[0] = 0;
      end else begin
        log_feedback = gf_log[feedback];
        for (int i = 13; i > 0; i--)
          parity[i] = parity[i - 1] ^ (gen_log[i] < 0 ? 0 : gf_exp[log_feedback + gen_log[i]]);
        parity[0] = gen_log[0] < 0 ? 0 : gf_exp[log_feedback + gen_log[0]];
      end
    end
    for (int i = 0; i < 14; i++) sym[MSG_SYMBOLS + i] = 10'(parity[13 - i]);
  endfunction

  // syndrome j of a codeword, zero for every j on a valid codeword
  function automatic int rs_syndrome(ref logic [9:0] sym[CW_SYMBOLS], input int j);
    int acc;
    acc = 0;
    for (int s = 0; s < CW_SYMBOLS; s++) acc = gf_mul(acc, gf_exp[j]) ^ int'(sym[s]);
    return acc;
  endfunction

  // CRC
  function automatic logic [15:0] crc16_head(logic [47:0] fields);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 48; i++) begin
      if (crc[15] ^ fields[i]) crc = (crc << 1) ^ 16'h1021;
      else crc = crc << 1;
    end
    return crc;
  endfunction

  int crc32_table[256];

  function automatic void crc_init();
    logic [31:0] crc;
    for (int v = 0; v < 256; v++) begin
      crc = 32'(v) << 24;
      for (int i = 0; i < 8; i++) begin
        if (crc[31]) crc = (crc << 1) ^ 32'h04C1_1DB7;
        else crc = crc << 1;
      end
      crc32_table[v] = int'(crc);
    end
  endfunction

  // Bits go in bit 0 first, so each byte enters the table reversed.
  function automatic logic [31:0] crc32_bytes(logic [31:0] crc, logic [255:0] data, int bytes);
    logic [7:0] in_byte;
    logic [7:0] reversed;
    for (int b = 0; b < bytes; b++) begin
      in_byte = data[8 * b +: 8];
      reversed = {<<{in_byte}};
      crc = (crc << 8) ^ 32'(crc32_table[crc[31:24] ^ reversed]);
    end
    return crc;
  endfunction

  // HASHED CONTENT
  function automatic logic [63:0] mix64(logic [63:0] seed);
    logic [63:0] z;
    z = seed + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // The stream tag names the source of a packet: direction, port and epoch.
  function automatic logic [31:0] stream_tag(int direction, int port, int epoch);
    return {8'hA5, 4'(direction), 4'(port), 16'(epoch)};
  endfunction

  function automatic logic [255:0] payload_bits(logic [31:0] tag, int index, int flit);
    logic [255:0] bits;
    logic [63:0] seed;
    seed = {tag, 32'(index)} ^ {40'h0, 8'(flit), 16'h5A5A};
    for (int w = 0; w < 4; w++) bits[64 * w +: 64] = mix64(seed ^ (64'(w) << 56));
    return bits;
  endfunction

  function automatic logic [1:0] packet_vc(logic [31:0] tag, int index);
    logic [63:0] h;
    h = mix64({tag, 32'(index)} ^ 64'h1234_0000_0000_0000);
    return h[1:0];
  endfunction

  function automatic int random_length(logic [31:0] tag, int index);
    logic [63:0] h;
    h = mix64({tag, 32'(index)} ^ 64'h0000_7777_0000_0000);
    return 3 + int'(h[15:0] % 13);
  endfunction

  // Flit i of a packet with T-Seq, Ack and both CRCs left zero. The head
  // payload carries the tag and index so that a receiver can name any copy.
  function automatic logic [255:0] packet_flit(logic [31:0] tag, int index, int flit, int length);
    logic [255:0] bits;
    bits = payload_bits(tag, index, flit);
    if (flit == 0) begin
      bits[1:0] = HT_HEAD;
      bits[3:2] = packet_vc(tag, index);
      bits[7:4] = TYPE_DATA;
      bits[47:8] = '0;
      bits[35:32] = 4'(length);
      bits[63:48] = '0;
      bits[95:64] = 32'(index);
      bits[127:96] = tag;
    end else if (flit == length - 1) begin
      bits[1:0] = HT_TAIL;
      bits[255:224] = '0;
    end else begin
      bits[1:0] = HT_BODY;
    end
    return bits;
  endfunction

  // Fill T-Seq, Ack, CRC-H and CRC-P of a whole packet.
  function automatic void seal_packet(ref logic [255:0] flits[16], input int length,
                                      input logic [11:0] tseq, input logic [11:0] ack);
    logic [31:0] crc;
    flits[0][19:8] = tseq;
    flits[0][31:20] = ack;
    flits[0][63:48] = crc16_head(flits[0][47:0]);
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 1; i++) crc = crc32_bytes(crc, flits[i], 32);
    crc = crc32_bytes(crc, flits[length - 1], 28);
    flits[length - 1][255:224] = crc;
  endfunction

  function automatic logic [255:0] control_flit(logic [3:0] kind, logic [11:0] ack, logic seen, logic run);
    logic [255:0] bits;
    bits = '0;
    bits[1:0] = HT_CONTROL;
    bits[7:4] = kind;
    bits[31:20] = ack;
    bits[35:32] = 4'd1;
    bits[36] = seen;
    bits[37] = run;
    bits[63:48] = crc16_head(bits[47:0]);
    return bits;
  endfunction

  function automatic logic head_crc_good(logic [255:0] flit);
    return flit[63:48] == crc16_head(flit[47:0]);
  endfunction

  // Compare every payload bit of a received flit with the expected one.
  function automatic logic payload_matches(logic [255:0] got, logic [31:0] tag, int index,
                                           int flit, int length);
    logic [255:0] want;
    want = packet_flit(tag, index, flit, length);
    if (flit == 0) return got[255:64] == want[255:64] && got[7:0] == want[7:0]
                          && got[35:32] == want[35:32] && got[47:36] == 12'h0;
    if (flit == length - 1) return got[223:0] == want[223:0];
    return got == want;
  endfunction

  // BENCH TIME
  longint core_cycle;                        // rising core edges so far
  int     grant_delay = 4;                   // cycles from the end of core reset to a neighbour's first credit

  // LATENCY RECORDS
  longint head_ready_cycle[PORTS][int];      // cycle in which the head's block was complete at the pins
  bit head_damaged[PORTS][int];              // the head's block was hit on the line

  // PEER CONTROL AND RESULTS
  typedef struct {
    bit  traffic_enable;
    int  packets_to_send;                    // -1 for no limit
    int  length_fixed;                       // 0 for random lengths
    int  gap_blocks;                         // idle blocks after each packet
    int  window_limit;
    int  replay_timeout;
    int  ack_delay;
    int  ack_interval;
    int  init_interval;
    bit  track_latency;
    int  drop_ack_only_tx;                   // ACK-only packets to lose on the lanes
    int  drop_ack_only_rx;                   // ACK-only packets from pcs_tx to lose
    int  drop_packets_rx;                    // data packets from pcs_tx to lose
    bit  restart_link;                       // request: the far end restarts its link layer
    bit  restart_stream;                     // request: the far end restarts its transmit PCS
    bit  pcs_through_disable;                // the transmit PCS credit loop restarts on core reset only, not on a quiesce
    bit  force_init;                         // request: send one INIT with the flags below
    bit  force_seen;
    bit  force_run;
    int  drop_init_rx;                       // INIT packets from pcs_tx to lose
    bit  init_a_loss;                        // the next INIT goes in a codeword that path A loses
    int  init_spacing_min;                   // closest INITs seen on pcs_tx, in cycles
    int  link_state;
    int  next_index;
    int  packets_sent;
    int  unacked;
    int  replays_started;
    int  acks_only_sent;
    int  inits_sent;
    int  rx_accepted;
    int  rx_stale;
    int  rx_ahead;
    int  rx_data_flits;
    int  rx_first_flits;
    int  rx_acks_only;
    int  rx_inits;
    int  rx_inits_run;
    int  rx_before_run;
    int  rx_expect_epoch;
    int  rx_expect_index;
    int  injected_codewords_corrected;
    int  injected_codewords_uncorrectable;
    int  injected_symbols;
    int  injected_bit_errors;
    longint codewords_built;
    longint words_sent;                      // lane words driven on each lane since the start
    int  data_blocks;
    int  idle_blocks;
    int  errors;
  } peer_state_t;

  peer_state_t peer[PORTS];

  // lane word in which the stream's first marker starts, by physical lane
  longint marker_lane_word[PORTS][4];

  // Line errors for one codeword each: symbol count, burst start symbol (-1
  // for random places), the block range that random errors fall in, and the
  // number of the codeword that they hit.
  int error_symbols[PORTS][$];
  int error_burst_start[PORTS][$];
  int error_block_low[PORTS][$];
  int error_block_high[PORTS][$];
  int error_codeword[PORTS][$];

  // Single bit flips in the first copy of a packet: packet index, flit number
  // (negative counts back from the tail) and bit of its 257-bit block, or -1
  // to turn the block into an idle group.
  int bit_error_index[PORTS][$];
  int bit_error_flit[PORTS][$];
  int bit_error_bit[PORTS][$];

  // Head slots of a sparse schedule (codeword, block), used when not empty.
  int slot_codeword[PORTS][$];
  int slot_block[PORTS][$];

  // CROSSBAR CONTROL AND RESULTS
  typedef struct {
    int  rx_grant;                           // credits granted after a reset, at least 16
    bit  rx_return_enable;
    bit  rx_hold_open;                       // return a packet's credits only after its tail
    int  rx_return_period;
    int  rx_return_delay;                    // cycles from a flit to the return of its credit, 0 for at once
    int  rx_return_min;                      // random return delay range, used when rx_return_max is above 0
    int  rx_return_max;
    int  rx_stall_chance;                    // return stalls started per 10,000 cycles
    int  rx_stall_min;
    int  rx_stall_max;
    int  rx_stall_request;                   // cycles of a return stall to start at once
    int  rx_stalls;
    longint rx_stall_cycles;
    longint rx_seed;
    int  rx_release_wait;                    // cycles from the end of a quiesce to the first grant, -1 for grant_delay
    bit  rx_quiet_check;                     // a flit while the port is quiesced is an error
    int  rx_head_credits_min;                // fewest credits held at a head since the bench cleared it
    int  rx_heads;                           // heads taken since the bench cleared the count
    bit  quiesced;
    bit  tx_enable;
    int  tx_packets_left;                    // -1 for no limit
    int  tx_length_fixed;
    int  tx_flit_gap;                        // at least 2
    int  tx_packet_gap;
    int  tx_pause_at_flit;
    int  tx_pause_cycles;
    longint tx_start_cycle;                  // no head before this cycle
    bit  measure_latency;
    bit  window_open;
    int  good_packets;
    int  good_flits;
    int  flits;
    int  error_tails;
    int  duplicates_after_reset;
    longint window_flits;
    longint worst_bypass;
    longint worst_corrected;
    int  bypass_heads;
    int  corrected_heads;
    int  expect_index;
    bit  rx_in_packet;
    int  rx_open_index;
    int  rx_credits_out;
    int  tx_credits;
    int  tx_credits_max;
    int  tx_epoch;
    int  tx_next_index;
    int  tx_sent_packets;
    int  tx_sent_flits;
    bit  tx_in_packet;
    longint tx_last_head_cycle;
    int  errors;
  } xbar_state_t;

  xbar_state_t xbar[PORTS];

  // most codeword buffer entries in use, by port, -1 while no probe is bound
  int buffer_peak[PORTS];

  // REFERENCE VECTORS
  localparam int VECTOR_WORDS = 8192;
  localparam int VECTOR_LINES = 4096;

  bit          playback[PORTS];              // the port plays a vector stream instead of the peer's own
  logic [31:0] vector_lane[PORTS][4][VECTOR_WORDS];
  longint      vector_word_cycle[PORTS][4][VECTOR_WORDS];
  logic [327:0] vector_xbar[PORTS][VECTOR_LINES];
  int          vector_summary[PORTS][16];

  // T-Seq that each packet index carried when the peer last numbered it
  int sent_tseq[PORTS][int];

  // CROSS-MODEL RECORDS
  // Packets that a peer restart threw away before they were acknowledged. The
  // crossbar model accepts a jump over them.
  int peer_lost_first[PORTS];
  int peer_lost_last[PORTS];

  function automatic void tables_init();
    gf_init();
    crc_init();
    for (int p = 0; p < PORTS; p++) begin
      peer_lost_first[p] = -1;
      peer_lost_last[p] = -1;
      peer[p] = '{default: 0};
      peer[p].packets_to_send = -1;
      peer[p].window_limit = 1024;
      peer[p].replay_timeout = 1400;
      peer[p].ack_delay = 24;
      peer[p].ack_interval = 600;
      peer[p].init_interval = 300;
      peer[p].init_spacing_min = 1 << 30;
      xbar[p] = '{default: 0};
      xbar[p].rx_grant = 32;
      xbar[p].rx_return_enable = 1'b1;
      xbar[p].rx_return_period = 1;
      xbar[p].rx_release_wait = -1;
      xbar[p].rx_head_credits_min = 1 << 30;
      xbar[p].tx_packets_left = -1;
      xbar[p].tx_flit_gap = 2;
      xbar[p].tx_pause_at_flit = -1;
      xbar[p].tx_last_head_cycle = -1;
      buffer_peak[p] = -1;
    end
  endfunction

endpackage
