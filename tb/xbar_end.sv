module xbar_end #(
  parameter int PORT = 0,
  parameter int SOURCE_PORT = 1                // the port whose crossbar sends what arrives here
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

  // SETTINGS
  int          rx_grant = 48;
  int          rx_return_max = 3;            // cycles from a flit to its credit's return
  bit          rx_hold_open = 1'b0;          // a packet's credits return only after its tail
  int          tx_packets = 0;
  int          tx_length = 15;
  int          tx_gap_min = 2;               // cycles from one flit to the next
  int          tx_gap_max = 2;
  bit          tx_gap_per_packet = 1'b0;     // each packet draws its own largest gap up to tx_gap_max
  logic [63:0] random_state = 64'h1;

  // RESULTS
  int          errors;
  int          rx_flits;
  int          rx_good_packets;
  int          rx_error_tails;
  int          rx_credits_out;               // credits the design holds
  int          rx_short_cycles;              // cycles between packets with fewer than 16 credits held
  bit          rx_in_packet;
  int          tx_credits;                   // credits the design has granted and we hold
  int          tx_sent_packets;
  int          tx_sent_flits;
  bit          tx_in_packet;

  // RECEIVE STATE
  logic [255:0] rx_flits_open[16];
  int          rx_count;
  int          rx_expect_index;
  logic [11:0] rx_last_tseq;
  int          rx_grant_left;
  int          rx_wait;
  int          rx_held;
  int          rx_owed;
  int          rx_due[longint];              // credits to return in a given cycle
  bit          was_reset;

  // TRANSMIT STATE
  logic [31:0] tx_tag;
  int          tx_position;
  int          tx_packet_gap_max;
  longint      tx_next_cycle;

  function automatic void fail(string message);
    errors++;
    $display("ERROR port %0d crossbar @%0d: %s", PORT, core_cycle, message);
  endfunction

  function automatic int random_below(int limit);
    random_state = mix64(random_state);
    return int'(random_state[47:16] % limit);
  endfunction

  // RECEIVE CHECKS
  function automatic void close_packet(bit error_flag);
    logic [255:0] head;
    logic [31:0] crc;
    int length;
    int index;
    rx_in_packet = 1'b0;
    rx_owed += rx_held;
    rx_held = 0;
    if (error_flag) begin
      rx_error_tails++;
      return;
    end

    head = rx_flits_open[0];
    length = int'(head[35:32]);
    index = int'(head[95:64]);
    if (rx_count != length) begin
      fail($sformatf("packet %0d ended after %0d of %0d flits without the error flag", index, rx_count, length));
      return;
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 1; i++) crc = crc32_bytes(crc, rx_flits_open[i], 32);
    crc = crc32_bytes(crc, rx_flits_open[length - 1], 28);
    if (crc != rx_flits_open[length - 1][255:224]) fail($sformatf("packet %0d delivered with a bad CRC-P", index));
    if (head[127:96] != stream_tag(1, SOURCE_PORT, 0)) fail($sformatf("packet %0d delivered with a wrong tag", index));
    for (int i = 0; i < length; i++)
      if (!payload_matches(rx_flits_open[i], head[127:96], index, i, length))
        fail($sformatf("flit %0d of delivered packet %0d differs from what was sent", i, index));
    if (index != rx_expect_index) fail($sformatf("good packet %0d delivered, expected %0d", index, rx_expect_index));
    if (rx_good_packets > 0 && head[19:8] != seq_add(rx_last_tseq, 1))
      fail($sformatf("packet %0d carries T-Seq %0d after %0d", index, head[19:8], rx_last_tseq));
    rx_last_tseq = head[19:8];
    rx_expect_index = index + 1;
    rx_good_packets++;
  endfunction

  function automatic void take_flit(logic [255:0] flit, logic error_flag);
    if (rx_credits_out <= 0) fail("xbar_rx flit without a credit");
    // The pulse driven half a cycle ago cannot have reached the decision.
    if (!rx_in_packet && rx_credits_out - int'(rx_credit) < 16)
      fail($sformatf("head sent while the design held at most %0d credits", rx_credits_out - int'(rx_credit)));
    rx_credits_out--;
    rx_flits++;
    if (rx_hold_open) rx_held++;
    else rx_due[core_cycle + 1 + random_below(rx_return_max)] += 1;
    if (error_flag && flit[1:0] != HT_TAIL) fail("error flag on a flit that is not a tail");

    if (!rx_in_packet) begin
      if (flit[1:0] != HT_HEAD) fail($sformatf("packet starts with HT %b", flit[1:0]));
      if (!head_crc_good(flit)) fail("forwarded head with a bad CRC-H");
      rx_flits_open[0] = flit;
      rx_count = 1;
      rx_in_packet = 1'b1;
      return;
    end
    if (flit[1:0] == HT_HEAD || flit[1:0] == HT_CONTROL) fail("head inside an open packet");
    if (rx_count >= 16) begin
      fail("packet runs past 16 flits");
      rx_in_packet = 1'b0;
      return;
    end
    rx_flits_open[rx_count] = flit;
    rx_count++;
    if (error_flag || flit[1:0] == HT_TAIL) close_packet(error_flag);
  endfunction

  // CORE CLOCK
  always @(negedge core_clk) begin
    logic pulse;
    logic send;
    logic [255:0] flit;
    pulse = 1'b0;
    send = 1'b0;
    flit = '0;

    if (!core_rst_n) begin
      rx_in_packet = 1'b0;
      rx_credits_out = 0;
      rx_grant_left = rx_grant;
      rx_wait = grant_delay;
      rx_held = 0;
      rx_owed = 0;
      rx_due.delete();
      tx_credits = 0;
      tx_in_packet = 1'b0;
      was_reset = 1'b1;
    end else if (was_reset) begin
      // receive
      if (rx_valid) take_flit(rx_flit, rx_error);
      else if (rx_error) fail("xbar_rx_error without a flit");
      if (rx_due.exists(core_cycle)) begin
        rx_owed += rx_due[core_cycle];
        rx_due.delete(core_cycle);
      end
      if (rx_wait > 0) begin
        rx_wait--;
      end else if (rx_grant_left > 0) begin
        rx_grant_left--;
        pulse = 1'b1;
      end else if (rx_owed > 0) begin
        rx_owed--;
        pulse = 1'b1;
      end
      if (pulse) rx_credits_out++;
      if (!rx_in_packet && rx_credits_out < 16) rx_short_cycles++;

      // transmit
      if (tx_credit) begin
        tx_credits++;
        if (tx_credits > 256) fail("more than 256 transmit credits granted");
      end
      if (core_cycle >= tx_next_cycle && tx_sent_packets < tx_packets) begin
        if (tx_in_packet) begin
          if (tx_credits <= 0) fail("transmit credits ran out inside a packet");
          else send = 1'b1;
        end else if (tx_credits >= 15) begin
          tx_in_packet = 1'b1;
          tx_position = 0;
          tx_packet_gap_max = tx_gap_max;
          if (tx_gap_per_packet) tx_packet_gap_max = tx_gap_min + random_below(tx_gap_max - tx_gap_min + 1);
          send = 1'b1;
        end
      end
      if (send) begin
        flit = packet_flit(tx_tag, tx_sent_packets, tx_position, tx_length);
        tx_credits--;
        tx_sent_flits++;
        tx_position++;
        if (tx_position == tx_length) begin
          tx_in_packet = 1'b0;
          tx_sent_packets++;
        end
        tx_next_cycle = core_cycle + tx_gap_min + random_below(tx_packet_gap_max - tx_gap_min + 1);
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
    was_reset = 1'b0;
    rx_expect_index = 0;
    tx_tag = stream_tag(1, PORT, 0);
    tx_next_cycle = 0;
  end

endmodule
