module line_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pcs_valid,
  input  logic [255:0] pcs_flit,
  output logic         pcs_credit,
  output logic [3:0]   lane_clk,
  output logic [127:0] lane_data
);

  import tb_pkg::*;

  // SETTINGS
  string       name = "line";
  real         lane_period = 1.2411;
  real         lane_phase = 0.0;
  int          logical_of_physical[4] = '{0, 1, 2, 3};
  int          skew_bits[4] = '{0, 0, 0, 0};
  int          fifo_depth = 16;
  int          error_percent = 0;            // codewords hit, marker codewords excepted
  int          error_symbols_max = 7;
  logic [63:0] random_state = 64'h1;

  // RESULTS
  int          errors;
  longint      codewords;
  int          codewords_hit;
  int          symbols_hit;
  int          data_blocks_hit;              // blocks that carried a flit and took a symbol error
  int          flits_sent;
  int          fifo_peak;

  // TRANSMIT PCS BUFFER
  logic [255:0] fifo[$];
  int          credits_out;                  // credits the sender holds
  int          grant_left;
  int          grant_wait;
  int          return_owed;
  bit          was_reset = 1'b0;

  // LANE STREAM
  bit          lanes_running = 1'b0;
  bit          stream_on = 1'b0;
  logic [31:0] lane_queue[4][$];
  logic [63:0] lane_accumulator[4];
  int          lane_accumulated[4];
  logic [57:0] scrambler;                    // bit 0 is the latest scrambled bit
  int          idle_after_marker;

  // CODEWORD BEING SENT
  logic [5139:0] message;
  logic [9:0]  symbols[CW_SYMBOLS];
  logic [9:0]  error_pattern[CW_SYMBOLS];
  bit          block_data[20];
  int          symbol_index;
  int          decided_bits;
  int          blocks_decided;

  function automatic void fail(string message_text);
    errors++;
    $display("ERROR %s @%0d: %s", name, core_cycle, message_text);
  endfunction

  function automatic logic [63:0] next_random();
    random_state = mix64(random_state);
    return random_state;
  endfunction

  // LANE CLOCK AND WORDS
  // The four lanes share one recovered clock; skew comes from filler bits.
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

    initial word = '0;

    always @(negedge lane_clock) word <= next_lane_word(logical_of_physical[l]);

    assign lane_data[32 * l +: 32] = word;
  end

  function automatic logic [31:0] next_lane_word(int lane);
    if (!stream_on) return '0;
    while (lane_queue[lane].size() == 0) send_symbol();
    return lane_queue[lane].pop_front();
  endfunction

  function automatic void push_lane_bits(int lane, logic [31:0] bits, int count);
    lane_accumulator[lane] = lane_accumulator[lane] | (64'(bits) << lane_accumulated[lane]);
    lane_accumulated[lane] += count;
    if (lane_accumulated[lane] >= 32) begin
      lane_queue[lane].push_back(lane_accumulator[lane][31:0]);
      lane_accumulator[lane] = lane_accumulator[lane] >> 32;
      lane_accumulated[lane] -= 32;
    end
  endfunction

  // The stream starts with a marker codeword on every lane at once, each
  // lane then delayed by its filler bits.
  function automatic void start_stream();
    logic [63:0] filler;
    for (int l = 0; l < 4; l++) begin
      lane_queue[l].delete();
      lane_accumulator[l] = '0;
      lane_accumulated[l] = 0;
      filler = mix64(64'(l) ^ random_state);
      for (int b = 0; b < skew_bits[l]; b++) push_lane_bits(l, 32'(filler[b % 64]), 1);
    end
    scrambler = 58'h2AA_5555_3333_0F0F;
    codewords = 0;
    symbol_index = 0;
    idle_after_marker = 2;
    stream_on = 1'b1;
  endfunction

  // SCRAMBLER AND BLOCKS
  function automatic logic [63:0] scramble_payload(logic [63:0] data, bit control_group, logic [3:0] code);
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

  // CODEWORD STREAM
  // Each block is filled when its first symbol goes to the lanes, so a flit
  // leaves the buffer, and its credit returns, at its place on the line.
  function automatic void start_codeword();
    logic [119:0] marker;
    logic [63:0] random;
    int count;
    int position;

    message = '0;
    decided_bits = 0;
    blocks_decided = 0;
    for (int b = 0; b < 20; b++) block_data[b] = 1'b0;
    for (int s = 0; s < CW_SYMBOLS; s++) error_pattern[s] = '0;

    if (codewords % MARKER_PERIOD == 0) begin
      for (int l = 0; l < 4; l++) begin
        marker = {AM_TAIL, ~8'(l), 8'(l), AM_SYNC};
        for (int j = 0; j < 12; j++) message[10 * (4 * j + l) +: 10] = marker[10 * j +: 10];
      end
      decided_bits = 514;
      blocks_decided = 2;
      return;
    end

    random = next_random();
    if (int'(random[15:0] % 100) >= error_percent) return;
    count = 1 + int'(random[31:16] % error_symbols_max);
    for (int n = 0; n < count; n++) begin
      do begin
        random = next_random();
        position = int'(random[47:16] % CW_SYMBOLS);
      end while (error_pattern[position] != 0);
      error_pattern[position] = random[9:0] == 0 ? 10'h155 : random[9:0];
    end
    codewords_hit++;
    symbols_hit += count;
  endfunction

  function automatic void decide_block();
    int b;
    b = blocks_decided;
    if (idle_after_marker > 0) begin
      idle_after_marker--;
      message[257 * b +: 257] = idle_block();
    end else if (fifo.size() > 0) begin
      message[257 * b +: 257] = data_block(fifo.pop_front());
      block_data[b] = 1'b1;
      return_owed++;
      flits_sent++;
    end else begin
      message[257 * b +: 257] = idle_block();
    end
    blocks_decided++;
    decided_bits += 257;
  endfunction

  function automatic void count_data_hits();
    for (int b = 0; b < 20; b++) begin
      if (!block_data[b]) continue;
      for (int s = (257 * b) / 10; s <= (257 * b + 256) / 10; s++) begin
        if (error_pattern[s] != 0) begin
          data_blocks_hit++;
          break;
        end
      end
    end
  endfunction

  function automatic void send_symbol();
    logic [9:0] value;
    if (symbol_index == 0) start_codeword();
    if (symbol_index < MSG_SYMBOLS) begin
      while (decided_bits < 10 * symbol_index + 10) decide_block();
      value = message[10 * symbol_index +: 10];
    end else begin
      if (symbol_index == MSG_SYMBOLS) begin
        for (int s = 0; s < MSG_SYMBOLS; s++) symbols[s] = message[10 * s +: 10];
        rs_encode(symbols);
        count_data_hits();
      end
      value = symbols[symbol_index];
    end
    push_lane_bits(symbol_index % 4, 32'(value ^ error_pattern[symbol_index]), 10);
    symbol_index++;
    if (symbol_index == CW_SYMBOLS) begin
      symbol_index = 0;
      codewords++;
    end
  endfunction

  // CREDITS, CORE CLOCK
  always @(negedge core_clk) begin
    logic pulse;
    pulse = 1'b0;
    if (!core_rst_n) begin
      fifo.delete();
      credits_out = 0;
      return_owed = 0;
      grant_left = fifo_depth;
      grant_wait = grant_delay;
      was_reset = 1'b1;
    end else if (was_reset) begin
      if (pcs_valid) begin
        if (credits_out <= 0) fail("pcs_tx flit without a credit");
        credits_out--;
        if (fifo.size() >= fifo_depth) fail("pcs_tx flit into a full buffer");
        fifo.push_back(pcs_flit);
        if (fifo.size() > fifo_peak) fifo_peak = fifo.size();
      end
      if (grant_wait > 0) begin
        grant_wait--;
      end else if (grant_left > 0) begin
        grant_left--;
        pulse = 1'b1;
      end else if (return_owed > 0) begin
        return_owed--;
        pulse = 1'b1;
      end
      if (pulse) credits_out++;
    end
    pcs_credit <= pulse;
  end

  initial pcs_credit = 1'b0;

endmodule
