// Lane deskew: reads the four lane FIFOs, reorders and deskews them on the marker and frames codeword groups.
module lane_deskew
  import ananke_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       fifo_empty,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][45:0] rd_word,
  input  logic [3:0]       locked,
  input  logic [3:0]       overflow,
  output logic [3:0]       rd_enable,
  output logic [3:0]       rd_rewind,
  output logic             fifo_flush,

  output logic             grp_valid,
  output logic [119:0]     grp_data,
  output logic [5:0]       grp_index,
  output logic             grp_marker,
  output logic             align_lost,
  output logic             aligned
);

  localparam int CHUNK_W = 30;              // three symbols of one lane in a group
  localparam int GROUPS_PER_CW = RS_N / 12;

  typedef enum logic {
    HUNT,
    ALIGNED
  } align_state_t;

  align_state_t align_state;
  logic [3:0]   marker_arrival;
  logic [3:0]   held;                       // lane waits at its marker
  logic         arrival;
  logic [1:0]   marker_word;                // words of the first marker read once aligned
  logic         lane_words;                 // the marker's third word, with the lane numbers
  logic [3:0][3:0] lane_select;             // [logical][physical], from the third word
  logic         order_good;
  logic         fault;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      marker_arrival[p] = rd_valid[p] && rd_word[p][32];
    end
  end

  assign arrival = align_state == ALIGNED && &rd_valid;
  assign lane_words = arrival && marker_word == 2'd2;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < LANES; p++) begin
        lane_select[l][p] = rd_word[p][1:0] == 2'(l);
      end
    end
  end

  assign order_good = |lane_select[0] && |lane_select[1] && |lane_select[2] && |lane_select[3];

  // Alignment drops on an overflow, on a lock lost by a lane that waits at its
  // marker or by any lane once aligned, and on two lanes of one number.
  assign fault = |overflow || (align_state == ALIGNED ? !(&locked) || (lane_words && !order_good) : |(held & ~locked));

  // HUNT

  always_ff @(posedge clk) begin
    if (rst || fault || align_state != HUNT) begin
      held <= '0;
    end else begin
      held <= held | marker_arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || align_state != ALIGNED) begin
      marker_word <= '0;
    end else if (arrival && marker_word != 2'd3) begin
      marker_word <= marker_word + 2'd1;
    end
  end

  // READ CONTROL

  // The gearbox fill is predicted two cycles ahead, at the read, because a word
  // reaches the gearbox two cycles after its read is issued.
  logic [3:0] fill_ahead;                   // words gained ahead of groups sent, in 2-bit steps
  logic       read_all;

  assign read_all = align_state == ALIGNED && !(|fifo_empty) && fill_ahead != 4'd15;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      rd_enable[p] = align_state == ALIGNED ? read_all : !held[p];
      rd_rewind[p] = align_state == HUNT && marker_arrival[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || align_state != ALIGNED) begin
      fill_ahead <= '0;
    end else if (read_all) begin
      fill_ahead <= fill_ahead + 4'd1;
    end else if (fill_ahead == 4'd15) begin
      fill_ahead <= '0;
    end
  end

  // STATE

  // The flush goes out in the cycle of the fault, so that every lane drops the
  // reads in flight at that edge and no word read before the fault reaches the
  // hunt that follows.
  assign fifo_flush = fault;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_state <= HUNT;
      align_lost <= 1'b0;
      aligned <= 1'b0;
    end else begin
      align_lost <= fault && align_state == ALIGNED;
      if (fault) begin
        align_state <= HUNT;
        aligned <= 1'b0;
      end else if (align_state == HUNT && &held) begin
        align_state <= ALIGNED;
        aligned <= 1'b1;
      end
    end
  end

  // REORDER

  // The first two words of a marker are the sync pattern on every lane, so they
  // pass in lane order; the order read from the third word is used as it arrives
  // and held from then on. A bit error in those two words lands in another
  // lane's symbol, which the decoder corrects where it lands.
  logic [3:0][3:0]  order;
  logic [3:0][3:0]  current_order;
  logic [3:0][31:0] logical_word;           // zero without an arrival
  logic             marker_words;

  assign current_order = lane_words ? lane_select : order;
  assign marker_words = arrival && rd_word[0][32];

  always_ff @(posedge clk) begin
    if (align_state != ALIGNED) begin
      for (int l = 0; l < LANES; l++) begin
        order[l] <= 4'(1 << l);
      end
    end else if (lane_words) begin
      order <= lane_select;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logical_word[l] = '0;
      for (int p = 0; p < LANES; p++) begin
        logical_word[l] = logical_word[l] | ({32{current_order[l][p] && arrival}} & rd_word[p][31:0]);
      end
    end
  end

  // GEARBOX

  logic [3:0]                fill;          // residue bits, in 2-bit steps
  logic [3:0][CHUNK_W-1:0]   residue;
  logic [3:0][2*CHUNK_W+1:0] merged;
  logic                      chunk_valid;

  // With no word arriving, merged holds the residue alone: a full residue is
  // sent as it stands and the residue clears, also in every cycle out of alignment.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      merged[l] = {32'd0, residue[l]} | ({30'd0, logical_word[l]} << {fill, 1'b0});
    end
  end

  assign chunk_valid = arrival || fill == 4'd15;

  always_ff @(posedge clk) begin
    if (rst || align_state != ALIGNED) begin
      fill <= '0;
    end else if (arrival) begin
      fill <= fill + 4'd1;
    end else if (fill == 4'd15) begin
      fill <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid || align_state != ALIGNED) begin
      for (int l = 0; l < LANES; l++) begin
        residue[l] <= merged[l][2*CHUNK_W-1:CHUNK_W];
      end
    end
  end

  // FRAMING

  logic [5:0] group_count;                  // index of the last group sent
  logic       marker_codeword;
  logic [5:0] next_index;
  logic       next_marker;

  always_comb begin
    if (marker_words) begin
      next_index = '0;
      next_marker = 1'b1;
    end else if (group_count == 6'(GROUPS_PER_CW - 1)) begin
      next_index = '0;
      next_marker = 1'b0;
    end else begin
      next_index = group_count + 6'd1;
      next_marker = marker_codeword;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || align_state != ALIGNED) begin
      group_count <= 6'(GROUPS_PER_CW - 1);
      marker_codeword <= 1'b0;
    end else if (chunk_valid) begin
      group_count <= next_index;
      marker_codeword <= next_marker;
    end
  end

  // GROUP REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= chunk_valid && align_state == ALIGNED && !fault;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      grp_index <= next_index;
      grp_marker <= next_marker;
      for (int j = 0; j < 12; j++) begin
        grp_data[10*j +: 10] <= merged[j % 4][10*(j / 4) +: 10];
      end
    end
  end

endmodule
