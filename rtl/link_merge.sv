// Merge of the corrected and bypass copies into one ordered packet stream to the crossbar.
module link_merge
  import ananke_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // PATH A, CORRECTED
  input  logic              a_valid,
  input  logic [FLIT_W-1:0] a_flit,
  input  logic              a_head,
  input  logic              a_head_good,
  input  logic              a_tail,
  input  logic              a_tail_good,
  input  logic              a_lost,
  input  logic [SEQ_W-1:0]  a_tseq,
  output logic              path_a_stall,       // holds the decoder's corrected output
  input  logic              decoder_full,       // the decoder's codeword buffer is all but full

  // PATH B, BYPASS
  input  logic              b_valid,
  input  logic [FLIT_W-1:0] b_flit,
  input  logic              b_head,
  input  logic              b_head_good,
  input  logic              b_tail,
  input  logic              b_tail_good,
  input  logic              b_tail_pending,     // b_flit holds a tail shown in the next cycle
  input  logic              b_lost,
  input  logic [SEQ_W-1:0]  b_tseq,

  // CROSSBAR
  output logic              xbar_rx_valid,
  output logic [FLIT_W-1:0] xbar_rx_flit,
  output logic              xbar_rx_error,
  input  logic              xbar_rx_credit,
  input  logic              credit_rst,         // core reset or a stopped port, not the start hold

  // LINK STATE TO THE TOP
  output logic              link_rseq_valid,
  output logic [SEQ_W-1:0]  link_rseq,
  output logic              link_ack_valid,
  output logic [SEQ_W-1:0]  link_ack,
  output logic              link_ack_request,
  output logic              link_init_valid,
  output logic              link_init_seen,
  output logic              link_init_run,
  input  logic              link_running,       // from the port's transmitter

  // EVENTS FOR THE COUNTERS
  output logic              packet_a_event,
  output logic              packet_b_event,
  output logic [1:0]        stale_event,        // copies discarded in the cycle
  output logic              bypass_drop_event,
  output logic              error_tail_event,
  output logic [SEQ_W-1:0]  r_exp
);

  localparam int BUFFER_FLITS = 64;
  localparam int POINTER_W = 7;                 // flit index and a wrap bit
  localparam int HALF_W = FLIT_W / 2;
  localparam int HEAD_CREDITS = 16;             // 15 flits and a closing error tail
  localparam int STORE_ROOM = 15;               // the longest packet
  localparam int SKID_DEPTH = 4;
  localparam int INIT_SETTLE = 4;               // link_init_valid to link_running through the transmitter

  typedef enum logic [1:0] {
    OWN_NONE,
    OWN_A,
    OWN_B,
    OWN_BUFFER
  } owner_t;

  typedef enum logic [1:0] {
    FRONT_EMPTY,
    FRONT_PEEK,
    FRONT_KNOWN
  } front_t;

  typedef enum logic [2:0] {
    OUT_NONE,
    OUT_ERROR_TAIL,
    OUT_A,
    OUT_B,
    OUT_BUFFER
  } out_source_t;

  typedef struct packed {
    logic              flit_valid;
    logic              lost;
    logic              head;
    logic              head_good;
    logic              tail;
    logic              tail_good;
    logic [FLIT_W-1:0] flit;
  } a_entry_t;

  // SEQUENCE COMPARE WITHIN THE WINDOW
  function automatic logic seq_behind(input logic [SEQ_W-1:0] seq, input logic [SEQ_W-1:0] expected);
    logic [SEQ_W-1:0] distance;
    distance = seq - expected;
    return distance[SEQ_W-1];
  endfunction

  // STATE
  owner_t                 owner;
  logic                   close_pending;        // an error tail goes out next
  logic                   running;
  logic [2:0]             init_settle;          // cycles until link_running follows the last INIT
  logic                   a_first;              // path A's waiting head keeps R_Exp from later path B copies
  logic [15:0]            held_whole;           // by T-Seq bits 3:0, a whole good copy within 16 of R_Exp is in the buffer
  logic [SEQ_W-1:0]       commit_top;           // highest T-Seq committed since the buffer last held no whole packet
  logic [CREDIT_W-1:0]    credits;
  logic                   credit_return;
  logic                   xbar_open;            // a head is out and its tail is not

  logic                   b_writing;            // path B packet going into the bypass buffer
  logic [SEQ_W-1:0]       b_write_seq;
  logic [3:0]             b_write_len;
  logic [POINTER_W-1:0]   b_write_start;        // where the last packet written starts

  logic [POINTER_W-1:0]   write_pointer;
  logic [POINTER_W-1:0]   commit_pointer;       // end of the last whole good packet
  logic [POINTER_W-1:0]   read_pointer;         // head of the front packet
  front_t                 front_state;
  logic [SEQ_W-1:0]       front_seq;
  logic [3:0]             front_len;

  logic [5:0]             drain_cursor;
  logic [3:0]             drain_left;           // flits still to read
  logic                   drain_high;           // next read is the upper half
  logic                   chain_head;           // the reads run on into the next packet's head
  logic                   drain_live;           // the drained packet's tail is still to come from path B
  logic                   b_held;               // b_flit holds the head or body last written

  logic                   high_write_pending;
  logic [6:0]             high_write_addr;

  logic                   tag1_valid;           // read data on the SRAM outputs
  logic                   tag1_peek;
  logic                   tag1_high;
  logic                   tag1_last;
  logic                   tag1_chain;
  logic                   tag2_valid;           // read data in read_data_q
  logic                   tag2_peek;
  logic                   tag2_high;
  logic                   tag2_last;
  logic                   tag2_chain;
  logic [HALF_W-1:0]      read_data;
  logic [HALF_W-1:0]      read_data_q;
  logic [HALF_W-1:0]      lower_half_q;

  a_entry_t               front_entry;
  logic                   front_valid;
  a_entry_t               stored [SKID_DEPTH - 1];
  logic [1:0]             stored_read;
  logic [1:0]             stored_write;
  logic [1:0]             stored_count;

  // PATH A FRONT
  a_entry_t               a_incoming;
  a_entry_t               a_front;
  logic                   a_present;
  logic [SEQ_W-1:0]       a_front_seq;

  assign a_incoming.flit_valid = a_valid;
  assign a_incoming.lost = a_lost;
  assign a_incoming.head = a_head;
  assign a_incoming.head_good = a_head_good;
  assign a_incoming.tail = a_tail;
  assign a_incoming.tail_good = a_tail_good;
  assign a_incoming.flit = a_flit;

  assign a_front = front_valid ? front_entry : a_incoming;
  assign a_present = front_valid || a_valid || a_lost;
  assign a_front_seq = front_valid ? front_entry.flit[F_TSEQ_LSB +: SEQ_W] : a_tseq;

  // HEAD FIELDS
  logic [1:0] b_ht;
  logic [3:0] b_type;
  logic [1:0] a_ht;
  logic [3:0] a_type;

  assign b_ht = b_flit[F_HT_LSB +: 2];
  assign b_type = b_flit[F_TYPE_LSB +: 4];
  assign a_ht = a_front.flit[F_HT_LSB +: 2];
  assign a_type = a_front.flit[F_TYPE_LSB +: 4];

  // SEQUENCE RELATIONS
  // Every head is compared here against the R_Exp register. A packet starts only in a cycle
  // that began with nothing open, so no compare sees an R_Exp that its own cycle moves.
  logic b_equal;
  logic b_behind;
  logic a_equal;
  logic a_behind;
  logic front_equal;
  logic front_behind;

  assign b_equal = b_tseq == r_exp;
  assign b_behind = seq_behind(b_tseq, r_exp);
  assign a_equal = a_front_seq == r_exp;
  assign a_behind = seq_behind(a_front_seq, r_exp);
  assign front_equal = front_seq == r_exp;
  assign front_behind = seq_behind(front_seq, r_exp);

  // BUFFER SPACE FOR A NEW PATH B PACKET
  logic                 rewind_before;
  logic [POINTER_W-1:0] write_base;
  logic [POINTER_W-1:0] buffer_used;
  logic                 buffer_empty;
  logic                 b_space;

  assign rewind_before = b_valid && b_head && b_writing;
  assign write_base = rewind_before ? commit_pointer : write_pointer;
  assign buffer_used = write_base - read_pointer;
  assign buffer_empty = buffer_used == '0;
  assign b_space = buffer_used <= POINTER_W'(BUFFER_FLITS - STORE_ROOM);

  // CHAINED HEAD
  // While a packet drains, the reads run on into the next packet's head, committed or still being
  // written, whose lower half reaches read_data_q in the cycle after the tail. That packet is
  // decided there, against the R_Exp that the tail left, and goes on without a new peek.
  // Otherwise the reads in flight are dropped and the head waits at the front like any other, or
  // for its tail if it is still being written.
  logic             chain_decide;
  logic             chain_writing;
  logic [SEQ_W-1:0] chain_seq;
  logic [3:0]       chain_len;

  assign chain_decide = tag2_valid && tag2_chain && !tag2_high;
  assign chain_seq = read_data_q[F_TSEQ_LSB +: SEQ_W];
  assign chain_len = read_data_q[F_LEN_LSB +: 4];
  assign chain_writing = b_writing && read_pointer == b_write_start;

  // DECISIONS
  owner_t           owner_next;
  logic             close_pending_next;
  out_source_t      out_source;
  logic             out_error;
  logic             advance;                    // a good tail goes out
  logic             restart;                    // INIT with Seen clear
  logic             flush;
  logic             b_writing_next;
  logic [SEQ_W-1:0] b_write_seq_next;
  logic [3:0]       b_write_len_next;
  logic [POINTER_W-1:0] b_write_start_next;
  logic             buffer_write;
  logic             commit;
  logic             rewind_after;
  logic             peek_issue;
  logic             drain_start;
  logic             chain_start;
  logic             chain_cancel;
  logic             live_start;
  logic             live_tail;
  logic             live_body;
  logic             live_current;
  logic             live_hold;
  logic             live_abort;
  logic             drain_stop;
  logic             pop_front;
  logic             a_flit_done;
  logic             a_lost_done;
  logic             stale_a;
  logic             stale_b;
  logic             stale_buffer;
  logic             bypass_drop;
  logic             packet_a;
  logic             packet_b;
  logic             ack_a;
  logic             ack_b;
  logic             init_valid;
  logic             a_first_next;
  logic             credits_for_head;
  logic             give_up;                    // path A drops a waiting head for the decoder's sake

  assign credits_for_head = credits >= CREDIT_W'(HEAD_CREDITS);

  // Path B may abandon the packet that the reads have just chained into, which rewinds it out of
  // the buffer. Its head is then stale read data and must start nothing.
  logic chain_present;

  assign chain_present = chain_writing ? !rewind_before && !rewind_after : commit_pointer != read_pointer;

  // LIVE DRAIN
  // Under back-to-back load every head arrives while the packet before it still drains, so the
  // drain also reads the packet that path B is still writing, behind its writes. Once the reads
  // have caught up, the flit on b_flit goes out from there instead of the buffer and path B
  // forwards the rest of the packet, or its tail, cut-through. The buffer is then empty for the
  // next head.
  assign live_current = drain_live
                     && !drain_high
                     && drain_cursor + 6'd1 == write_pointer[5:0]
                     && !b_valid
                     && !b_tail_pending
                     && (b_writing ? b_held : b_tail);
  assign live_body = owner == OWN_BUFFER
                  && live_current
                  && b_writing
                  && !b_lost
                  && !tag1_valid
                  && !tag2_valid
                  && !close_pending;
  assign live_tail = owner == OWN_BUFFER
                  && drain_live
                  && b_tail
                  && !b_tail_pending
                  && (b_valid ? b_writing && b_tail_good : !b_writing)
                  && drain_left == 4'd1
                  && !drain_high
                  && !tag1_valid
                  && !tag2_valid
                  && !close_pending;
  assign live_abort = owner == OWN_BUFFER
                   && drain_live
                   && b_writing
                   && (b_lost || (b_valid && (b_head || (b_tail && !b_tail_good))));
  assign drain_stop = live_body || live_tail || live_abort;

  // The read of the flit on b_flit waits one cycle when the flit before it leaves now, so that
  // it can go out from b_flit in the next cycle.
  assign live_hold = live_current && tag2_valid && tag2_high && !tag1_valid;

  // PATH A CONDITIONS FROM REGISTERS
  // A path A head is decided only in a cycle in which neither path B nor the buffer acts, so that
  // its decision rests on registers alone. Path B has R_Exp while it forwards it, writes it into
  // the buffer, or has it at the buffer front, unless path A's head waited for it first.
  logic a_quiet;
  logic a_settled;
  logic b_has_expected;
  logic buffer_unsettled;
  logic a_start_free;
  logic a_drop_ahead;
  logic b_live;

  assign a_quiet = !b_valid && !b_lost && !(tag2_valid && tag2_high) && !close_pending && !live_tail && !live_body;
  assign a_settled = init_settle == '0;
  assign b_has_expected = owner == OWN_B
                       || owner == OWN_BUFFER
                       || (b_writing && b_write_seq == r_exp)
                       || (front_state == FRONT_KNOWN && front_equal);
  assign buffer_unsettled = front_state == FRONT_PEEK
                         || (front_state == FRONT_EMPTY && commit_pointer != read_pointer)
                         || (front_state == FRONT_KNOWN && front_behind);
  assign a_start_free = a_quiet && owner == OWN_NONE && credits_for_head && (a_first || (!b_has_expected && !buffer_unsettled));
  assign a_drop_ahead = a_quiet && !b_has_expected && !buffer_unsettled;
  assign b_live = b_equal && owner == OWN_NONE && !close_pending && credits_for_head && buffer_empty && !a_first;

  // A head whose packet the buffer holds whole and good, behind only lower numbers, waits for
  // nothing: that copy goes out whatever happens to this one, so this one is dropped like a stale
  // one. A copy committed behind a higher number is not recorded, since it cannot leave first.
  logic [SEQ_W-1:0] a_distance;
  logic [SEQ_W-1:0] commit_distance;
  logic [SEQ_W-1:0] commit_rise;
  logic             commit_in_order;
  logic             a_held;

  assign a_distance = a_front_seq - r_exp;
  assign commit_distance = b_write_seq - r_exp;
  assign commit_rise = b_write_seq - commit_top;
  assign commit_in_order = commit_pointer == read_pointer || (commit_rise != '0 && !commit_rise[SEQ_W-1]);
  assign a_held = held_whole[a_front_seq[3:0]] && a_distance[SEQ_W-1:4] == '0;

  always_comb begin
    owner_next = owner;
    close_pending_next = 1'b0;
    out_source = OUT_NONE;
    out_error = 1'b0;
    advance = 1'b0;
    restart = 1'b0;
    flush = 1'b0;
    b_writing_next = b_writing;
    b_write_seq_next = b_write_seq;
    b_write_len_next = b_write_len;
    b_write_start_next = b_write_start;
    buffer_write = 1'b0;
    commit = 1'b0;
    rewind_after = 1'b0;
    peek_issue = 1'b0;
    drain_start = 1'b0;
    chain_start = 1'b0;
    chain_cancel = 1'b0;
    live_start = 1'b0;
    pop_front = 1'b0;
    a_flit_done = 1'b0;
    a_lost_done = 1'b0;
    stale_a = 1'b0;
    stale_b = 1'b0;
    stale_buffer = 1'b0;
    bypass_drop = 1'b0;
    packet_a = 1'b0;
    packet_b = 1'b0;
    ack_b = 1'b0;
    init_valid = 1'b0;
    give_up = 1'b0;

    // PENDING ERROR TAIL
    if (close_pending) begin
      out_source = OUT_ERROR_TAIL;
    end

    // PATH B HEAD
    // INIT is taken from path A only, so that it keeps its order with path A's data.
    if (b_valid && b_head) begin
      if (owner == OWN_B) begin
        out_source = OUT_ERROR_TAIL;
        owner_next = OWN_NONE;
      end
      b_writing_next = 1'b0;
      if (b_head_good && running && b_ht == HT_CONTROL) begin
        ack_b = b_type == TYPE_ACK;
      end else if (b_head_good && running) begin
        ack_b = 1'b1;
        if (b_behind || (b_equal && owner == OWN_BUFFER && !drain_live)) begin
          stale_b = 1'b1;
        end else if (b_live) begin
          owner_next = OWN_B;
          out_source = OUT_B;
        end else if (b_space) begin
          buffer_write = 1'b1;
          b_writing_next = 1'b1;
          b_write_seq_next = b_tseq;
          b_write_len_next = b_flit[F_LEN_LSB +: 4];
          b_write_start_next = write_base;
        end else begin
          bypass_drop = 1'b1;
        end
      end

    // PATH B BODY AND TAIL
    end else if (b_valid && owner == OWN_B) begin
      out_source = OUT_B;
      if (b_tail) begin
        owner_next = OWN_NONE;
        advance = b_tail_good;
        packet_b = b_tail_good;
        out_error = !b_tail_good;
      end
    end else if (b_valid && b_writing && b_tail) begin
      b_writing_next = 1'b0;
      commit = b_tail_good;
      rewind_after = !b_tail_good;
    end else if (b_valid && b_writing) begin
      buffer_write = 1'b1;
    end else if (b_tail_pending && b_writing) begin
      buffer_write = 1'b1;
    end

    // PATH B LOSS, AFTER ITS FLIT
    if (b_lost) begin
      if (owner_next == OWN_B) begin
        owner_next = OWN_NONE;
        if (out_source == OUT_NONE) begin
          out_source = OUT_ERROR_TAIL;
        end else begin
          close_pending_next = 1'b1;
        end
      end
      if (b_writing_next) begin
        rewind_after = 1'b1;
      end
      b_writing_next = 1'b0;
    end

    // BYPASS BUFFER OUTPUT
    if (tag2_valid && tag2_high) begin
      out_source = OUT_BUFFER;
      if (tag2_last) begin
        owner_next = OWN_NONE;
        advance = 1'b1;
        packet_b = 1'b1;
        pop_front = 1'b1;
      end
    end

    // LIVE DRAIN OF PATH B'S PACKET R_EXP
    if (live_body) begin
      out_source = OUT_B;
      owner_next = OWN_B;
      b_writing_next = 1'b0;
      rewind_after = 1'b1;
    end
    if (live_tail) begin
      out_source = OUT_B;
      owner_next = OWN_NONE;
      advance = 1'b1;
      packet_b = 1'b1;
      pop_front = 1'b1;
    end
    if (live_abort) begin
      owner_next = OWN_NONE;
      if (out_source != OUT_NONE) begin
        close_pending_next = 1'b1;
      end else if (xbar_open) begin
        out_source = OUT_ERROR_TAIL;
      end
    end

    // The last packet that path B wrote starts without a peek, since its number and length are
    // known from its head, whether or not its tail has come.
    if (front_state == FRONT_EMPTY
        && read_pointer == b_write_start
        && (b_writing ? write_pointer != read_pointer : commit_pointer != read_pointer)
        && b_write_seq == r_exp
        && owner == OWN_NONE
        && !close_pending
        && !a_first
        && credits_for_head
        && !tag1_valid
        && !tag2_valid
        && !b_lost
        && !(b_valid && (b_head || b_tail))) begin
      owner_next = OWN_BUFFER;
      live_start = 1'b1;
    end

    // BYPASS BUFFER FRONT
    // A stale packet is dropped as soon as its head is read. Packet R_Exp starts only in a cycle
    // that began with nothing open, in which no other source sends.
    if (front_state == FRONT_KNOWN && owner != OWN_BUFFER) begin
      if (front_behind) begin
        pop_front = 1'b1;
        stale_buffer = 1'b1;
      end else if (front_equal && owner == OWN_NONE && !close_pending && !a_first && credits_for_head) begin
        owner_next = OWN_BUFFER;
        drain_start = 1'b1;
      end
    end
    if (front_state == FRONT_EMPTY && commit_pointer != read_pointer && !live_start) begin
      peek_issue = 1'b1;
    end
    if (chain_decide) begin
      if (chain_seq == r_exp && owner == OWN_NONE && !close_pending && !a_first && credits_for_head && chain_present
          && (!chain_writing || chain_seq == b_write_seq)) begin
        owner_next = OWN_BUFFER;
        chain_start = 1'b1;
      end else begin
        chain_cancel = 1'b1;
      end
    end

    // PATH A
    if (a_present) begin
      if (a_front.flit_valid && a_front.head) begin
        if (owner == OWN_A) begin
          // The head stays at the front and is decided in the next cycle.
          out_source = OUT_ERROR_TAIL;
          owner_next = OWN_NONE;
        end else if (!a_front.head_good) begin
          a_flit_done = 1'b1;
        end else if (a_ht == HT_CONTROL && a_type != TYPE_ACK) begin
          // INIT with Seen clear restarts the receive sequence and closes what is open.
          if (a_front.flit[F_SEEN_BIT]) begin
            a_flit_done = 1'b1;
            init_valid = 1'b1;
          end else if (a_quiet) begin
            a_flit_done = 1'b1;
            init_valid = 1'b1;
            restart = 1'b1;
            flush = 1'b1;
            if (owner == OWN_B || (owner == OWN_BUFFER && xbar_open)) begin
              out_source = OUT_ERROR_TAIL;
            end
            owner_next = OWN_NONE;
          end
        end else if (!a_settled) begin
          // Packets behind an INIT wait until link_running shows its outcome.
        end else if (!running) begin
          a_flit_done = 1'b1;
        end else if (a_ht == HT_CONTROL) begin
          a_flit_done = 1'b1;
        end else if (a_behind) begin
          a_flit_done = 1'b1;
          stale_a = 1'b1;
        end else if (a_held && !a_first) begin
          a_flit_done = 1'b1;
          stale_a = 1'b1;
        end else if (a_equal && a_start_free) begin
          owner_next = OWN_A;
          out_source = OUT_A;
          a_flit_done = 1'b1;
        end else if (!a_equal && a_drop_ahead) begin
          // R_Exp is lost on both paths, so drop this copy and the buffer and let the sender replay.
          a_flit_done = 1'b1;
          flush = 1'b1;
        end

        // GIVE-UP
        // A head left undecided while the decoder's buffer is all but full is dropped in that
        // same cycle, whatever it waits for, and a replay brings the packet again. The margin
        // of the flag in rs_correct counts on no further wait.
        if (decoder_full && !a_flit_done) begin
          a_flit_done = 1'b1;
          give_up = 1'b1;
        end
      end else if (a_front.flit_valid) begin
        a_flit_done = 1'b1;
        if (owner == OWN_A) begin
          out_source = OUT_A;
          if (a_front.tail) begin
            owner_next = OWN_NONE;
            advance = a_front.tail_good;
            packet_a = a_front.tail_good;
            out_error = !a_front.tail_good;
          end
        end
      end else begin
        a_lost_done = 1'b1;
        if (owner == OWN_A) begin
          out_source = OUT_ERROR_TAIL;
          owner_next = OWN_NONE;
        end
      end
    end

    if (flush) begin
      b_writing_next = 1'b0;
    end
  end

  // Acknowledgments come from every good head and ACK packet while the link runs.
  assign ack_a = a_flit_done
              && a_front.head
              && a_front.head_good
              && running
              && a_settled
              && (a_ht == HT_HEAD || a_type == TYPE_ACK);

  // A head that waits for R_Exp while path B does not have it keeps R_Exp until it is decided.
  assign a_first_next = a_front.flit_valid
                     && a_front.head
                     && a_front.head_good
                     && a_ht == HT_HEAD
                     && running
                     && a_settled
                     && a_equal
                     && !a_flit_done
                     && owner != OWN_A
                     && (a_first || (owner_next == OWN_NONE && !b_has_expected && !buffer_unsettled));

  // CREDITS AND OUTPUT REGISTER
  logic              out_valid;
  logic [FLIT_W-1:0] out_flit;

  assign out_valid = out_source != OUT_NONE;

  always_comb begin
    case (out_source)
      OUT_A:      out_flit = a_front.flit;
      OUT_B:      out_flit = b_flit;
      OUT_BUFFER: out_flit = {read_data_q, lower_half_q};
      default:    out_flit = {{(FLIT_W - 2){1'b0}}, HT_TAIL};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_rx_valid <= 1'b0;
      xbar_rx_error <= 1'b0;
    end else begin
      xbar_rx_valid <= out_valid;
      xbar_rx_error <= out_error || out_source == OUT_ERROR_TAIL;
    end
  end

  // The crossbar grants from a few cycles after the shared core reset, while
  // the port still holds its start reset, so the count runs from then on.
  always_ff @(posedge clk) begin
    if (credit_rst) begin
      credit_return <= 1'b0;
      credits <= '0;
    end else begin
      credit_return <= xbar_rx_credit;
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(out_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      xbar_rx_flit <= out_flit;
    end
  end

  // Open packet at the crossbar, as seen after the flit now in the output register.
  logic xbar_open_q;

  always_comb begin
    if (xbar_rx_valid && xbar_rx_flit[F_HT_LSB +: 2] == HT_HEAD) begin
      xbar_open = 1'b1;
    end else if (xbar_rx_valid && xbar_rx_flit[F_HT_LSB +: 2] == HT_TAIL) begin
      xbar_open = 1'b0;
    end else begin
      xbar_open = xbar_open_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_open_q <= 1'b0;
    end else begin
      xbar_open_q <= xbar_open;
    end
  end

  // MERGE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWN_NONE;
      close_pending <= 1'b0;
      r_exp <= '0;
      b_writing <= 1'b0;
      a_first <= 1'b0;
    end else begin
      owner <= owner_next;
      close_pending <= close_pending_next;
      b_writing <= b_writing_next;
      a_first <= a_first_next;
      if (restart) begin
        r_exp <= '0;
      end else if (advance) begin
        r_exp <= r_exp + SEQ_W'(1);
      end
    end
  end

  // LINK START
  // link_running comes back from the transmitter INIT_SETTLE cycles after link_init_valid, and
  // path A's next head waits that long, so that it sees the state the INIT left.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      init_settle <= '0;
    end else begin
      running <= link_running;
      if (init_valid) begin
        init_settle <= 3'(INIT_SETTLE);
      end else if (init_settle != '0) begin
        init_settle <= init_settle - 3'd1;
      end
    end
  end

  // WHOLE COPIES IN THE BUFFER
  // A committed packet leaves the buffer only by going out, which advances R_Exp past it, or by
  // a flush. Its bit is cleared as R_Exp passes it, so a set bit always names a packet ahead.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      held_whole <= '0;
    end else begin
      if (commit && commit_in_order && commit_distance[SEQ_W-1:4] == '0) begin
        held_whole[b_write_seq[3:0]] <= 1'b1;
      end
      if (advance) begin
        held_whole[r_exp[3:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && commit_in_order) begin
      commit_top <= b_write_seq;
    end
  end

  always_ff @(posedge clk) begin
    b_write_seq <= b_write_seq_next;
    b_write_len <= b_write_len_next;
    b_write_start <= b_write_start_next;
  end

  // BYPASS BUFFER POINTERS
  logic [POINTER_W-1:0] write_after;

  always_comb begin
    write_after = write_base + POINTER_W'(buffer_write);
    if (rewind_after) begin
      write_after = commit_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_after;
      if (commit) begin
        commit_pointer <= write_after;
      end
      if (pop_front) begin
        read_pointer <= read_pointer + POINTER_W'(front_len);
      end
    end
  end

  // BYPASS BUFFER WRITE
  // Each flit takes two entries, lower half first, in its first two cycles on b_flit: the cycle it
  // is shown, or for a tail the cycle before. b_flit holds a flit for at least two cycles.
  logic              memory_write;
  logic [6:0]        memory_write_addr;
  logic [HALF_W-1:0] memory_write_data;

  assign memory_write = buffer_write || high_write_pending;
  assign memory_write_addr = buffer_write ? {write_base[5:0], 1'b0} : high_write_addr;
  assign memory_write_data = buffer_write ? b_flit[HALF_W-1:0] : b_flit[FLIT_W-1:HALF_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      high_write_pending <= 1'b0;
      b_held <= 1'b0;
    end else begin
      high_write_pending <= buffer_write;
      b_held <= (b_valid && buffer_write) || (b_held && !b_valid && !b_tail_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_write) begin
      high_write_addr <= {write_base[5:0], 1'b1};
    end
  end

  // BYPASS BUFFER READ
  logic                 drain_read;
  logic                 drain_end;
  logic [POINTER_W-1:0] next_head;
  logic                 chain_next;
  logic                 memory_read;
  logic [6:0]           memory_read_addr;

  assign drain_read = drain_left != '0
                   && (drain_high || !drain_live || (drain_cursor != write_pointer[5:0] && !live_hold && (drain_left != 4'd1 || !b_writing)));
  assign drain_end = drain_read && drain_high && drain_left == 4'd1 && !chain_head;
  assign next_head = read_pointer + POINTER_W'(front_len);
  assign chain_next = drain_end
                   && (next_head != commit_pointer
                    || (b_writing && next_head == b_write_start && write_pointer != next_head)
                    || (b_valid && b_head && buffer_write && write_base == next_head));
  assign memory_read = peek_issue || drain_read;
  assign memory_read_addr = peek_issue ? {read_pointer[5:0], 1'b0} : {drain_cursor, drain_high};

  always_ff @(posedge clk) begin
    if (rst || flush || drain_stop) begin
      drain_left <= '0;
      drain_high <= 1'b0;
      chain_head <= 1'b0;
    end else if (drain_start) begin
      drain_cursor <= read_pointer[5:0];
      drain_left <= front_len;
      drain_high <= 1'b0;
    end else if (live_start) begin
      drain_cursor <= read_pointer[5:0];
      drain_left <= b_write_len;
      drain_high <= 1'b0;
    end else if (chain_start) begin
      drain_left <= chain_len - 4'd1;
      chain_head <= 1'b0;
    end else if (chain_cancel) begin
      chain_head <= 1'b0;
    end else if (drain_read) begin
      drain_high <= !drain_high;
      if (drain_high) begin
        drain_cursor <= drain_cursor + 6'd1;
        drain_left <= chain_next ? 4'd1 : drain_left - 4'd1;
      end
      if (chain_next) begin
        chain_head <= 1'b1;
      end
    end
  end

  // The reads run behind the writes, and a tail is read only after path B has shown it.
  always_ff @(posedge clk) begin
    if (rst || flush || drain_stop) begin
      drain_live <= 1'b0;
    end else if (live_start) begin
      drain_live <= b_writing;
    end else if (chain_start) begin
      drain_live <= chain_writing;
    end else if (!b_writing && (b_valid || b_tail_pending)) begin
      drain_live <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush || drain_stop) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= memory_read;
      tag2_valid <= tag1_valid && !chain_cancel;
    end
  end

  always_ff @(posedge clk) begin
    tag1_peek <= peek_issue;
    tag1_high <= drain_high;
    tag1_last <= drain_end;
    tag1_chain <= chain_head;
    tag2_peek <= tag1_peek;
    tag2_high <= tag1_high && !tag1_peek;
    tag2_last <= tag1_last && !tag1_peek;
    tag2_chain <= tag1_chain && !tag1_peek;
  end

  // Read data is registered as it leaves the SRAMs, before any logic.
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  always_ff @(posedge clk) begin
    if (tag2_valid && !tag2_high && !tag2_peek) begin
      lower_half_q <= read_data_q;
    end
  end

  // FRONT PACKET OF THE BUFFER
  always_ff @(posedge clk) begin
    if (rst || flush || live_abort || live_body) begin
      front_state <= FRONT_EMPTY;
    end else if (pop_front) begin
      front_state <= chain_head ? FRONT_PEEK : FRONT_EMPTY;
    end else if (live_start) begin
      front_state <= FRONT_KNOWN;
    end else if (peek_issue) begin
      front_state <= FRONT_PEEK;
    end else if (chain_cancel && (chain_writing || !chain_present)) begin
      front_state <= FRONT_EMPTY;
    end else if (tag2_valid && (tag2_peek || chain_decide)) begin
      front_state <= FRONT_KNOWN;
    end
  end

  always_ff @(posedge clk) begin
    if (live_start) begin
      front_seq <= b_write_seq;
      front_len <= b_write_len;
    end else if (tag2_valid && (tag2_peek || chain_decide)) begin
      front_seq <= chain_seq;
      front_len <= chain_len;
    end
  end

  sram_128x64_1r1w u_bypass_lower (
    .clk          (clk),
    .write_enable (memory_write),
    .write_addr   (memory_write_addr),
    .write_data   (memory_write_data[63:0]),
    .read_enable  (memory_read),
    .read_addr    (memory_read_addr),
    .read_data    (read_data[63:0])
  );

  sram_128x64_1r1w u_bypass_upper (
    .clk          (clk),
    .write_enable (memory_write),
    .write_addr   (memory_write_addr),
    .write_data   (memory_write_data[127:64]),
    .read_enable  (memory_read),
    .read_addr    (memory_read_addr),
    .read_data    (read_data[127:64])
  );

  // PATH A SKID BUFFER
  // The front entry has a register of its own, so that path A's decision reads flops. The decoder
  // stops within one cycle of path_a_stall, so at most three more flits follow a held one.
  logic       a_entry_done;
  logic       a_partly_done;
  logic       a_incoming_present;
  logic       skid_pop;
  logic       skid_push;
  logic [1:0] stored_count_next;
  a_entry_t   a_remainder;

  assign a_incoming_present = a_valid || a_lost;
  assign a_entry_done = a_front.flit_valid ? a_flit_done && !a_front.lost : a_lost_done;
  assign a_partly_done = a_front.flit_valid && a_flit_done && a_front.lost;
  assign skid_pop = front_valid && a_entry_done && stored_count != '0;
  assign skid_push = a_incoming_present && front_valid && (stored_count != '0 || !a_entry_done);
  assign stored_count_next = stored_count + 2'(skid_push) - 2'(skid_pop);

  always_comb begin
    a_remainder = a_front;
    a_remainder.flit_valid = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      stored_read <= '0;
      stored_write <= '0;
      stored_count <= '0;
    end else begin
      if (!front_valid || a_entry_done) begin
        front_valid <= stored_count != '0 || (a_incoming_present && (front_valid || !a_entry_done));
      end
      stored_count <= stored_count_next;
      if (skid_pop) begin
        stored_read <= stored_read == 2'(SKID_DEPTH - 2) ? '0 : stored_read + 2'd1;
      end
      if (skid_push) begin
        stored_write <= stored_write == 2'(SKID_DEPTH - 2) ? '0 : stored_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_partly_done) begin
      front_entry <= a_remainder;
    end else if (front_valid && a_entry_done && stored_count != '0) begin
      front_entry <= stored[stored_read];
    end else if (a_entry_done || !front_valid) begin
      front_entry <= a_incoming;
    end
    if (skid_push) begin
      stored[stored_write] <= a_incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_a_stall <= 1'b0;
    end else begin
      path_a_stall <= stored_count_next != '0 || (front_valid && !a_entry_done) || a_partly_done
                   || (a_incoming_present && (front_valid || !a_entry_done));
    end
  end

  // LINK STATE AND EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      link_rseq_valid <= 1'b0;
      link_ack_valid <= 1'b0;
      link_ack_request <= 1'b0;
      link_init_valid <= 1'b0;
      packet_a_event <= 1'b0;
      packet_b_event <= 1'b0;
      stale_event <= '0;
      bypass_drop_event <= 1'b0;
      error_tail_event <= 1'b0;
    end else begin
      link_rseq_valid <= advance;
      link_ack_valid <= ack_a || ack_b;
      link_ack_request <= stale_a || stale_b || stale_buffer;
      link_init_valid <= init_valid;
      packet_a_event <= packet_a;
      packet_b_event <= packet_b;
      stale_event <= 2'(stale_a) + 2'(stale_b) + 2'(stale_buffer);
      bypass_drop_event <= bypass_drop;
      error_tail_event <= out_source == OUT_ERROR_TAIL || out_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_rseq <= '0;
      link_ack <= '0;
      link_init_seen <= 1'b0;
      link_init_run <= 1'b0;
    end else begin
      if (advance) begin
        link_rseq <= r_exp;
      end
      // Path A lags, so path B's acknowledgment is the newer one when both come in a cycle.
      if (ack_b) begin
        link_ack <= b_flit[F_ACK_LSB +: SEQ_W];
      end else if (ack_a) begin
        link_ack <= a_front.flit[F_ACK_LSB +: SEQ_W];
      end
      if (init_valid) begin
        link_init_seen <= a_front.flit[F_SEEN_BIT];
        link_init_run <= a_front.flit[F_RUN_BIT];
      end
    end
  end

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (clk),
    .rst  (rst),
    .seen (checks_on)
  );

  // INTERFACE RULES
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(skid_push && !skid_pop && stored_count == 2'(SKID_DEPTH - 1)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(owner == OWN_A && (close_pending || (b_valid && (b_live || owner == OWN_B)))));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(buffer_write && high_write_pending));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(out_valid && credits == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(out_valid && out_flit[F_HT_LSB +: 2] == HT_HEAD && !credits_for_head));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(drain_start && out_source != OUT_NONE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(live_start && out_source != OUT_NONE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(chain_decide && owner != OWN_NONE));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(a_first && (owner == OWN_B || owner == OWN_BUFFER)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(credit_return && credits == '1));

endmodule
