module xbar_model #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_valid,
  input  logic [255:0] rx_flit,
  input  logic         rx_error,
  output logic         rx_credit,
  output logic         tx_valid,
  output logic [255:0] tx_flit,
  input  logic         tx_credit
);

  import tb_pkg::*;

  // RECEIVE STATE
  int          rx_grant_left;
  int          rx_return_owed;
  int          rx_held;                      // credits kept back while a packet is open
  longint      rx_return_due[$];             // cycles at which delayed returns fall due
  int          rx_return_timer;
  int          rx_stall_left;
  longint      rx_draws;
  int          rx_wait;
  bit          rx_was_reset;
  logic [255:0] rx_flits[16];
  bit          rx_in_window[16];             // the flit came inside the measuring window
  int          rx_count;
  longint      rx_head_cycle;
  bit          resync;                       // after our end restarted, take the next packet as the start
  int          last_good_index;

  // VECTOR CHECKS
  int          vector_position;
  int          vector_head_position;
  bit          vector_closing;
  bit          vector_good;

  // TRANSMIT STATE
  logic [31:0] tx_tag;
  int          tx_position;
  int          tx_length;
  int          tx_wait;
  longint      tx_last_flit_cycle;
  bit          held;                         // in reset or quiesced last cycle

  function automatic void fail(string message);
    xbar[PORT].errors++;
    $display("ERROR port %0d crossbar @%0d: %s", PORT, core_cycle, message);
  endfunction

  // A value from low to high, drawn from the port's seed.
  function automatic int rx_draw(int low, int high);
    logic [63:0] value;
    rx_draws++;
    value = mix64(mix64(64'(xbar[PORT].rx_seed)) ^ 64'(rx_draws));
    return low + int'(value[47:16] % (high - low + 1));
  endfunction

  function automatic void return_later(int credits);
    repeat (credits) rx_return_due.push_back(core_cycle + rx_draw(xbar[PORT].rx_return_min, xbar[PORT].rx_return_max));
  endfunction

  // RECEIVE CHECKS
  // A forwarded copy may carry damage until its tail: it is checked on the fly
  // for form only, and in full when it ends without the error flag.
  function automatic void open_packet(logic [255:0] flit);
    rx_flits[0] = flit;
    rx_in_window[0] = xbar[PORT].window_open;
    rx_count = 1;
    rx_head_cycle = core_cycle;
    xbar[PORT].rx_in_packet = 1'b1;
    xbar[PORT].rx_open_index = int'(flit[95:64]);
    if (flit[1:0] != HT_HEAD) fail($sformatf("packet starts with HT %b", flit[1:0]));
    if (!head_crc_good(flit)) fail("forwarded head with a bad CRC-H");
    if (flit[35:32] < 3) fail("forwarded head with Len below 3");
  endfunction

  function automatic void close_packet(bit error_flag);
    logic [255:0] head;
    logic [31:0] crc;
    int length;
    int index;
    longint latency;
    if (xbar[PORT].rx_return_max > 0) return_later(rx_held);
    else rx_return_owed += rx_held;
    rx_held = 0;
    xbar[PORT].rx_in_packet = 1'b0;
    head = rx_flits[0];
    length = int'(head[35:32]);
    index = int'(head[95:64]);
    if (error_flag) begin
      xbar[PORT].error_tails++;
      return;
    end

    if (rx_count != length) begin
      fail($sformatf("packet %0d ended after %0d of %0d flits without the error flag", index, rx_count, length));
      return;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 1; i++) crc = crc32_bytes(crc, rx_flits[i], 32);
    crc = crc32_bytes(crc, rx_flits[length - 1], 28);
    if (crc != rx_flits[length - 1][255:224]) fail($sformatf("packet %0d delivered with a bad CRC-P", index));
    if (head[127:96] != stream_tag(0, PORT, 0)) fail($sformatf("packet %0d delivered with a wrong tag", index));
    for (int i = 0; i < length; i++)
      if (!payload_matches(rx_flits[i], head[127:96], index, i, length))
        fail($sformatf("flit %0d of delivered packet %0d differs from what the peer sent", i, index));
    for (int i = 1; i < length; i++)
      if (rx_flits[i][1:0] != (i == length - 1 ? HT_TAIL : HT_BODY))
        fail($sformatf("flit %0d of delivered packet %0d has HT %b", i, index, rx_flits[i][1:0]));
    if (sent_tseq[PORT].exists(index) && int'(head[19:8]) != sent_tseq[PORT][index])
      fail($sformatf("packet %0d delivered with T-Seq %0d, the peer now numbers it %0d", index, head[19:8],
                     sent_tseq[PORT][index]));

    if (resync) begin
      if (index > last_good_index + 1)
        fail($sformatf("after the restart packet %0d arrived first, %0d was the last before it", index, last_good_index));
      xbar[PORT].duplicates_after_reset += last_good_index + 1 - index;
      xbar[PORT].expect_index = index;
      resync = 1'b0;
    end
    if (index != xbar[PORT].expect_index && peer_lost_first[PORT] >= 0 && xbar[PORT].expect_index >= peer_lost_first[PORT]
        && index == peer_lost_last[PORT] + 1 && xbar[PORT].expect_index <= peer_lost_last[PORT] + 1)
      xbar[PORT].expect_index = index;
    if (index != xbar[PORT].expect_index)
      fail($sformatf("good packet %0d delivered, expected %0d", index, xbar[PORT].expect_index));
    xbar[PORT].expect_index = index + 1;
    last_good_index = index;
    xbar[PORT].good_packets++;
    xbar[PORT].good_flits += length;
    for (int i = 0; i < length; i++) if (rx_in_window[i]) xbar[PORT].window_flits++;

    // a head whose block was hit on the line can only come whole by the corrected path
    if (xbar[PORT].measure_latency && head_ready_cycle[PORT].exists(index)) begin
      latency = rx_head_cycle - head_ready_cycle[PORT][index];
      if (head_damaged[PORT].exists(index)) begin
        xbar[PORT].corrected_heads++;
        if (latency > xbar[PORT].worst_corrected) xbar[PORT].worst_corrected = latency;
      end else begin
        xbar[PORT].bypass_heads++;
        if (latency > xbar[PORT].worst_bypass) xbar[PORT].worst_bypass = latency;
      end
    end
  endfunction

  function automatic void take_flit(logic [255:0] flit, logic error_flag);
    if (xbar[PORT].rx_credits_out <= 0) fail("xbar_rx flit without a credit");

    // The pulse driven half a cycle ago cannot have reached the decision.
    // Credits held are those granted since the last reset or quiesce.
    if (!xbar[PORT].rx_in_packet && !vector_good && !vector_closing) begin
      xbar[PORT].rx_heads++;
      if (xbar[PORT].rx_credits_out - int'(rx_credit) < xbar[PORT].rx_head_credits_min)
        xbar[PORT].rx_head_credits_min = xbar[PORT].rx_credits_out - int'(rx_credit);
      if (xbar[PORT].rx_credits_out - int'(rx_credit) < 16)
        fail($sformatf("head sent while the design held at most %0d credits",
                       xbar[PORT].rx_credits_out - int'(rx_credit)));
    end
    xbar[PORT].rx_credits_out--;
    if (xbar[PORT].rx_hold_open) rx_held++;
    else if (xbar[PORT].rx_return_max > 0) return_later(1);
    else if (xbar[PORT].rx_return_delay > 0) rx_return_due.push_back(core_cycle + xbar[PORT].rx_return_delay);
    else rx_return_owed++;
    xbar[PORT].flits++;

    if (error_flag && flit[1:0] != HT_TAIL) fail("error flag on a flit that is not a tail");

    if (playback[PORT]) begin
      take_vector_flit(flit, error_flag);
      return;
    end

    if (!xbar[PORT].rx_in_packet) begin
      open_packet(flit);
      return;
    end
    if (flit[1:0] == HT_HEAD || flit[1:0] == HT_CONTROL) begin
      fail($sformatf("head inside open packet %0d", xbar[PORT].rx_open_index));
      open_packet(flit);
      return;
    end
    if (rx_count >= 16) begin
      fail($sformatf("packet %0d runs past 16 flits", xbar[PORT].rx_open_index));
      xbar[PORT].rx_in_packet = 1'b0;
      return;
    end
    rx_flits[rx_count] = flit;
    rx_in_window[rx_count] = xbar[PORT].window_open;
    rx_count++;
    if (error_flag || flit[1:0] == HT_TAIL) close_packet(error_flag);
  endfunction

  // VECTOR CHECKS
  // A good packet's head may also start a closed copy in front of it, which is
  // only known at the error tail: the list is then read again from that head.
  function automatic void take_vector_flit(logic [255:0] flit, logic error_flag);
    logic [327:0] line;
    int kind;
    longint ready;
    longint latency;

    if (vector_closing) begin
      if (flit[1:0] == HT_HEAD || flit[1:0] == HT_CONTROL) fail("head inside a copy being closed");
      if (error_flag) begin
        vector_closing = 1'b0;
        rx_return_owed += rx_held;
        rx_held = 0;
        xbar[PORT].error_tails++;
      end else if (flit[1:0] == HT_TAIL) begin
        fail("damaged copy ended without the error flag");
        vector_closing = 1'b0;
      end
      return;
    end

    if (vector_good) begin
      line = vector_xbar[PORT][vector_position];
      if (error_flag && vector_summary[PORT][7] != 0 && flit[1:0] == HT_TAIL) begin
        vector_good = 1'b0;
        vector_position = vector_head_position;
        xbar[PORT].error_tails++;
        return;
      end
      if (line[327:324] != 4'd1 || line[255:0] != flit || error_flag) begin
        fail($sformatf("flit %0d of the expected list differs (kind %0d, error flag %0d)", vector_position,
                       line[327:324], error_flag));
        vector_good = 1'b0;
        return;
      end
      vector_position++;
      if (flit[1:0] == HT_TAIL) begin
        vector_good = 1'b0;
        xbar[PORT].good_packets++;
        xbar[PORT].good_flits += vector_position - vector_head_position;
      end
      return;
    end

    forever begin
      line = vector_xbar[PORT][vector_position];
      kind = int'(line[327:324]);
      if (kind == 3 && line[255:0] != flit) vector_position++;
      else break;
    end
    if (kind == 0) begin
      fail("flit after the end of the expected list");
      return;
    end
    if (line[255:0] != flit || error_flag) begin
      fail($sformatf("head differs from line %0d of the expected list", vector_position));
      return;
    end

    if (xbar[PORT].measure_latency && (line[323:320] == 4'd1 || line[323:320] == 4'd2)) begin
      ready = 0;
      for (int p = 0; p < 4; p++)
        if (vector_word_cycle[PORT][p][line[256 + 16 * p +: 16]] > ready) ready = vector_word_cycle[PORT][p][line[256 + 16 * p +: 16]];
      latency = core_cycle - ready;
      if (line[323:320] == 4'd1) begin
        xbar[PORT].bypass_heads++;
        if (latency > xbar[PORT].worst_bypass) xbar[PORT].worst_bypass = latency;
      end else begin
        xbar[PORT].corrected_heads++;
        if (latency > xbar[PORT].worst_corrected) xbar[PORT].worst_corrected = latency;
      end
    end

    vector_head_position = vector_position;
    vector_position++;
    if (kind == 1) vector_good = 1'b1;
    else vector_closing = 1'b1;
  endfunction

  function automatic bit vector_done();
    return vector_xbar[PORT][vector_position][327:324] == 4'd0 && !vector_good && !vector_closing;
  endfunction

  // TRANSMIT
  function automatic logic [255:0] next_tx_flit();
    logic [255:0] flit;
    flit = packet_flit(tx_tag, xbar[PORT].tx_next_index, tx_position, tx_length);
    tx_position++;
    if (tx_position == tx_length) begin
      xbar[PORT].tx_in_packet = 1'b0;
      xbar[PORT].tx_next_index++;
      xbar[PORT].tx_sent_packets++;
      if (xbar[PORT].tx_packets_left > 0) xbar[PORT].tx_packets_left--;
      tx_wait = xbar[PORT].tx_packet_gap;
    end
    return flit;
  endfunction

  task automatic restart_epoch();
    xbar[PORT].tx_epoch++;
    tx_tag = stream_tag(1, PORT, xbar[PORT].tx_epoch);
    xbar[PORT].tx_next_index = 0;
    xbar[PORT].tx_in_packet = 1'b0;
  endtask

  // CORE CLOCK
  always @(negedge core_clk) begin
    logic pulse;
    logic send;
    bit stalled;
    logic [255:0] flit;
    pulse = 1'b0;
    send = 1'b0;
    flit = '0;

    if (!core_rst_n || xbar[PORT].quiesced) begin
      // The crossbar port shares our core reset, and a disabled port is
      // quiesced: an open packet is dropped and every credit loop restarts.
      if (!held) begin
        if (last_good_index >= 0) resync = 1'b1;
        if (xbar[PORT].tx_sent_packets > 0 || xbar[PORT].tx_in_packet) restart_epoch();
      end
      if (core_rst_n && xbar[PORT].quiesced && xbar[PORT].rx_quiet_check && rx_valid)
        fail("flit on xbar_rx while the crossbar port is quiesced");
      held = 1'b1;
      xbar[PORT].rx_in_packet = 1'b0;
      xbar[PORT].rx_credits_out = 0;
      rx_return_owed = 0;
      rx_return_due.delete();
      rx_held = 0;
      rx_stall_left = 0;
      rx_grant_left = xbar[PORT].rx_grant;
      // After a quiesce alone the crossbar may grant as soon as it is released.
      rx_wait = core_rst_n && xbar[PORT].rx_release_wait >= 0 ? xbar[PORT].rx_release_wait : grant_delay;
      rx_was_reset = !core_rst_n || rx_was_reset;
      xbar[PORT].tx_credits = 0;
      xbar[PORT].tx_in_packet = 1'b0;
      tx_wait = 0;
    end else if (rx_was_reset) begin
      held = 1'b0;

      // receive
      if (rx_valid) take_flit(rx_flit, rx_error);
      else if (rx_error) fail("xbar_rx_error without a flit");
      for (int i = rx_return_due.size() - 1; i >= 0; i--)
        if (rx_return_due[i] <= core_cycle) begin
          rx_return_due.delete(i);
          rx_return_owed++;
        end

      // return stalls
      if (xbar[PORT].rx_stall_request > 0) begin
        if (xbar[PORT].rx_stall_request > rx_stall_left) rx_stall_left = xbar[PORT].rx_stall_request;
        xbar[PORT].rx_stalls++;
      end else if (rx_stall_left == 0 && xbar[PORT].rx_stall_chance > 0 && rx_draw(0, 9999) < xbar[PORT].rx_stall_chance) begin
        rx_stall_left = rx_draw(xbar[PORT].rx_stall_min, xbar[PORT].rx_stall_max);
        xbar[PORT].rx_stalls++;
      end
      xbar[PORT].rx_stall_request = 0;
      stalled = rx_stall_left > 0;
      if (stalled) begin
        rx_stall_left--;
        xbar[PORT].rx_stall_cycles++;
      end

      if (rx_wait > 0) begin
        rx_wait--;
      end else if (rx_grant_left > 0) begin
        rx_grant_left--;
        pulse = 1'b1;
      end else if (xbar[PORT].rx_return_enable && !stalled && rx_return_owed > 0) begin
        if (rx_return_timer > 0) rx_return_timer--;
        if (rx_return_timer == 0) begin
          rx_return_owed--;
          pulse = 1'b1;
          rx_return_timer = xbar[PORT].rx_return_period - 1;
        end
      end
      if (pulse) xbar[PORT].rx_credits_out++;

      // transmit
      if (tx_credit) begin
        xbar[PORT].tx_credits++;
        if (xbar[PORT].tx_credits > xbar[PORT].tx_credits_max) xbar[PORT].tx_credits_max = xbar[PORT].tx_credits;
        if (xbar[PORT].tx_credits > 256) fail("more than 256 transmit credits granted");
      end
      if (tx_wait > 0) tx_wait--;
      if (tx_wait == 0 && core_cycle - tx_last_flit_cycle >= xbar[PORT].tx_flit_gap) begin
        if (xbar[PORT].tx_in_packet && xbar[PORT].tx_pause_at_flit == tx_position && xbar[PORT].tx_pause_cycles > 0) begin
          tx_wait = xbar[PORT].tx_pause_cycles;
          xbar[PORT].tx_pause_cycles = 0;
        end else if (xbar[PORT].tx_in_packet && xbar[PORT].tx_credits > 0) begin
          send = 1'b1;
        end else if (!xbar[PORT].tx_in_packet && xbar[PORT].tx_enable && xbar[PORT].tx_packets_left != 0
                     && xbar[PORT].tx_credits >= 15 && core_cycle >= xbar[PORT].tx_start_cycle) begin
          xbar[PORT].tx_in_packet = 1'b1;
          tx_position = 0;
          tx_length = xbar[PORT].tx_length_fixed > 0 ? xbar[PORT].tx_length_fixed : random_length(tx_tag, xbar[PORT].tx_next_index);
          xbar[PORT].tx_last_head_cycle = core_cycle;
          send = 1'b1;
        end
      end
      if (send) begin
        flit = next_tx_flit();
        xbar[PORT].tx_credits--;
        xbar[PORT].tx_sent_flits++;
        if (core_cycle - tx_last_flit_cycle < 2) fail("crossbar model sent two flits within two cycles");
        tx_last_flit_cycle = core_cycle;
      end
    end

    rx_credit <= pulse;
    tx_valid <= send;
    tx_flit <= flit;
  end

  initial begin
    rx_credit = 1'b0;
    tx_valid = 1'b0;
    tx_flit = '0;
    rx_was_reset = 1'b0;
    held = 1'b0;
    vector_position = 0;
    vector_good = 1'b0;
    vector_closing = 1'b0;
    rx_return_timer = 0;
    rx_stall_left = 0;
    rx_draws = 0;
    last_good_index = -1;
    resync = 1'b0;
    tx_tag = stream_tag(1, PORT, 0);
    tx_last_flit_cycle = -10;
    tx_wait = 0;
  end

endmodule
