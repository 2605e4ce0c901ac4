// Unit testbench of the RS decoder against vectors from the golden model.
`timescale 1ps / 1ps

module rs_decoder_tb;
  import ananke_pkg::*;

  parameter int SYMBOLS = DEC_SYMBOLS;

  localparam int GROUPS = RS_N / BUF_SYMBOLS;
  localparam int LAST_MESSAGE_GROUP = (RS_K - 1) / BUF_SYMBOLS;
  localparam int RECORD = 1 + 2 * GROUPS;
  localparam int MAX_RECORDS = 160;
  // Last group in to group 2 out on an idle decoder: 20 cycles, the Chien steps until
  // groups 0 to 2 can leave one a cycle, one more for regrouping when a step is not one
  // group, and the backlog of steps narrower than a group when groups come every cycle.
  localparam int STEPS = (RS_N + SYMBOLS - 1) / SYMBOLS;
  localparam int PAD = STEPS * SYMBOLS - RS_N;

  function automatic int search_cycles();
    int worst;
    worst = 0;
    for (int group = 0; group < 3; group++) begin
      int steps;
      steps = ((group + 1) * BUF_SYMBOLS + PAD + SYMBOLS - 1) / SYMBOLS + 2 - group;
      if (steps > worst) begin
        worst = steps;
      end
    end
    return worst;
  endfunction

  localparam int BACKLOG = (SYMBOLS < BUF_SYMBOLS) ? (GROUPS * (BUF_SYMBOLS - SYMBOLS) + SYMBOLS - 1) / SYMBOLS : 0;
  localparam int LATENCY_LIMIT = 20 + search_cycles() + ((SYMBOLS == BUF_SYMBOLS) ? 0 : 1) + BACKLOG;
  localparam int PERIOD_PS = 889;

  localparam int PENDING = 0;
  localparam int SENT = 1;
  localparam int ABORTED = 2;
  localparam int DROPPED = 3;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         grp_valid = 1'b0;
  logic [119:0] grp_data = '0;
  logic [5:0]   grp_index = '0;
  logic         grp_marker = 1'b0;
  logic         align_lost = 1'b0;
  logic         stall = 1'b0;
  logic         cor_valid;
  logic [119:0] cor_data;
  logic [5:0]   cor_index;
  logic         cor_marker;
  logic         cor_uncorrectable;
  logic         cor_lost;
  logic         cw_corrected;
  logic         cw_uncorrectable;
  logic [3:0]   symbols_corrected;
  logic         cw_dropped;
  logic         corr_gate_on;

  always #(PERIOD_PS / 2) clk = !clk;

  rs_decoder #(
    .SYMBOLS (SYMBOLS)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .grp_valid         (grp_valid),
    .grp_data          (grp_data),
    .grp_index         (grp_index),
    .grp_marker        (grp_marker),
    .align_lost        (align_lost),
    .stall             (stall),
    .cor_valid         (cor_valid),
    .cor_data          (cor_data),
    .cor_index         (cor_index),
    .cor_marker        (cor_marker),
    .cor_uncorrectable (cor_uncorrectable),
    .cor_lost          (cor_lost),
    .cw_corrected      (cw_corrected),
    .cw_uncorrectable  (cw_uncorrectable),
    .symbols_corrected (symbols_corrected),
    .cw_dropped        (cw_dropped),
    .corr_gate_on      (corr_gate_on)
  );

  // SETTINGS
  string        vector_file;
  int           gap_percent = 0;                       // idle cycles between groups
  int           idle_cycles = 0;                       // idle cycles between codewords
  int           stall_percent = 0;                     // chance that a stall run starts
  int           stall_run = 4;                         // longest stall run
  int           seed = 1;
  int           expect_closed = 0;                     // the gate must stay closed after reset
  int           expect_drops = 0;                      // the run must overflow the buffer
  int           expect_root_flags = 0;                 // the run must deliver root-flagged codewords

  logic [127:0] vectors [1 + MAX_RECORDS * RECORD];
  int           records;

  // The reference model's decoder cases come as three files; they are turned into records.
  string        case_folder;
  logic [119:0] case_received [MAX_RECORDS * GROUPS];
  logic [119:0] case_corrected [MAX_RECORDS * GROUPS];
  logic [7:0]   case_flags [MAX_RECORDS];

  task automatic load_cases();
    for (int id = 0; id < MAX_RECORDS; id++) begin
      case_flags[id] = 8'hff;
    end
    $readmemh({case_folder, "/received.hex"}, case_received);
    $readmemh({case_folder, "/corrected.hex"}, case_corrected);
    $readmemh({case_folder, "/flags.hex"}, case_flags);
    records = 0;
    while (records < MAX_RECORDS && case_flags[records] != 8'hff) begin
      logic [7:0] flags;
      flags = case_flags[records];
      vectors[1 + records * RECORD] = {104'd0, 8'hff, flags[3:0], flags[6], flags[5], flags[4], 1'b0};
      for (int group = 0; group < GROUPS; group++) begin
        vectors[1 + records * RECORD + 1 + group] = {8'd0, case_received[records * GROUPS + group]};
        vectors[1 + records * RECORD + 1 + GROUPS + group] = {8'd0, case_corrected[records * GROUPS + group]};
      end
      records++;
    end
  endtask

  function automatic logic [127:0] header(int id);
    return vectors[1 + id * RECORD];
  endfunction

  function automatic logic [119:0] received(int id, int group);
    return vectors[1 + id * RECORD + 1 + group][119:0];
  endfunction

  function automatic logic [119:0] expected(int id, int group);
    return vectors[1 + id * RECORD + 1 + GROUPS + group][119:0];
  endfunction

  // SCOREBOARD STATE
  int           status [MAX_RECORDS];
  longint       last_in_cycle [MAX_RECORDS];
  int           drive_id = 0;
  int           errors = 0;
  longint       cycle = 0;
  longint       gate_on_cycles = 0;
  longint       run_cycles = 0;
  int           seen_id = -1;
  int           next_id = 0;
  int           current_id = -1;
  int           expect_index = 0;
  int           lost_pulses = 0;
  int           delivered = 0;
  int           drops = 0;
  int           worst_corrected_latency = 0;
  int           worst_clean_latency = 0;
  int           worst_tail_latency = 0;
  int           root_flagged = 0;
  int           probes = 0;
  int           count_corrected = 0;
  int           count_uncorrectable = 0;
  int           count_symbols = 0;
  int           want_corrected = 0;
  int           want_uncorrectable = 0;
  int           want_symbols = 0;
  bit           driving_done = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic bit is_lost(int id);
    return status[id] == ABORTED || status[id] == DROPPED;
  endfunction

  // STIMULUS
  initial begin
    if ($value$plusargs("cases=%s", case_folder)) begin
      load_cases();
    end else if ($value$plusargs("vectors=%s", vector_file)) begin
      $readmemh(vector_file, vectors);
      records = int'(vectors[0]);
    end else begin
      $fatal(1, "no +vectors file or +cases folder given");
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("stall_run=%d", stall_run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_closed=%d", expect_closed));
    void'($value$plusargs("expect_drops=%d", expect_drops));
    void'($value$plusargs("expect_root_flags=%d", expect_root_flags));
    void'($urandom(seed));
    if (records <= 0 || records > MAX_RECORDS) begin
      $fatal(1, "no codewords in the vectors");
    end
    for (int id = 0; id < MAX_RECORDS; id++) begin
      status[id] = PENDING;
    end

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (8) @(posedge clk);

    for (int id = 0; id < records; id++) begin
      logic [127:0] word;
      int           send;
      word = header(id);
      send = (word[15:8] == 8'hff) ? GROUPS : int'(word[15:8]);
      for (int group = 0; group < send; group++) begin
        while ($urandom_range(99) < gap_percent) begin
          grp_valid <= 1'b0;
          @(posedge clk);
        end
        grp_valid <= 1'b1;
        grp_data <= received(id, group);
        grp_index <= 6'(group);
        grp_marker <= word[0];
        drive_id <= id;
        @(posedge clk);
      end
      grp_valid <= 1'b0;
      if (send < GROUPS) begin
        status[id] = ABORTED;
        align_lost <= 1'b1;
        @(posedge clk);
        align_lost <= 1'b0;
      end else if (status[id] == PENDING) begin
        status[id] = SENT;
      end
      repeat (idle_cycles) @(posedge clk);
    end
    driving_done = 1;
  end

  initial begin
    int run;
    run = 0;
    forever begin
      @(posedge clk);
      if (run > 0) begin
        run--;
        stall <= 1'b1;
      end else if (!driving_done && $urandom_range(99) < stall_percent) begin
        run = $urandom_range(stall_run, 1) - 1;
        stall <= 1'b1;
      end else begin
        stall <= 1'b0;
      end
    end
  end

  // CHECKING
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (!corr_gate_on && cycle > 1) begin
        fail("correction gate closed during reset");
      end
    end else begin
      run_cycles <= run_cycles + 1;
      gate_on_cycles <= gate_on_cycles + longint'(corr_gate_on);
      if (expect_closed != 0 && corr_gate_on && run_cycles > 8) begin
        fail("correction gate open with clean codewords only");
      end

      if (grp_valid) begin
        seen_id <= drive_id;
        if (grp_index == 6'(GROUPS - 1)) begin
          last_in_cycle[drive_id] = cycle;
        end
      end
      if (cw_dropped) begin
        if (seen_id < 0 || is_lost(seen_id)) begin
          fail($sformatf("drop pulse with no codeword being received (%0d)", seen_id));
        end else begin
          status[seen_id] = DROPPED;
          drops++;
        end
      end

      if (cor_lost) begin
        lost_pulses++;
        if (next_id >= records || !is_lost(next_id)) begin
          fail("lost pulse where no codeword was lost");
        end
        if (current_id >= 0) begin
          fail("lost pulse inside a codeword");
        end
      end

      if (cor_valid) begin
        if (current_id < 0) begin
          bit skipped;
          skipped = 0;
          while (next_id < records && is_lost(next_id)) begin
            next_id++;
            skipped = 1;
          end
          if (skipped && lost_pulses == 0) begin
            fail("lost codeword without a lost pulse");
          end
          lost_pulses = 0;
          if (next_id >= records) begin
            fail("group after the last codeword");
          end else begin
            current_id = next_id;
            next_id++;
            expect_index = 0;
          end
        end
        if (current_id >= 0) begin
          logic [127:0] word;
          word = header(current_id);
          if (status[current_id] != SENT) begin
            fail($sformatf("codeword %0d delivered but not sent whole", current_id));
          end
          if (int'(cor_index) != expect_index) begin
            fail($sformatf("codeword %0d: index %0d, expected %0d", current_id, cor_index, expect_index));
          end
          if (cor_data !== expected(current_id, expect_index)) begin
            fail($sformatf("codeword %0d group %0d: data %h, expected %h", current_id, expect_index, cor_data, expected(current_id, expect_index)));
          end
          if (cor_marker !== word[0]) begin
            fail($sformatf("codeword %0d: marker flag", current_id));
          end
          // A root-count mismatch flags the group that ends block 19 and the parity group after it.
          if (cor_uncorrectable !== (word[2] || (word[3] && expect_index >= LAST_MESSAGE_GROUP))) begin
            fail($sformatf("codeword %0d group %0d: uncorrectable flag %0d", current_id, expect_index, cor_uncorrectable));
          end
          if (expect_index == LAST_MESSAGE_GROUP && word[1] && !word[2]) begin
            int latency;
            latency = int'(cycle - last_in_cycle[current_id]);
            if (latency > worst_tail_latency) begin
              worst_tail_latency = latency;
            end
            root_flagged += int'(word[3]);
          end
          if (expect_index == 2) begin
            int latency;
            latency = int'(cycle - last_in_cycle[current_id]);
            if (word[1]) begin
              if (latency > worst_corrected_latency) begin
                worst_corrected_latency = latency;
              end
            end else if (latency > worst_clean_latency) begin
              worst_clean_latency = latency;
            end
            if (word[16]) begin
              probes++;
              if (word[1] && latency > LATENCY_LIMIT) begin
                fail($sformatf("codeword %0d: latency %0d cycles, limit %0d", current_id, latency, LATENCY_LIMIT));
              end
            end
          end
          if (expect_index == GROUPS - 1) begin
            delivered++;
            if (word[1] && !word[2] && !word[3]) begin
              want_corrected++;
              want_symbols += int'(word[7:4]);
            end
            if (word[1] && (word[2] || word[3])) begin
              want_uncorrectable++;
            end
            current_id = -1;
          end else begin
            expect_index++;
          end
        end
      end

      count_corrected += int'(cw_corrected);
      count_uncorrectable += int'(cw_uncorrectable);
      count_symbols += int'(symbols_corrected);
    end
  end

  // END OF RUN
  initial begin
    wait (driving_done);
    repeat (1000) @(posedge clk);
    while (next_id < records && is_lost(next_id)) begin
      next_id++;
      if (lost_pulses == 0) begin
        fail("trailing lost codeword without a lost pulse");
      end
    end
    if (next_id != records || current_id >= 0) begin
      fail($sformatf("only %0d of %0d codewords came out", next_id, records));
    end
    if (count_corrected != want_corrected || count_uncorrectable != want_uncorrectable || count_symbols != want_symbols) begin
      fail($sformatf("counters: corrected %0d/%0d, uncorrectable %0d/%0d, symbols %0d/%0d",
                     count_corrected, want_corrected, count_uncorrectable, want_uncorrectable, count_symbols, want_symbols));
    end
    if (expect_drops != 0 && drops == 0) begin
      fail("no codeword was dropped");
    end
    if (expect_root_flags != 0 && root_flagged == 0) begin
      fail("no root-flagged codeword came out");
    end
    if (corr_gate_on) begin
      fail("correction gate still open when idle");
    end
    $display("codewords %0d, delivered %0d, dropped %0d, probes %0d", records, delivered, drops, probes);
    $display("worst latency, last group in to group 2 out: corrected %0d, clean %0d cycles", worst_corrected_latency, worst_clean_latency);
    $display("worst latency, last group in to group %0d out: searched %0d cycles, %0d root-flagged codewords", LAST_MESSAGE_GROUP, worst_tail_latency, root_flagged);
    $display("correction clock on %0d of %0d cycles (%0d per mille)", gate_on_cycles, run_cycles, gate_on_cycles * 1000 / run_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000 * PERIOD_PS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
