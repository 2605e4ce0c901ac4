// Codeword buffer and streamed correction of each codeword by its error list.
module rs_correct
  import ananke_pkg::*;
  import rs_gf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         grp_valid,
  input  logic [BUF_SYMBOLS*SYM_W-1:0] grp_data,
  input  logic [5:0]                   grp_index,
  input  logic                         grp_marker,
  input  logic                         align_lost,

  output logic                         accept_last,         // the codeword is stored whole

  input  logic                         decide,              // syndromes of the newest codeword known
  input  logic                         decide_errored,

  input  logic                         list_ready,          // the list is the oldest errored codeword's
  input  logic                         list_uncorrectable,
  input  logic                         list_root_mismatch,
  input  logic [2:0]                   list_degree,
  input  logic [9:0]                   list_done_symbols,
  input  logic [RS_T-1:0]              error_valid,
  input  logic [RS_T*6-1:0]            error_group,
  input  logic [RS_T*4-1:0]            error_offset,
  input  logic [RS_T*SYM_W-1:0]        error_value,
  output logic                         list_release,        // last group of that codeword leaves

  input  logic                         stall,
  output logic                         cor_valid,
  output logic [BUF_SYMBOLS*SYM_W-1:0] cor_data,
  output logic [5:0]                   cor_index,
  output logic                         cor_marker,
  output logic                         cor_uncorrectable,
  output logic                         cor_lost,

  output logic                         cw_corrected,
  output logic                         cw_uncorrectable,
  output logic [3:0]                   symbols_corrected,
  output logic                         cw_dropped,
  output logic                         backlog_full         // BACKLOG_MARGIN entries or fewer are free
);

  localparam int LAST_GROUP = RS_N / BUF_SYMBOLS - 1;
  localparam int LAST_MESSAGE_GROUP = (RS_K - 1) / BUF_SYMBOLS;
  localparam int QUEUE = 4;                           // codewords held at most: three
  localparam int ENTRIES = 128;
  localparam int BACKLOG_MARGIN = 17;                 // entries the line writes while a give-up takes effect

  // WRITE SIDE
  logic [7:0] write_pointer;                          // next free entry, with a wrap bit
  logic [7:0] read_pointer;                           // next entry to read, with a wrap bit
  logic [7:0] write_base;
  logic       write_active;
  logic       write_dropping;
  logic [5:0] write_expect;
  logic       write_marker;

  logic       group_start;
  logic       group_next;
  logic       abort;
  logic       partial_lost;
  logic       restart;
  logic [7:0] start_pointer;
  logic       full_at_pointer;
  logic       full_at_base;
  logic       start_full;
  logic [7:0] pointer;
  logic       drop_now;
  logic       write_enable;
  logic       complete;
  logic       lost_event;

  // A codeword that is cut short or dropped gives its entries back, so the stored
  // codewords stay contiguous and the read side follows them with one pointer.
  always_comb begin
    group_start = grp_valid && !align_lost && grp_index == 6'd0;
    group_next = grp_valid && !align_lost && write_active && grp_index == write_expect;
    abort = write_active && (align_lost || (grp_valid && !group_next));
    partial_lost = abort && !write_dropping;
    restart = write_active && !write_dropping;
    start_pointer = restart ? write_base : write_pointer;
    full_at_pointer = write_pointer == {!read_pointer[7], read_pointer[6:0]};
    full_at_base = write_base == {!read_pointer[7], read_pointer[6:0]};
    start_full = restart ? full_at_base : full_at_pointer;
    pointer = group_start ? start_pointer : write_pointer;
    drop_now = group_start ? start_full : group_next && !write_dropping && full_at_pointer;
    write_enable = group_start ? !start_full : group_next && !write_dropping && !full_at_pointer;
    complete = write_enable && grp_index == 6'(LAST_GROUP);
    // A loss of alignment between two codewords cuts no codeword short, but
    // the packet that path A is forwarding still ends there.
    lost_event = partial_lost || drop_now || (align_lost && !write_active);
  end

  assign accept_last = complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_dropping <= 1'b0;
      write_pointer <= '0;
      cw_dropped <= 1'b0;
    end else begin
      if (group_start) begin
        write_active <= 1'b1;
        write_dropping <= start_full;
      end else if (group_next) begin
        write_active <= grp_index != 6'(LAST_GROUP);
        write_dropping <= (write_dropping || full_at_pointer) && grp_index != 6'(LAST_GROUP);
      end else if (abort) begin
        write_active <= 1'b0;
        write_dropping <= 1'b0;
      end
      if (write_enable) begin
        write_pointer <= group_start ? start_pointer + 8'd1 : write_pointer + 8'd1;
      end else if (group_start) begin
        write_pointer <= start_pointer;
      end else if (drop_now || partial_lost) begin
        write_pointer <= write_base;
      end
      cw_dropped <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      write_base <= start_pointer;
      write_expect <= 6'd1;
      write_marker <= grp_marker;
    end else if (group_next) begin
      write_expect <= write_expect + 6'd1;
    end
  end

  // CODEWORD BUFFER
  logic [6:0]                   read_address;
  logic                         read_enable;
  logic [2*64-1:0]              read_word;

  sram_128x64_1r1w u_buffer_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (pointer[6:0]),
    .write_data   (grp_data[63:0]),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_word[63:0])
  );

  sram_128x64_1r1w u_buffer_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (pointer[6:0]),
    .write_data   ({{(2*64-BUF_SYMBOLS*SYM_W){1'b0}}, grp_data[BUF_SYMBOLS*SYM_W-1:64]}),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_word[127:64])
  );

  // CODEWORD QUEUE
  // One entry per stored codeword in arrival order. A lost codeword marks the next entry,
  // or stays pending when none follows, so losses in a row give one lost pulse.
  logic [QUEUE-1:0]         queue_marker;
  logic [QUEUE-1:0]         queue_decided;
  logic [QUEUE-1:0]         queue_errored;
  logic [QUEUE-1:0]         queue_lost_before;
  logic [$clog2(QUEUE)-1:0] queue_tail;
  logic [$clog2(QUEUE)-1:0] queue_head;
  logic [$clog2(QUEUE)-1:0] queue_newest;
  logic [$clog2(QUEUE):0]   queue_count;
  logic                     lost_pending;

  // READ SIDE
  logic [5:0]  read_group;
  logic [9:0]  read_need;                              // symbols searched before the group leaves
  logic        head_present;
  logic        credit;
  logic        issue_head_lost;
  logic        issue_tail_lost;
  logic        issue_read;
  logic        head_done;
  logic        depart;

  logic        fetch_valid;
  logic        fetch_lost;
  logic [5:0]  fetch_group;
  logic [9:0]  fetch_need;
  logic        fetch_marker;
  logic        fetch_errored;

  logic [1:0]  hold_count;
  logic        hold_write;
  logic        hold_read;

  always_comb begin
    head_present = queue_count != '0;
    credit = (2'(fetch_valid) + hold_count < 2'd2) || depart;
    issue_head_lost = credit && head_present && queue_lost_before[queue_head];
    issue_tail_lost = credit && !head_present && lost_pending;
    issue_read = credit && head_present && !queue_lost_before[queue_head] && queue_decided[queue_head];
    head_done = issue_read && read_group == 6'(LAST_GROUP);
  end

  assign read_enable = issue_read;
  assign read_address = read_pointer[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
      queue_decided <= '0;
      queue_lost_before <= '0;
      lost_pending <= 1'b0;
      read_pointer <= '0;
      read_group <= '0;
      read_need <= 10'(BUF_SYMBOLS);
    end else begin
      if (complete) begin
        queue_marker[queue_tail] <= write_marker;
        queue_decided[queue_tail] <= 1'b0;
        queue_lost_before[queue_tail] <= lost_pending && !issue_tail_lost;
        queue_newest <= queue_tail;
        queue_tail <= queue_tail + 1'b1;
      end
      if (decide) begin
        queue_decided[queue_newest] <= 1'b1;
        queue_errored[queue_newest] <= decide_errored;
      end
      if (issue_head_lost) begin
        queue_lost_before[queue_head] <= 1'b0;
      end
      if (head_done) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE)+1)'(complete) - ($clog2(QUEUE)+1)'(head_done);
      lost_pending <= lost_event || (lost_pending && !complete && !issue_tail_lost);
      // The last group with message bits waits for the whole search, because
      // a root count that differs from the degree is known only at its end.
      if (issue_read) begin
        read_pointer <= read_pointer + 8'd1;
        read_group <= head_done ? 6'd0 : read_group + 6'd1;
        if (head_done) begin
          read_need <= 10'(BUF_SYMBOLS);
        end else if (read_group >= 6'(LAST_MESSAGE_GROUP - 1)) begin
          read_need <= 10'(RS_N);
        end else begin
          read_need <= read_need + 10'(BUF_SYMBOLS);
        end
      end
    end
  end

  // FETCH
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_read || issue_head_lost || issue_tail_lost;
    end
    fetch_lost <= !issue_read;
    fetch_group <= read_group;
    fetch_need <= read_need;
    fetch_marker <= queue_marker[queue_head];
    fetch_errored <= queue_errored[queue_head];
  end

  // BACKLOG
  // Path A gives up a waiting head in the first cycle that this flag shows.
  // The margin holds what the line writes, one entry a cycle at most, until
  // the reads run again: a cycle for this register, eight for path A's front
  // and three skid entries to leave (two for one that carries a loss marker),
  // a cycle for the stall register, and six while the error list of the
  // errored codeword next in line starts. One more entry keeps the write in
  // the cycle that the reads resume.
  logic [7:0] used_entries;

  assign used_entries = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_full <= 1'b0;
    end else begin
      backlog_full <= used_entries >= 8'(ENTRIES - BACKLOG_MARGIN);
    end
  end

  // READ HOLDING
  // Two entries take the reads still in flight when a stall arrives. The read data goes
  // into them with no logic in front.
  logic [BUF_SYMBOLS*SYM_W-1:0] hold_data [2];
  logic [1:0]                   hold_lost;
  logic [5:0]                   hold_group [2];
  logic [9:0]                   hold_need [2];
  logic [1:0]                   hold_marker;
  logic [1:0]                   hold_errored;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      hold_write <= 1'b0;
      hold_read <= 1'b0;
    end else begin
      hold_count <= hold_count + 2'(fetch_valid) - 2'(depart);
      if (fetch_valid) begin
        hold_write <= !hold_write;
      end
      if (depart) begin
        hold_read <= !hold_read;
      end
    end
    if (fetch_valid) begin
      hold_data[hold_write] <= read_word[BUF_SYMBOLS*SYM_W-1:0];
      hold_lost[hold_write] <= fetch_lost;
      hold_group[hold_write] <= fetch_group;
      hold_need[hold_write] <= fetch_need;
      hold_marker[hold_write] <= fetch_marker;
      hold_errored[hold_write] <= fetch_errored;
    end
  end

  // CORRECTION
  logic                         out_lost;
  logic [5:0]                   out_group;
  logic                         out_last;
  logic                         out_tail;                 // holds the codeword's last block or parity
  logic                         out_errored;
  logic                         out_ready;
  logic [RS_T-1:0]              entry_hit;
  logic [BUF_SYMBOLS*SYM_W-1:0] error_pattern;

  always_comb begin
    out_lost = hold_lost[hold_read];
    out_group = hold_group[hold_read];
    out_last = out_group == 6'(LAST_GROUP);
    out_tail = out_group >= 6'(LAST_MESSAGE_GROUP);
    out_errored = hold_errored[hold_read];
    out_ready = out_lost || !out_errored || (list_ready && (list_uncorrectable || list_done_symbols >= hold_need[hold_read]));
    depart = hold_count != '0 && out_ready && !stall;
    for (int n = 0; n < RS_T; n++) begin
      entry_hit[n] = out_errored && error_valid[n] && error_group[n*6 +: 6] == out_group;
    end
    error_pattern = '0;
    for (int offset = 0; offset < BUF_SYMBOLS; offset++) begin
      for (int n = 0; n < RS_T; n++) begin
        if (entry_hit[n] && error_offset[n*4 +: 4] == 4'(offset)) begin
          error_pattern[offset*SYM_W +: SYM_W] = error_pattern[offset*SYM_W +: SYM_W] | error_value[n*SYM_W +: SYM_W];
        end
      end
    end
  end

  assign list_release = depart && !out_lost && out_errored && out_last;

  // OUTPUT REGISTERS
  // A root-count mismatch flags the groups from the last one with message bits
  // on, so the codeword's last block is lost. Earlier blocks have left by then,
  // and CRC-H and CRC-P reject what a false correction damaged in them.
  logic corrected;
  logic failed;

  assign corrected = !list_uncorrectable && !list_root_mismatch;
  assign failed = list_uncorrectable || list_root_mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      cor_valid <= 1'b0;
      cor_lost <= 1'b0;
      cor_uncorrectable <= 1'b0;
      cw_corrected <= 1'b0;
      cw_uncorrectable <= 1'b0;
      symbols_corrected <= '0;
    end else begin
      cor_valid <= depart && !out_lost;
      cor_lost <= depart && out_lost;
      if (depart && !out_lost) begin
        cor_uncorrectable <= out_errored && (list_uncorrectable || (out_tail && list_root_mismatch));
      end
      cw_corrected <= list_release && corrected;
      cw_uncorrectable <= list_release && failed;
      symbols_corrected <= (list_release && corrected) ? 4'(list_degree) : 4'd0;
    end
    if (depart && !out_lost) begin
      cor_data <= hold_data[hold_read] ^ error_pattern;
      cor_index <= out_group;
      cor_marker <= hold_marker[hold_read];
    end
  end

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (clk),
    .rst  (rst),
    .seen (checks_on)
  );

  queue_room: assert property (@(posedge clk) disable iff (rst || !checks_on) !(complete && queue_count == ($clog2(QUEUE)+1)'(QUEUE)));
  decide_pending: assert property (@(posedge clk) disable iff (rst || !checks_on) !(decide && queue_decided[queue_newest]));

endmodule
