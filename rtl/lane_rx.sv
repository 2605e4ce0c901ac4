// Lane receiver: pin capture, marker lock, bit alignment and the lane FIFO into the core clock.
module lane_rx
  import ananke_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [31:0] lane_data,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rd_enable,
  input  logic        rd_rewind,            // rd_word is not consumed; read again from the oldest word not consumed
  output logic        rd_valid,
  output logic [45:0] rd_word,
  output logic        fifo_empty,
  input  logic        flush,
  output logic        locked,
  output logic        overflow
);

  localparam logic [63:0] AM_SYNC = 64'hA5F0_C33C_965A_0FF0;
  localparam int MARKER_WORDS = MARKER_PERIOD * RS_N * SYM_W / (LANES * LANE_W);

  // LANE RESET

  logic lane_rst;

  reset_sync u_lane_reset (
    .clk      (lane_clk),
    .rst_n_in (lane_rst_n),
    .rst_out  (lane_rst)
  );

  // CAPTURE

  logic [31:0] lane_word;
  logic [31:0] lane_previous;
  logic [31:0] lane_older;
  logic [63:0] search_window;
  logic [63:0] write_window;

  always_ff @(posedge lane_clk) begin
    lane_word <= lane_data;
    lane_previous <= lane_word;
    lane_older <= lane_previous;
  end

  assign search_window = {lane_word, lane_previous};
  assign write_window = {lane_previous, lane_older};

  // MARKER SEARCH

  // The first half of the sync pattern is matched a word early, so the whole
  // pattern is known when the marker's first word reaches the FIFO write.
  logic [31:0] low_found;
  logic [31:0] low_found_before;
  logic [31:0] sync_found;
  logic [4:0]  found_offset;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      low_found[k] = search_window[k +: 32] == AM_SYNC[31:0];
      sync_found[k] = low_found_before[k] && search_window[k +: 32] == AM_SYNC[63:32];
    end
  end

  always_ff @(posedge lane_clk) begin
    low_found_before <= low_found;
  end

  always_comb begin
    found_offset = '0;
    for (int k = 31; k >= 0; k--) begin
      if (sync_found[k]) begin
        found_offset = 5'(k);
      end
    end
  end

  // BIT ALIGNMENT

  logic [4:0]  offset;
  logic [31:0] aligned_word;

  assign aligned_word = write_window[{1'b0, offset} +: 32];

  // MARKER CHECKS

  logic low_match;
  logic high_match;
  logic lane_field_good;
  logic lane_match;

  assign low_match = aligned_word == AM_SYNC[31:0];
  assign high_match = aligned_word == AM_SYNC[63:32];
  assign lane_field_good = aligned_word[15:8] == ~aligned_word[7:0] && aligned_word[7:2] == '0;

  // LOCK

  logic        lane_locked;
  logic        lock_found;
  logic [17:0] word_position;               // of the word at the FIFO write, 0 at the marker
  logic        position_wrap;
  logic        confirmed;                   // lane field of the first marker seen
  logic [1:0]  miss_count;
  logic        marker_good;
  logic [1:0]  lane_number;

  assign lock_found = !lane_locked && |sync_found;
  assign position_wrap = word_position == 18'(MARKER_WORDS - 1);
  assign lane_match = lane_field_good && aligned_word[1:0] == lane_number;

  // A lane locks on the first sync pattern found and writes that marker. Its
  // lane field, two words on, must then be good, or the lock is dropped. From
  // then on every marker is expected by count. The lane drops lock only on the
  // third missed marker in a row, so a single corrupted marker is still tagged
  // and costs no alignment.
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_locked <= 1'b0;
      offset <= '0;
      word_position <= '0;
      confirmed <= 1'b0;
      miss_count <= '0;
      marker_good <= 1'b0;
      lane_number <= '0;
    end else if (lock_found) begin
      lane_locked <= 1'b1;
      offset <= found_offset;
      word_position <= 18'd1;
      confirmed <= 1'b0;
      miss_count <= '0;
      marker_good <= 1'b1;
    end else if (lane_locked) begin
      if (position_wrap) begin
        word_position <= '0;
      end else begin
        word_position <= word_position + 18'd1;
      end

      if (word_position == 18'd0) begin
        marker_good <= low_match;
      end
      if (word_position == 18'd1) begin
        marker_good <= marker_good && high_match;
      end
      if (word_position == 18'd2) begin
        if (!confirmed) begin
          confirmed <= 1'b1;
          lane_number <= aligned_word[1:0];
          lane_locked <= marker_good && lane_field_good;
        end else if (marker_good && lane_match) begin
          miss_count <= '0;
        end else if (miss_count == 2'd2) begin
          lane_locked <= 1'b0;
        end else begin
          miss_count <= miss_count + 2'd1;
        end
      end
    end
  end

  // FIFO WRITE SIDE

  // The write side holds while the core side requests a flush, and shows that
  // it holds through write_held. It follows the request during its own reset
  // too, so a flush that began before the reset completes while the lane is
  // down.
  logic        write_held;
  logic        flush_request;
  logic        flush_request_lane;
  logic [5:0]  write_address;
  logic [5:0]  write_gray;
  logic [5:0]  release_gray_lane;
  logic        fifo_full;
  logic        write_request;
  logic        write_word;
  logic        overflow_flag;
  logic        marker_start;
  logic [45:0] write_data;

  sync_bit u_request_sync (
    .clk      (lane_clk),
    .data_in  (flush_request),
    .data_out (flush_request_lane)
  );

  always_ff @(posedge lane_clk) begin
    write_held <= flush_request_lane;
  end

  assign fifo_full = write_gray == {~release_gray_lane[5:4], release_gray_lane[3:0]};
  assign write_request = lane_locked || lock_found;
  assign write_word = !write_held && write_request && !fifo_full;
  assign marker_start = lock_found || (lane_locked && word_position == 18'd0);
  assign write_data = {13'd0, marker_start, lock_found ? AM_SYNC[31:0] : aligned_word};

  always_ff @(posedge lane_clk) begin
    if (lane_rst || write_held) begin
      write_address <= '0;
      write_gray <= '0;
      overflow_flag <= 1'b0;
    end else begin
      if (write_word) begin
        write_address <= write_address + 6'd1;
        write_gray <= (write_address + 6'd1) ^ ((write_address + 6'd1) >> 1);
      end
      if (write_request && fifo_full) begin
        overflow_flag <= 1'b1;
      end
    end
  end

  // MEMORY

  logic       read_word;
  logic [5:0] read_address;
  logic [45:0] read_data;

  sram_32x46_2clk u_fifo (
    .write_clk    (lane_clk),
    .write_enable (write_word),
    .write_addr   (write_address[4:0]),
    .write_data   (write_data),
    .read_clk     (core_clk),
    .read_enable  (read_word),
    .read_addr    (read_address[4:0]),
    .read_data    (read_data)
  );

  // CROSSINGS

  logic [5:0] release_gray;
  logic [5:0] write_gray_core;
  logic       write_held_core;
  logic       lane_rst_core;
  logic       overflow_core;

  sync_bus #(.WIDTH(6)) u_release_sync (
    .clk      (lane_clk),
    .data_in  (release_gray),
    .data_out (release_gray_lane)
  );

  sync_bus #(.WIDTH(6)) u_write_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  sync_bit u_held_sync (
    .clk      (core_clk),
    .data_in  (write_held),
    .data_out (write_held_core)
  );

  // The core side sees the lane reset from the pin, not through the lane
  // clock, so it clears its pointers while the lane is down.
  reset_sync u_lane_reset_core (
    .clk      (core_clk),
    .rst_n_in (lane_rst_n),
    .rst_out  (lane_rst_core)
  );

  sync_bit u_locked_sync (
    .clk      (core_clk),
    .data_in  (lane_locked),
    .data_out (locked)
  );

  sync_bit u_overflow_sync (
    .clk      (core_clk),
    .data_in  (overflow_flag),
    .data_out (overflow_core)
  );

  // FLUSH HANDSHAKE

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CLEAR,
    RELEASE
  } flush_state_t;

  flush_state_t flush_state;

  // Both pointers are cleared in CLEAR, one core cycle before the request falls,
  // so the lane side sees the cleared read pointer no later than the request.
  // A lane in reset takes no flush, because its reset clears both pointers
  // already, and a handshake that outlasted a short reset would hold back the
  // marker word that the lane locks on.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_state <= REQUEST;
      flush_request <= 1'b1;
    end else if (flush && !lane_rst_core) begin
      flush_state <= REQUEST;
      flush_request <= 1'b1;
    end else begin
      case (flush_state)
        REQUEST: begin
          if (write_held_core) begin
            flush_state <= CLEAR;
          end
        end

        CLEAR: begin
          flush_state <= RELEASE;
          flush_request <= 1'b0;
        end

        RELEASE: begin
          if (!write_held_core) begin
            flush_state <= IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // FIFO READ SIDE

  logic [5:0] read_gray;
  logic [5:0] release_address;              // oldest word not consumed
  logic       read_pending;
  logic       consume;

  assign fifo_empty = flush_state != IDLE || lane_rst_core || read_gray == write_gray_core;
  assign read_word = rd_enable && !fifo_empty && !rd_rewind;
  assign consume = rd_valid && !rd_rewind;

  always_ff @(posedge core_clk) begin
    if (core_rst || lane_rst_core || flush_state == CLEAR) begin
      read_address <= '0;
      read_gray <= '0;
      release_address <= '0;
      release_gray <= '0;
    end else begin
      if (rd_rewind) begin
        read_address <= release_address;
        read_gray <= release_gray;
      end else if (read_word) begin
        read_address <= read_address + 6'd1;
        read_gray <= (read_address + 6'd1) ^ ((read_address + 6'd1) >> 1);
      end
      if (consume) begin
        release_address <= release_address + 6'd1;
        release_gray <= (release_address + 6'd1) ^ ((release_address + 6'd1) >> 1);
      end
    end
  end

  // A read issued before a rewind or a flush is dropped on its way out.
  always_ff @(posedge core_clk) begin
    if (core_rst || lane_rst_core || flush || flush_state != IDLE) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= read_word;
      rd_valid <= read_pending && !rd_rewind;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      rd_word <= read_data;
    end
  end

  // OVERFLOW PULSE

  logic overflow_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow_seen <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
      overflow <= overflow_core && !overflow_seen;
    end
  end

endmodule
