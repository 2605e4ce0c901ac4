// Link check of one decoded path: head CRC, packet CRC, flit order and packet length.
module link_check
  import ananke_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // FLITS FROM THE POST-FEC PATH
  input  logic              flit_valid,         // at most one every two cycles
  input  logic [FLIT_W-1:0] flit,
  input  logic              lost_block,         // comes after a flit in the same cycle

  // CHECKED FLITS TO THE MERGE
  output logic              chk_valid,          // heads and bodies one cycle later, tails two
  output logic [FLIT_W-1:0] chk_flit,
  output logic              chk_head,           // head or control flit
  output logic              chk_head_good,
  output logic              chk_tail,
  output logic              chk_tail_good,
  output logic              chk_tail_pending,   // chk_flit holds a tail shown in the next cycle
  output logic              chk_lost,           // open packet broken, after chk_flit
  output logic [SEQ_W-1:0]  chk_tseq,

  // EVENTS FOR THE COUNTERS
  output logic              crch_error,
  output logic              crcp_error
);

  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  localparam int HALF_W = FLIT_W / 2;
  localparam int TAIL_HIGH_W = F_CRCP_LSB - HALF_W;   // tail bits 223:128

  // CRC STEPS, BIT 0 FIRST
  function automatic logic [15:0] crc16_head(input logic [15:0] crc_in, input logic [F_CRCH_LSB-1:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < F_CRCH_LSB; i++) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ ({16{feedback}} & CRC16_POLY);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_tail_high(input logic [31:0] crc_in, input logic [TAIL_HIGH_W-1:0] data);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < TAIL_HIGH_W; i++) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ ({32{feedback}} & CRC32_POLY);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc_in, input logic [31:0] data);
    logic [31:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 0; i < 32; i++) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0} ^ ({32{feedback}} & CRC32_POLY);
    end
    return crc;
  endfunction

  // INPUT DECODE
  logic [1:0]  ht;
  logic [3:0]  flit_type;
  logic [3:0]  flit_len;
  logic        is_head;
  logic        is_control;
  logic        is_body;
  logic        is_tail;
  logic        crch_match;
  logic        data_fields_ok;
  logic        control_fields_ok;
  logic        head_good;

  assign ht = flit[F_HT_LSB +: 2];
  assign flit_type = flit[F_TYPE_LSB +: 4];
  assign flit_len = flit[F_LEN_LSB +: 4];
  assign is_head = ht == HT_HEAD;
  assign is_control = ht == HT_CONTROL;
  assign is_body = ht == HT_BODY;
  assign is_tail = ht == HT_TAIL;

  assign crch_match = crc16_head(CRC16_INIT, flit[F_CRCH_LSB-1:0]) == flit[F_CRCH_LSB +: 16];

  assign data_fields_ok = flit_type == TYPE_DATA
                       && flit_len >= 4'd3
                       && flit[F_CRCH_LSB-1:F_SEEN_BIT] == '0;

  assign control_fields_ok = flit_len == 4'd1
                          && flit[F_TSEQ_LSB +: SEQ_W] == '0
                          && flit[F_CRCH_LSB-1:F_RUN_BIT+1] == '0
                          && (flit_type == TYPE_INIT || (flit_type == TYPE_ACK && !flit[F_SEEN_BIT] && !flit[F_RUN_BIT]));

  assign head_good = crch_match && (is_head ? data_fields_ok : control_fields_ok);

  // PACKET ORDER AND LENGTH
  logic       packet_open;
  logic [3:0] packet_len;
  logic [3:0] flit_count;                       // flits of the open packet so far
  logic       take_head;
  logic       at_tail_position;
  logic       take_body;
  logic       body_overrun;
  logic       take_tail;
  logic       open_after_flit;
  logic       lost_next;

  assign take_head = flit_valid && (is_head || is_control);
  assign at_tail_position = flit_count == packet_len - 4'd1;
  assign take_body = flit_valid && is_body && packet_open && !at_tail_position;
  assign body_overrun = flit_valid && is_body && packet_open && at_tail_position;
  assign take_tail = flit_valid && is_tail && packet_open;

  always_comb begin
    if (take_head) begin
      open_after_flit = is_head && head_good;
    end else if (take_tail || body_overrun) begin
      open_after_flit = 1'b0;
    end else begin
      open_after_flit = packet_open;
    end
  end

  // A body where the tail belongs is dropped, and the packet is reported broken.
  assign lost_next = body_overrun || (lost_block && open_after_flit);

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= open_after_flit && !lost_block;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      packet_len <= flit_len;
      flit_count <= 4'd1;
    end else if (take_body) begin
      flit_count <= flit_count + 4'd1;
    end
  end

  // OUTPUT REGISTER
  // A tail is held here one more cycle while its CRC-P finishes, and is shown with chk_valid then.
  logic tail_pending;
  logic tail_length_ok;

  assign chk_tail_pending = tail_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= 1'b0;
      tail_pending <= 1'b0;
      chk_lost <= 1'b0;
      crch_error <= 1'b0;
    end else begin
      chk_valid <= take_head || take_body || tail_pending;
      tail_pending <= take_tail;
      chk_lost <= lost_next;
      crch_error <= take_head && !crch_match;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head || take_body || take_tail) begin
      chk_flit <= flit;
      chk_head <= take_head;
      chk_head_good <= head_good;
      chk_tail <= take_tail;
      tail_length_ok <= at_tail_position;
    end
  end

  assign chk_tseq = chk_flit[F_TSEQ_LSB +: SEQ_W];

  // PACKET CRC, 128 BITS A CYCLE
  // One engine takes a flit's lower half on arrival and its upper half from the output register
  // in the next cycle, which the two-cycle spacing of flits leaves free. A tail's check is the
  // engine's state after 96 of the upper bits.
  logic [31:0]       crc_state;                 // after the last whole flit of the packet
  logic [31:0]       crc_lower;                 // after the lower half of chk_flit
  logic              upper_pending;             // a head or body is on chk_flit
  logic              upper_turn;
  logic [HALF_W-1:0] engine_data;
  logic [31:0]       engine_start;
  logic [31:0]       engine_tail;
  logic [31:0]       engine_result;
  logic              crcp_match;

  assign upper_turn = upper_pending || tail_pending;
  assign engine_data = upper_turn ? chk_flit[FLIT_W-1:HALF_W] : flit[HALF_W-1:0];

  always_comb begin
    if (upper_turn) begin
      engine_start = crc_lower;
    end else if (take_head) begin
      engine_start = CRC32_INIT;
    end else begin
      engine_start = crc_state;
    end
  end

  assign engine_tail = crc32_tail_high(engine_start, engine_data[TAIL_HIGH_W-1:0]);
  assign engine_result = crc32_word(engine_tail, engine_data[HALF_W-1:TAIL_HIGH_W]);
  assign crcp_match = engine_tail == chk_flit[F_CRCP_LSB +: 32];

  always_ff @(posedge clk) begin
    if (take_head || take_body || take_tail) begin
      crc_lower <= engine_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_pending <= 1'b0;
    end else begin
      upper_pending <= take_head || take_body;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_pending) begin
      crc_state <= engine_result;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_pending) begin
      chk_tail_good <= crcp_match && tail_length_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crcp_error <= 1'b0;
    end else begin
      crcp_error <= tail_pending && !crcp_match;
    end
  end

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (clk),
    .rst  (rst),
    .seen (checks_on)
  );

  // INPUT RULES
  logic flit_valid_q;

  always_ff @(posedge clk) begin
    flit_valid_q <= flit_valid && !rst;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(flit_valid && flit_valid_q));

endmodule
