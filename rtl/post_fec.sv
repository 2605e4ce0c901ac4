// Post-FEC path: marker and parity removal, 257b block decode, descrambling and flit assembly.
module post_fec
  import ananke_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                group_valid,
  input  logic [119:0]        group_data,
  input  logic [5:0]          group_index,
  input  logic                group_marker,
  input  logic                group_uncorrectable,
  input  logic                align_lost,

  output logic                flit_to_check_valid,
  output logic [FLIT_W-1:0]   flit_to_check,
  output logic                lost_block,
  output logic                count_bad_block,
  output logic                count_dropped_block
);

  localparam int GROUP_W = 120;
  localparam int WINDOW_BASE = 118;         // earliest block start, block 14 in group 29
  localparam int WINDOW_W = 3 * GROUP_W + (GROUP_W - WINDOW_BASE);
  localparam int STEP = BLOCK_W - 2 * GROUP_W;
  localparam int COARSE_N = 7;
  localparam int FINE_N = 3;
  localparam int COARSE_W = BLOCK_W + FINE_N - 1;
  localparam int SCRAMBLE_TAP = 39;
  localparam int SCRAMBLE_LEN = 58;
  localparam logic [3:0] IDLE_CODE = 4'h1;

  // BLOCK POSITIONS

  function automatic int last_group(int b);
    return (BLOCK_W * b + BLOCK_W - 1) / GROUP_W;
  endfunction

  // Start of block b in the window, which begins at bit WINDOW_BASE of the
  // group three back from the block's last group.
  function automatic int block_start(int b);
    return BLOCK_W * b - GROUP_W * (last_group(b) - 3) - WINDOW_BASE;
  endfunction

  // Block starts are 17 * i + j bits into the window with j of 0 to 2, because
  // a block is 17 bits longer than two groups. The shift is split into a coarse
  // and a fine one-hot select, decoded a stage ahead.
  logic                block_end;
  logic                block_in_marker;     // blocks 0 and 1, replaced by the marker
  logic                block_early;         // starts in the group three back
  logic [COARSE_N-1:0] coarse_select;
  logic [FINE_N-1:0]   fine_select;

  always_comb begin
    block_end = 1'b0;
    block_in_marker = 1'b0;
    block_early = 1'b0;
    coarse_select = '0;
    fine_select = '0;
    for (int b = 0; b < BLOCKS_PER_CW; b++) begin
      if (group_index == 6'(last_group(b))) begin
        block_end = 1'b1;
        block_in_marker = b < 2;
        block_early = block_start(b) < GROUP_W - WINDOW_BASE;
        coarse_select[block_start(b) / STEP] = 1'b1;
        fine_select[block_start(b) % STEP] = 1'b1;
      end
    end
  end

  // STAGE 1: GROUP REGISTER AND HISTORY

  logic                          stage_valid;
  logic                          stage_lost;
  logic [GROUP_W-1:0]            stage_data;
  logic                          stage_flag;
  logic                          stage_end;
  logic                          stage_skip;
  logic                          stage_early;
  logic [COARSE_N-1:0]           stage_coarse;
  logic [FINE_N-1:0]             stage_fine;
  logic [GROUP_W-1:0]            history1;
  logic [GROUP_W-1:0]            history2;
  logic [GROUP_W-WINDOW_BASE-1:0] history3;
  logic                          history1_flag;
  logic                          history2_flag;
  logic                          history3_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_lost <= 1'b0;
    end else begin
      stage_valid <= group_valid;
      stage_lost <= align_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      stage_data <= group_data;
      stage_flag <= group_uncorrectable;
      stage_end <= block_end;
      stage_skip <= group_marker && block_in_marker;
      stage_early <= block_early;
      stage_coarse <= coarse_select;
      stage_fine <= fine_select;
      history1 <= stage_data;
      history2 <= history1;
      history3 <= history2[GROUP_W-1:WINDOW_BASE];
      history1_flag <= stage_flag;
      history2_flag <= history1_flag;
      history3_flag <= history2_flag;
    end
  end

  // STAGE 2: COARSE BLOCK EXTRACTION

  logic [WINDOW_W-1:0] window;
  logic [COARSE_W-1:0] coarse_next;
  logic                block_take;
  logic                block_valid;
  logic                block_lost;
  logic [COARSE_W-1:0] coarse_block;
  logic [FINE_N-1:0]   block_fine;
  logic                block_flagged;

  assign window = {stage_data, history1, history2, history3};
  assign block_take = stage_valid && stage_end && !stage_skip;

  always_comb begin
    coarse_next = '0;
    for (int i = 0; i < COARSE_N; i++) begin
      coarse_next = coarse_next | ({COARSE_W{stage_coarse[i]}} & window[STEP * i +: COARSE_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_lost <= 1'b0;
    end else begin
      block_valid <= block_take && !stage_lost;
      block_lost <= stage_lost;
    end
  end

  // Blocks 7 and 14 start in the group three back, every other block two back.
  always_ff @(posedge clk) begin
    if (block_take) begin
      coarse_block <= coarse_next;
      block_fine <= stage_fine;
      block_flagged <= stage_flag || history1_flag || history2_flag || (stage_early && history3_flag);
    end
  end

  // STAGE 3: FINE EXTRACTION, DESCRAMBLE AND FAN-OUT REGISTER

  logic [BLOCK_W-1:0] block;

  always_comb begin
    block = '0;
    for (int j = 0; j < FINE_N; j++) begin
      block = block | ({BLOCK_W{block_fine[j]}} & coarse_block[j +: BLOCK_W]);
    end
  end

  logic [FLIT_W-1:0]              payload;
  logic [SCRAMBLE_LEN+FLIT_W-1:0] scrambled;
  logic [FLIT_W-1:0]              descrambled;
  logic [SCRAMBLE_LEN-1:0]        scramble_history;
  logic                           data_block;
  logic                           idle_block;
  logic                           deliver;
  logic                           bad;
  logic                           dropped;

  // Payload bits 7:0 of a control group ({4'b0, code}) are not rebuilt: such a
  // group delivers no flit, and the history keeps only the last 58 payload bits.
  assign payload = block[BLOCK_W-1:1];
  assign scrambled = {payload, scramble_history};

  always_comb begin
    for (int i = 0; i < FLIT_W; i++) begin
      descrambled[i] = scrambled[SCRAMBLE_LEN + i] ^ scrambled[SCRAMBLE_LEN + i - SCRAMBLE_TAP] ^ scrambled[i];
    end
  end

  assign data_block = block[0];
  assign idle_block = !block[0] && block[4:1] == 4'd0 && block[8:5] == IDLE_CODE;
  assign deliver = block_valid && data_block && !block_flagged;
  assign dropped = block_valid && block_flagged;
  assign bad = block_valid && !block_flagged && !data_block && !idle_block;

  // Every block shifts the descrambler, lost or not. After a gap in the stream
  // the first 58 bits are descrambled from the bits before it, and are wrong.
  always_ff @(posedge clk) begin
    if (rst) begin
      scramble_history <= '0;
    end else if (block_valid) begin
      scramble_history <= payload[FLIT_W-1:FLIT_W-SCRAMBLE_LEN];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_to_check_valid <= 1'b0;
      lost_block <= 1'b0;
      count_bad_block <= 1'b0;
      count_dropped_block <= 1'b0;
    end else begin
      flit_to_check_valid <= deliver;
      lost_block <= block_lost || dropped || bad;
      count_bad_block <= bad;
      count_dropped_block <= dropped;
    end
  end

  // The flit loads with every block and is marked by the valid bit, so the wide
  // enable comes straight from a register and not from the block's decode.
  always_ff @(posedge clk) begin
    if (block_valid) begin
      flit_to_check <= descrambled;
    end
  end

endmodule
