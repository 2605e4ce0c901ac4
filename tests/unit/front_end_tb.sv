// Unit testbench of the lane front end and both post-FEC paths.
module front_end_tb;
  import ananke_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam logic [63:0] AM_SYNC = 64'hA5F0_C33C_965A_0FF0;
  localparam int CW_BITS = RS_N * SYM_W;
  localparam int LANE_CW_BITS = CW_BITS / LANES;
  localparam int GROUPS = RS_N / 12;
  localparam int BUFFER_W = 2048;
  localparam int DATA = 0;
  localparam int IDLE = 1;
  localparam int BAD = 2;
  localparam int ABSENT = 3;

  // CLOCKS

  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  real        lane_half_period = 620.55;    // 805.66 MHz + 100 ppm

  always #444.4445 core_clk = ~core_clk;

  for (genvar p = 0; p < LANES; p++) begin : g_lane_clock
    initial begin
      #(173.0 * p + 37.0);
      forever #(lane_half_period) lane_clk[p] = ~lane_clk[p];
    end
  end

  // RESETS

  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;
  logic       core_rst;

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst)
  );

  // DESIGN UNDER TEST

  logic [3:0][31:0] lane_data;
  logic [3:0]       rd_enable;
  logic [3:0]       rd_rewind;
  logic [3:0]       rd_valid;
  logic [3:0][45:0] rd_word;
  logic [3:0]       fifo_empty;
  logic             fifo_flush;
  logic [3:0]       locked;
  logic [3:0]       overflow;

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    lane_rx u_lane (
      .lane_clk   (lane_clk[p]),
      .lane_rst_n (lane_rst_n[p]),
      .lane_data  (lane_data[p]),
      .core_clk   (core_clk),
      .core_rst   (core_rst),
      .rd_enable  (rd_enable[p]),
      .rd_rewind  (rd_rewind[p]),
      .rd_valid   (rd_valid[p]),
      .rd_word    (rd_word[p]),
      .fifo_empty (fifo_empty[p]),
      .flush      (fifo_flush),
      .locked     (locked[p]),
      .overflow   (overflow[p])
    );
  end

  logic         grp_valid;
  logic [119:0] grp_data;
  logic [5:0]   grp_index;
  logic         grp_marker;
  logic         align_lost;
  logic         aligned;

  lane_deskew u_deskew (
    .clk        (core_clk),
    .rst        (core_rst),
    .fifo_empty (fifo_empty),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .locked     (locked),
    .overflow   (overflow),
    .rd_enable  (rd_enable),
    .rd_rewind  (rd_rewind),
    .fifo_flush (fifo_flush),
    .grp_valid  (grp_valid),
    .grp_data   (grp_data),
    .grp_index  (grp_index),
    .grp_marker (grp_marker),
    .align_lost (align_lost),
    .aligned    (aligned)
  );

  logic [1:0]              check_valid;
  logic [1:0][FLIT_W-1:0]  check_flit;
  logic [1:0]              lost;
  logic [1:0]              bad_pulse;
  logic [1:0]              dropped_pulse;
  logic                    flag_a;
  logic                    gap_a;
  logic                    align_lost_a;

  post_fec u_pfec_a (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .group_valid         (grp_valid),
    .group_data          (grp_data),
    .group_index         (grp_index),
    .group_marker        (grp_marker),
    .group_uncorrectable (flag_a),
    .align_lost          (align_lost_a),
    .flit_to_check_valid (check_valid[0]),
    .flit_to_check       (check_flit[0]),
    .lost_block          (lost[0]),
    .count_bad_block     (bad_pulse[0]),
    .count_dropped_block (dropped_pulse[0])
  );

  post_fec u_pfec_b (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .group_valid         (grp_valid),
    .group_data          (grp_data),
    .group_index         (grp_index),
    .group_marker        (grp_marker),
    .group_uncorrectable (1'b0),
    .align_lost          (align_lost),
    .flit_to_check_valid (check_valid[1]),
    .flit_to_check       (check_flit[1]),
    .lost_block          (lost[1]),
    .count_bad_block     (bad_pulse[1]),
    .count_dropped_block (dropped_pulse[1])
  );

  // ERRORS

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0t: %s", $time, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // STREAM GENERATOR

  bit [CW_BITS-1:0] cw_book [int];
  bit [2*BLOCKS_PER_CW-1:0] kind_book [int];
  bit [FLIT_W-1:0]  flit_book [int];        // key: codeword * 20 + block
  int               corrupt_marker [int];   // key: codeword * 4 + logical lane
  int               false_lane [int];       // lane field sent by a logical lane at every marker
  int               gen_n;
  bit [57:0]        tx_history;
  int               serial = 0;

  // The transmitter's scrambler: s[i] = d[i] ^ s[i-39] ^ s[i-58], over the payloads in order.
  function automatic bit [FLIT_W-1:0] scramble(bit [FLIT_W-1:0] data, int keep_low);
    bit [FLIT_W+57:0] stream;
    bit [FLIT_W-1:0]  result;
    stream[57:0] = tx_history;
    for (int i = 0; i < FLIT_W; i++) begin
      if (i < keep_low) begin
        result[i] = data[i];
      end else begin
        result[i] = data[i] ^ stream[i + 19] ^ stream[i];
      end
      stream[58 + i] = result[i];
    end
    tx_history = stream[FLIT_W+57:FLIT_W];
    return result;
  endfunction

  function automatic void make_block(int n, int b, output bit [BLOCK_W-1:0] block, output int kind);
    int roll;
    bit [FLIT_W-1:0] data;
    bit [FLIT_W-1:0] scrambled;
    bit [3:0] flags;
    bit [3:0] code;
    roll = $urandom_range(0, 99);
    kind = roll < 76 ? DATA : (roll < 94 ? IDLE : BAD);
    for (int w = 0; w < FLIT_W / 32; w++) begin
      data[32*w +: 32] = $urandom;
    end
    if (kind == DATA) begin
      data[31:0] = serial;
      serial++;
      flit_book[n * BLOCKS_PER_CW + b] = data;
      scrambled = scramble(data, 0);
      block = {scrambled, 1'b1};
    end else begin
      flags = 4'd0;
      code = 4'h1;
      if (kind == IDLE) begin
        data = '0;
      end else if (roll % 2 == 0) begin
        flags = 4'($urandom_range(1, 15));
      end else begin
        code = 4'($urandom_range(2, 15));
      end
      data[7:0] = {4'd0, code};
      scrambled = scramble(data, 8);
      block = {scrambled[FLIT_W-1:8], code, flags, 1'b0};
    end
  endfunction

  function automatic void make_codeword(int n);
    bit [CW_BITS-1:0] cw;
    bit [2*BLOCKS_PER_CW-1:0] kinds;
    bit [119:0] marker;
    bit [BLOCK_W-1:0] block;
    int kind;
    bit is_marker;
    is_marker = n % MARKER_PERIOD == 0;
    for (int w = 0; w < CW_BITS / 32; w++) begin
      cw[32*w +: 32] = $urandom;
    end
    kinds = '1;
    if (is_marker) begin
      cw[0 +: 2 * BLOCK_W] = '0;
      for (int l = 0; l < LANES; l++) begin
        marker = {40'h5A_C3A5_3C0F, ~8'(l), 8'(l), AM_SYNC};
        if (false_lane.exists(l)) begin
          marker[79:64] = {~8'(false_lane[l]), 8'(false_lane[l])};
        end
        if (corrupt_marker.exists(n * 4 + l) && corrupt_marker[n * 4 + l] == 1) begin
          marker[17] = ~marker[17];
        end
        if (corrupt_marker.exists(n * 4 + l) && corrupt_marker[n * 4 + l] == 2) begin
          marker[79:64] = {~8'(l ^ 1), 8'(l ^ 1)};
        end
        if (corrupt_marker.exists(n * 4 + l) && corrupt_marker[n * 4 + l] == 3) begin
          marker[40] = ~marker[40];
        end
        for (int i = 0; i < 12; i++) begin
          cw[10 * (l + 4 * i) +: 10] = marker[10 * i +: 10];
        end
      end
    end
    for (int b = is_marker ? 2 : 0; b < BLOCKS_PER_CW; b++) begin
      make_block(n, b, block, kind);
      cw[BLOCK_W * b +: BLOCK_W] = block;
      kinds[2 * b +: 2] = 2'(kind);
    end
    cw_book[n] = cw;
    kind_book[n] = kinds;
    if (cw_book.exists(n - 64)) begin
      cw_book.delete(n - 64);
      kind_book.delete(n - 64);
      for (int b = 0; b < BLOCKS_PER_CW; b++) begin
        flit_book.delete((n - 64) * BLOCKS_PER_CW + b);
      end
    end
  endfunction

  // LANE DRIVERS

  int               perm [LANES];           // logical lane carried by each physical lane
  int               lane_cw [LANES];        // next codeword to queue on each lane
  bit [BUFFER_W-1:0] lane_buffer [LANES];
  int               lane_count [LANES];
  longint           sent_words [LANES];
  realtime          word_time [LANES][4096]; // when each of the last words sent reached the pins
  longint           cw_start [int];         // stream bit of a codeword's start, key codeword * 4 + physical lane
  int               align_points [$];       // codeword of each alignment

  function automatic void refill(int p);
    bit [LANE_CW_BITS-1:0] chunk;
    int s;
    while (gen_n <= lane_cw[p]) begin
      make_codeword(gen_n);
      gen_n++;
    end
    for (int k = 0; k < LANE_CW_BITS / SYM_W; k++) begin
      s = LANES * k + perm[p];
      chunk[SYM_W * k +: SYM_W] = cw_book[lane_cw[p]][SYM_W * s +: SYM_W];
    end

    // Decoys before the first marker: the sync pattern's first half alone on
    // lane 0, and the whole sync pattern with a bad lane field on lane 1.
    if (lane_cw[p] == MARKER_PERIOD - 2 && p == 0) begin
      chunk[611 +: 80] = {16'hFD02, ~AM_SYNC[63:32], AM_SYNC[31:0]};
    end
    if (lane_cw[p] == MARKER_PERIOD - 2 && p == 1) begin
      chunk[405 +: 80] = {16'h0102, AM_SYNC};
    end
    lane_buffer[p] = lane_buffer[p] | (BUFFER_W'(chunk) << lane_count[p]);
    cw_start[lane_cw[p] * 4 + p] = 32 * sent_words[p] + lane_count[p];
    cw_start.delete((lane_cw[p] - 64) * 4 + p);
    lane_count[p] += LANE_CW_BITS;
    lane_cw[p]++;
  endfunction

  // Inserting bits delays a lane; dropping bits advances it.
  function automatic void change_skew(int p, int bits);
    if (bits > 0) begin
      lane_buffer[p] = (lane_buffer[p] << bits) | BUFFER_W'($urandom);
      lane_count[p] += bits;
    end else begin
      while (lane_count[p] < -bits + 32) begin
        refill(p);
      end
      lane_buffer[p] = lane_buffer[p] >> -bits;
      lane_count[p] -= -bits;
    end
    for (int n = lane_cw[p] - 4; n < lane_cw[p]; n++) begin
      if (cw_start.exists(n * 4 + p)) begin
        cw_start[n * 4 + p] += bits;
      end
    end
  endfunction

  // LATENCY

  // From the time the last lane word holding a bit of the block reached the
  // pins to the edge that shows its flit, in core cycles.
  real latency_worst = 0.0;
  real latency_best = 1.0e9;
  real latency_settled = 0.0;               // worst from the third codeword after an alignment on

  function automatic void measure_latency(int n, int b);
    int last_bit;
    int last_symbol;
    int symbol;
    int bit_in_lane;
    longint word;
    realtime ready;
    real cycles;
    last_bit = BLOCK_W * b + BLOCK_W - 1;
    last_symbol = last_bit / SYM_W;
    ready = 0;
    for (int p = 0; p < LANES; p++) begin
      symbol = last_symbol - ((last_symbol - perm[p]) % LANES + LANES) % LANES;
      bit_in_lane = SYM_W * (symbol / LANES) + (symbol == last_symbol ? last_bit % SYM_W : SYM_W - 1);
      if (!cw_start.exists(n * 4 + p)) begin
        return;
      end
      word = (cw_start[n * 4 + p] + bit_in_lane) / 32;
      if (word_time[p][word % 4096] > ready) begin
        ready = word_time[p][word % 4096];
      end
    end
    cycles = ($realtime - ready) / 888.889;
    if (cycles > latency_worst) begin
      latency_worst = cycles;
    end
    if (align_points.size() > 0 && n >= align_points[align_points.size() - 1] + 2 && cycles > latency_settled) begin
      latency_settled = cycles;
    end
    if (cycles < latency_best) begin
      latency_best = cycles;
    end
  endfunction

  for (genvar p = 0; p < LANES; p++) begin : g_driver
    always @(posedge lane_clk[p]) begin
      if (lane_count[p] < 32) begin
        refill(p);
      end
      lane_data[p] <= lane_buffer[p][31:0];
      lane_buffer[p] = lane_buffer[p] >> 32;
      lane_count[p] -= 32;
      word_time[p][sent_words[p] % 4096] = $realtime;
      sent_words[p]++;
    end
  end

  // STAND-ALONE LANE

  // A second receiver on lane 0's pins with its own reset, read whenever it has
  // data and never flushed, so only its own handshake clears it after a reset.
  logic        solo_rst_n = 1'b0;
  logic        solo_valid;
  logic [45:0] solo_word;
  logic        solo_empty;
  logic        solo_locked;
  logic        solo_overflow;
  int          solo_tags = 0;
  int          solo_resets_in_flush = 0;    // core cycles that see the lane reset inside a flush handshake
  int          solo_words = 0;
  bit          solo_counting = 1'b0;

  lane_rx u_solo (
    .lane_clk   (lane_clk[0]),
    .lane_rst_n (solo_rst_n),
    .lane_data  (lane_data[0]),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .rd_enable  (1'b1),
    .rd_rewind  (1'b0),
    .rd_valid   (solo_valid),
    .rd_word    (solo_word),
    .fifo_empty (solo_empty),
    .flush      (1'b0),
    .locked     (solo_locked),
    .overflow   (solo_overflow)
  );

  // Marker tags must come exactly one marker period of words apart, the first
  // on the sync pattern, and the FIFO must never overflow.
  always @(posedge core_clk) begin
    if (u_solo.flush_state != 2'd0 && !core_rst && u_solo.lane_rst_core) begin
      solo_resets_in_flush++;
    end
    if (core_rst || !solo_rst_n) begin
      solo_counting = 1'b0;
    end else begin
      if (solo_overflow) begin
        fail("stand-alone lane overflowed");
      end
      if (solo_valid) begin
        solo_words++;
        if (solo_word[32]) begin
          solo_tags++;
          if (solo_word[31:0] != AM_SYNC[31:0] && solo_tags == 1) begin
            fail($sformatf("stand-alone lane tag on word %h", solo_word[31:0]));
          end
          if (solo_counting && solo_words != MARKER_PERIOD * LANE_CW_BITS / 32) begin
            fail($sformatf("stand-alone lane tags %0d words apart", solo_words));
          end
          solo_counting = 1'b1;
          solo_words = 0;
        end
      end
    end
  end

  // FLUSH AND REWIND CONTRACTS

  bit       flush_before = 1'b0;
  bit [3:0] rewind_before = '0;

  always @(posedge core_clk) begin
    if (flush_before && |rd_valid) begin
      fail("read data returned in the cycle after a flush");
    end
    if (|(rewind_before & rd_valid)) begin
      fail("read data returned in the cycle after a rewind");
    end
    flush_before = fifo_flush;
    rewind_before = rd_rewind;
  end

  // UNKNOWN VALUES

  // Checked in a four-state simulator; a two-state one sees no unknowns.
  bit started = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst && core_rst_n) begin
      started = 1'b1;
    end
    if (started && !core_rst) begin
      if ($isunknown({rd_enable, rd_rewind, rd_valid, fifo_empty, fifo_flush, locked, overflow})) begin
        fail("unknown value on a lane FIFO control");
      end
      if ($isunknown({grp_valid, align_lost, aligned}) || (grp_valid && $isunknown({grp_data, grp_index, grp_marker}))) begin
        fail("unknown value on the group outputs");
      end
      if ($isunknown({check_valid, lost, bad_pulse, dropped_pulse})) begin
        fail("unknown value on a post-FEC control output");
      end
      for (int path = 0; path < 2; path++) begin
        if (check_valid[path] && $isunknown(check_flit[path])) begin
          fail($sformatf("unknown flit on path %0d", path));
        end
      end
      if ($isunknown({solo_valid, solo_empty, solo_locked, solo_overflow}) || (solo_valid && $isunknown(solo_word))) begin
        fail("unknown value on the stand-alone lane");
      end
    end
  end

  // FIFO ACCOUNTING

  // A FIFO frees exactly the words consumed at its port, that is shown and not
  // rewound, counted from its last clear.
  bit [5:0] consumed [LANES];

  for (genvar p = 0; p < LANES; p++) begin : g_accounting
    always @(posedge core_clk) begin
      if (core_rst || g_lane[p].u_lane.lane_rst_core || g_lane[p].u_lane.flush_state == 2'd2) begin
        consumed[p] = '0;
      end else begin
        if (g_lane[p].u_lane.release_address != consumed[p]) begin
          fail($sformatf("lane %0d FIFO frees %0d words, %0d were consumed", p,
                         g_lane[p].u_lane.release_address, consumed[p]));
        end
        if (rd_valid[p] && !rd_rewind[p]) begin
          consumed[p]++;
        end
      end
    end
  end

  // GROUP CHECKER AND PATH MODEL

  bit          synced = 1'b0;
  int          track_n = 0;
  int          align_lost_count = 0;
  int          group_count = 0;
  localparam bit [1:0] DUE_FLIT = 2'd0;
  localparam bit [1:0] DUE_GAP = 2'd1;      // alignment lost
  localparam bit [1:0] DUE_BAD = 2'd2;
  localparam bit [1:0] DUE_DROPPED = 2'd3;

  bit [FLIT_W+1:0] expected [2][$];         // {reason, flit}
  int          expected_block [2][$];       // codeword * 20 + block, -1 for a gap
  bit [57:0]   rx_history [2];              // the receiver's descrambler, zero after reset
  bit          history_good [2];            // rx_history follows the line without a gap
  int          seen_bad [2];
  int          seen_dropped [2];
  int          seen_flits [2];
  int          seen_lost [2];
  bit [GROUPS-1:0] flags_seen;

  function automatic int block_first_group(int b);
    return (BLOCK_W * b) / 120;
  endfunction

  function automatic int block_last_group(int b);
    return (BLOCK_W * b + BLOCK_W - 1) / 120;
  endfunction

  // The first two groups after an alignment pass in physical lane order, because
  // the lane numbers come with the marker's third word.
  function automatic bit [119:0] expected_group(int n, int g, bit first);
    bit [119:0] data;
    data = cw_book[n][120 * g +: 120];
    if (first && g < 2) begin
      for (int j = 0; j < 12; j++) begin
        data[10 * j +: 10] = cw_book[n][10 * (12 * g + 4 * (j / 4) + perm[j % 4]) +: 10];
      end
    end
    return data;
  endfunction

  function automatic int current_codeword();
    if (!synced) begin
      return ((gen_n - 1) / MARKER_PERIOD) * MARKER_PERIOD;
    end
    return grp_index == 0 ? track_n + 1 : track_n;
  endfunction

  // Path A gets uncorrectable flags: whole codewords, the last message group
  // only, or one group, including the first group of the four-group blocks 7 and 14.
  function automatic bit flag_for(int n, int g);
    int pick;
    pick = (n * 73 + 11) % 40;
    return pick == 3 || (pick == 5 && g == 42) || (pick == 7 && g == 20) || (pick == 9 && g == 14) || (pick == 11 && g == 29);
  endfunction

  // Path A also gets a gap pulse, as from a dropped codeword, together with the
  // group that ends block 7.
  function automatic bit gap_for(int n, int g);
    return (n * 73 + 11) % 40 == 13 && g == 17;
  endfunction

  always_comb begin
    flag_a = grp_valid && flag_for(current_codeword(), int'(grp_index));
    gap_a = synced && grp_valid && gap_for(current_codeword(), int'(grp_index));
    align_lost_a = align_lost || gap_a;
  end

  // d[i] = s[i] ^ s[i-39] ^ s[i-58], the receiver's history standing before bit 0.
  function automatic bit [FLIT_W-1:0] descramble(bit [FLIT_W-1:0] line, bit [57:0] history);
    bit [FLIT_W+57:0] stream;
    bit [FLIT_W-1:0]  result;
    stream = {line, history};
    for (int i = 0; i < FLIT_W; i++) begin
      result[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
    end
    return result;
  endfunction

  // A gap leaves the history of the bits before it, so the next flit comes out
  // wrong in its first 58 bits; with no gap it must be the flit that was sent.
  function automatic void expect_block(int path, int kind, bit flagged, bit [FLIT_W-1:0] sent, bit [FLIT_W-1:0] line, int where);
    bit [FLIT_W-1:0] flit;
    if (flagged) begin
      expected[path].push_back({DUE_DROPPED, {FLIT_W{1'b0}}});
      expected_block[path].push_back(where);
    end else if (kind == BAD) begin
      expected[path].push_back({DUE_BAD, {FLIT_W{1'b0}}});
      expected_block[path].push_back(where);
    end else if (kind == DATA) begin
      flit = descramble(line, rx_history[path]);
      if (history_good[path] && flit != sent) begin
        fail($sformatf("bench descrambler gives %h for flit %0d", flit[31:0], sent[31:0]));
      end
      expected[path].push_back({DUE_FLIT, flit});
      expected_block[path].push_back(where);
    end
    rx_history[path] = line[FLIT_W-1:FLIT_W-58];
    history_good[path] = 1'b1;
  endfunction

  always @(posedge core_clk) begin
    int n;
    int g;
    int kind;
    bit flagged;
    bit [FLIT_W-1:0] sent;
    bit [FLIT_W-1:0] line;
    if (core_rst) begin
      synced <= 1'b0;
      expected[0].delete();
      expected[1].delete();
      expected_block[0].delete();
      expected_block[1].delete();
      history_good[0] = 1'b0;
      history_good[1] = 1'b0;
      rx_history[0] = '0;
      rx_history[1] = '0;
    end else begin
      if (align_lost) begin
        align_lost_count++;
        synced <= 1'b0;
        for (int path = 0; path < 2; path++) begin
          expected[path].push_back({DUE_GAP, {FLIT_W{1'b0}}});
          expected_block[path].push_back(-1);
          history_good[path] = 1'b0;
        end
        if (grp_valid) begin
          fail("group sent with align_lost");
        end
      end
      if (grp_valid) begin
        n = current_codeword();
        g = int'(grp_index);
        if (!synced) begin
          if (g != 0 || !grp_marker) begin
            fail($sformatf("first aligned group is index %0d, marker %0b", g, grp_marker));
          end
          align_points.push_back(n);
          $display("aligned at codeword %0d, time %0t", n, $time);
          synced <= 1'b1;
          flags_seen = '0;
        end else if (g != (group_count + 1) % GROUPS) begin
          fail($sformatf("group index %0d after %0d", g, group_count));
        end
        if (g == 0) begin
          flags_seen = '0;
        end
        track_n <= n;
        group_count = g;
        flags_seen[g] = flag_a;
        if (gap_a) begin
          expected[0].push_back({DUE_GAP, {FLIT_W{1'b0}}});
          expected_block[0].push_back(-1);
          history_good[0] = 1'b0;
        end
        if (!cw_book.exists(n)) begin
          fail($sformatf("codeword %0d not in the book", n));
        end else begin
          if (grp_marker != (n % MARKER_PERIOD == 0)) begin
            fail($sformatf("marker flag %0b on codeword %0d", grp_marker, n));
          end
          if (grp_data != expected_group(n, g, n == align_points[align_points.size() - 1])) begin
            fail($sformatf("codeword %0d group %0d data differs", n, g));
          end
          for (int b = 0; b < BLOCKS_PER_CW; b++) begin
            if (block_last_group(b) == g) begin
              kind = int'(kind_book[n][2 * b +: 2]);
              if (kind != ABSENT) begin
                flagged = 1'b0;
                for (int k = block_first_group(b); k <= g; k++) begin
                  flagged |= flags_seen[k];
                end
                sent = flit_book.exists(n * BLOCKS_PER_CW + b) ? flit_book[n * BLOCKS_PER_CW + b] : '0;
                line = cw_book[n][BLOCK_W * b + 1 +: FLIT_W];
                if (!gap_a) begin
                  expect_block(0, kind, flagged, sent, line, n * BLOCKS_PER_CW + b);
                end
                expect_block(1, kind, 1'b0, sent, line, n * BLOCKS_PER_CW + b);
              end
            end
          end
        end
      end
    end
  end

  // FLIT CHECKER

  always @(posedge core_clk) begin
    bit [FLIT_W+1:0] item;
    bit [1:0] due;
    int where;
    if (!core_rst) begin
      for (int path = 0; path < 2; path++) begin
        if (check_valid[path] && lost[path]) begin
          fail($sformatf("path %0d flit and lost block together", path));
        end
        seen_bad[path] += int'(bad_pulse[path]);
        seen_dropped[path] += int'(dropped_pulse[path]);
        if ((bad_pulse[path] || dropped_pulse[path]) && !lost[path]) begin
          fail($sformatf("path %0d counter pulse without a lost block", path));
        end
        if (check_valid[path] || lost[path]) begin
          if (expected[path].size() == 0) begin
            fail($sformatf("path %0d unexpected %s", path, lost[path] ? "lost block" : "flit"));
          end else begin
            item = expected[path].pop_front();
            where = expected_block[path].pop_front();
            due = item[FLIT_W+1:FLIT_W];
            if (lost[path]) begin
              seen_lost[path]++;
              if (due == DUE_FLIT) begin
                fail($sformatf("path %0d lost block where flit %0d was due", path, item[31:0]));
              end else if (bad_pulse[path] != (due == DUE_BAD) || dropped_pulse[path] != (due == DUE_DROPPED)) begin
                fail($sformatf("path %0d lost block counted bad %0b dropped %0b, reason %0d", path,
                               bad_pulse[path], dropped_pulse[path], due));
              end
            end else begin
              seen_flits[path]++;
              if (due != DUE_FLIT) begin
                fail($sformatf("path %0d flit %0d where a lost block was due", path, check_flit[path][31:0]));
              end else if (check_flit[path] != item[FLIT_W-1:0]) begin
                fail($sformatf("path %0d flit %0d differs from flit %0d", path, check_flit[path][31:0], item[31:0]));
              end else if (path == 1) begin
                measure_latency(where / BLOCKS_PER_CW, where % BLOCKS_PER_CW);
              end
            end
          end
        end
      end
    end
  end

  // SCENARIOS

  string test_name;
  int    seed;
  int    align_expected [$];
  int    align_lost_expected;
  bit    overflow_seen = 1'b0;

  int    flushes = 0;
  int    trail = 22;                        // the most a lane can trail by: 32 words less the pointer round trip

  always @(posedge core_clk) begin
    if (|overflow) begin
      overflow_seen = 1'b1;
    end
    if (fifo_flush) begin
      flushes++;
    end
  end

  task automatic wait_codeword(int n);
    while (lane_cw[0] < n) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_aligned(int count, int limit);
    while (align_points.size() < count) begin
      @(posedge core_clk);
      if (lane_cw[0] > limit) begin
        fail($sformatf("no alignment %0d by codeword %0d", count, limit));
        return;
      end
    end
  endtask

  task automatic pulse_lane_reset(int p);
    lane_rst_n[p] = 1'b0;
    #(9000.3);
    lane_rst_n[p] = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(17777.7);
    core_rst_n = 1'b1;
  endtask

  initial begin
    int skew;
    int swap;
    int temp;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "main";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("trail=%d", trail));
    void'($urandom(seed));

    // Draw again while the order is its own inverse, so that a transposed lane map fails.
    do begin
      for (int p = 0; p < LANES; p++) begin
        perm[p] = p;
      end
      for (int p = LANES - 1; p > 0; p--) begin
        swap = $urandom_range(0, p);
        temp = perm[p];
        perm[p] = perm[swap];
        perm[swap] = temp;
      end
    end while (perm[perm[0]] == 0 && perm[perm[1]] == 1 && perm[perm[2]] == 2 && perm[perm[3]] == 3);

    gen_n = MARKER_PERIOD - 3;
    tx_history = 58'({$urandom, $urandom});
    for (int p = 0; p < LANES; p++) begin
      lane_cw[p] = gen_n;
      skew = test_name == "overflow" ? $urandom_range(0, 31) : $urandom_range(0, 480);
      lane_buffer[p] = {$urandom, $urandom, $urandom, $urandom};
      lane_count[p] = skew;
      $display("physical lane %0d carries logical lane %0d, skew %0d bits", p, perm[p], skew);
    end

    case (test_name)
      "main": begin
        corrupt_marker[2 * MARKER_PERIOD * 4 + 1] = 1;
      end
      "overflow": begin
        change_skew(3, 45 * 32);
      end
      "lockloss": begin
        corrupt_marker[2 * MARKER_PERIOD * 4 + perm[2]] = 1;
        corrupt_marker[3 * MARKER_PERIOD * 4 + perm[2]] = 2;
        corrupt_marker[4 * MARKER_PERIOD * 4 + perm[2]] = 3;
      end
      "duplicate": begin
        false_lane[perm[3]] = perm[1];
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    #(20000.0);
    lane_rst_n = '1;
    solo_rst_n = 1'b1;
    #(3000.0);
    core_rst_n = 1'b1;

    case (test_name)
      "main": begin
        // lock and alignment on the first marker
        wait_aligned(1, MARKER_PERIOD + 8);
        wait_codeword(MARKER_PERIOD + 250);

        // core reset alone: lanes stay locked, realign at the next marker,
        // which is corrupted on one lane and still tagged by count; the
        // stand-alone lane is reset inside the handshake that follows
        pulse_core_reset();
        while (core_rst || u_solo.flush_state != 2'd1) begin
          @(posedge core_clk);
        end
        solo_rst_n = 1'b0;
        #(5000.0);
        solo_rst_n = 1'b1;
        wait_aligned(2, 2 * MARKER_PERIOD + 8);
        if (!(&locked)) begin
          fail("a lane lost lock on one bad marker");
        end
        wait_codeword(2 * MARKER_PERIOD + 100);

        // stand-alone lane reset alone, in mid-traffic
        solo_rst_n = 1'b0;
        #(5000.0);
        solo_rst_n = 1'b1;
        wait_codeword(2 * MARKER_PERIOD + 200);

        // lane reset alone with a new bit skew: relock and realign at marker 3
        pulse_lane_reset(2);
        change_skew(2, 77);
        wait_aligned(3, 3 * MARKER_PERIOD + 8);
        wait_codeword(3 * MARKER_PERIOD + 200);
        align_expected = '{MARKER_PERIOD, 2 * MARKER_PERIOD, 3 * MARKER_PERIOD};
        align_lost_expected = 1;

        // markers 1 and 3, and 2 unless this lane carries the corrupted marker 2
        if (solo_tags != (perm[0] == 1 ? 2 : 3)) begin
          fail($sformatf("stand-alone lane showed %0d marker tags", solo_tags));
        end
        if (solo_resets_in_flush == 0) begin
          fail("the stand-alone lane reset did not reach the core side inside the handshake");
        end
      end

      "overflow": begin
        // lane 3 trails by more than a FIFO: the hunt overflows and flushes;
        // lane 3 is then reset inside that flush handshake and comes back
        // trailing by nearly a FIFO
        while (!overflow_seen && lane_cw[0] < MARKER_PERIOD + 20) begin
          @(posedge core_clk);
        end
        if (!overflow_seen) begin
          fail("no overflow with a 45-word skew");
        end
        while (g_lane[3].u_lane.flush_state != 2'd1 && lane_cw[0] < MARKER_PERIOD + 20) begin
          @(posedge core_clk);
        end
        pulse_lane_reset(3);
        change_skew(3, -(45 - trail) * 32);
        if (aligned || align_points.size() != 0) begin
          fail("aligned with a 45-word skew");
        end
        wait_aligned(1, 2 * MARKER_PERIOD + 8);
        wait_codeword(2 * MARKER_PERIOD + 200);
        align_expected = '{2 * MARKER_PERIOD};
        align_lost_expected = 0;
      end

      "lockloss": begin
        // three bad markers in a row on one lane: lock holds after two, drops on the third
        wait_aligned(1, MARKER_PERIOD + 8);
        wait_codeword(3 * MARKER_PERIOD + 20);
        if (!(&locked) || align_lost_count != 0) begin
          fail("lock lost after two bad markers");
        end
        wait_codeword(4 * MARKER_PERIOD + 20);
        if (locked[2] || align_lost_count != 1) begin
          fail("lock kept after three bad markers");
        end
        wait_aligned(2, 5 * MARKER_PERIOD + 8);
        wait_codeword(5 * MARKER_PERIOD + 200);
        align_expected = '{MARKER_PERIOD, 5 * MARKER_PERIOD};
        align_lost_expected = 1;
      end

      "duplicate": begin
        // two lanes carry the same lane number: each alignment is lost at the
        // marker's third word
        wait_codeword(2 * MARKER_PERIOD + 20);
        if (flushes < 2 || aligned) begin
          fail($sformatf("%0d flushes with two lanes of one number", flushes));
        end
        align_expected = '{MARKER_PERIOD, 2 * MARKER_PERIOD};
        align_lost_expected = 2;
      end

      default: begin
      end
    endcase

    repeat (20) @(posedge core_clk);

    // RESULTS

    if (align_points != align_expected) begin
      fail($sformatf("aligned at %p, expected %p", align_points, align_expected));
    end
    if (align_lost_count != align_lost_expected) begin
      fail($sformatf("%0d align_lost pulses, expected %0d", align_lost_count, align_lost_expected));
    end
    for (int path = 0; path < 2; path++) begin
      if (expected[path].size() > 2) begin
        fail($sformatf("path %0d still owes %0d events", path, expected[path].size()));
      end
      $display("path %0d: %0d flits, %0d lost blocks (%0d bad, %0d dropped)", path,
               seen_flits[path], seen_lost[path], seen_bad[path], seen_dropped[path]);
    end
    if (test_name != "duplicate" && (seen_flits[1] < 1000 || seen_dropped[0] <= seen_dropped[1])) begin
      fail("too little traffic checked");
    end
    if (test_name != "duplicate") begin
      $display("FIGURE front_end_latency_cycles %.2f (best %.2f, %.2f from the third codeword after alignment), lane pins to the fan-out register on the bypass path",
               latency_worst, latency_best, latency_settled);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG

  initial begin
    #(2.5e9);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
