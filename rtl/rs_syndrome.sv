// Syndromes S0 to S13 of each codeword, accumulated SYMBOLS symbols a cycle.
module rs_syndrome
  import ananke_pkg::*;
  import rs_gf_pkg::*;
#(
  parameter int SYMBOLS = DEC_SYMBOLS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         in_valid,
  input  logic                         in_first,      // group 0 of a codeword
  input  logic                         in_last,       // group 43 of a codeword
  input  logic [BUF_SYMBOLS*SYM_W-1:0] in_data,
  output logic                         done,          // syndromes hold a new codeword
  output logic [RS_PARITY*SYM_W-1:0]   syndromes
);

  localparam int STEPS = (RS_N + SYMBOLS - 1) / SYMBOLS;
  localparam int PAD = STEPS * SYMBOLS - RS_N;       // zero symbols ahead of symbol 0

  logic                     step_valid;
  logic                     step_first;
  logic                     step_last;
  logic [SYMBOLS*SYM_W-1:0] step_data;

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (clk),
    .rst  (rst),
    .seen (checks_on)
  );

  // REGROUPING
  if (SYMBOLS == BUF_SYMBOLS) begin : g_direct

    assign step_valid = in_valid;
    assign step_first = in_first;
    assign step_last = in_last;
    assign step_data = in_data;

  end else begin : g_regroup

    // A narrower step falls behind a run of full-rate groups; the extra room holds four of them.
    localparam int CAPACITY = SYMBOLS + BUF_SYMBOLS - 1 + ((SYMBOLS < BUF_SYMBOLS) ? 4 * BUF_SYMBOLS : 0);
    localparam int COUNT_W = $clog2(CAPACITY + 1);

    gf_t                 held [CAPACITY];
    logic [CAPACITY-1:0] held_first;                 // a codeword starts at this slot
    logic [CAPACITY-1:0] held_last;                  // a codeword ends at this slot
    logic [COUNT_W-1:0]  held_count;
    logic [COUNT_W-1:0]  held_open;                  // symbols of an unfinished codeword, at the end

    logic [COUNT_W-1:0]  remaining;
    logic [COUNT_W-1:0]  open_remaining;
    logic [COUNT_W-1:0]  start_slot;
    logic [COUNT_W-1:0]  write_slot;
    logic [COUNT_W-1:0]  count_next;

    assign step_valid = held_count >= COUNT_W'(SYMBOLS);
    assign step_first = held_first[0];
    assign step_last = held_last[SYMBOLS-1];

    for (genvar k = 0; k < SYMBOLS; k++) begin : g_step_symbol
      assign step_data[k*SYM_W +: SYM_W] = held[k];
    end

    // A new codeword drops what is left of one that was cut short. Whole codewords end
    // on a step, so the new one starts on a step too.
    always_comb begin
      remaining = step_valid ? held_count - COUNT_W'(SYMBOLS) : held_count;
      open_remaining = (held_open < remaining) ? held_open : remaining;
      start_slot = remaining - open_remaining;
      write_slot = in_first ? start_slot + COUNT_W'(PAD) : remaining;
      count_next = in_valid ? write_slot + COUNT_W'(BUF_SYMBOLS) : remaining;
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < CAPACITY; slot++) begin
        if (slot + SYMBOLS < CAPACITY && step_valid) begin
          held[slot] <= held[slot+SYMBOLS];
          held_first[slot] <= held_first[slot+SYMBOLS];
          held_last[slot] <= held_last[slot+SYMBOLS];
        end
        if (in_valid && in_first && COUNT_W'(slot) >= start_slot && COUNT_W'(slot) < start_slot + COUNT_W'(PAD)) begin
          held[slot] <= '0;
          held_first[slot] <= COUNT_W'(slot) == start_slot;
          held_last[slot] <= 1'b0;
        end
        for (int k = 0; k < BUF_SYMBOLS; k++) begin
          if (in_valid && write_slot + COUNT_W'(k) == COUNT_W'(slot)) begin
            held[slot] <= in_data[k*SYM_W +: SYM_W];
            held_first[slot] <= in_first && PAD == 0 && k == 0;
            held_last[slot] <= in_last && k == BUF_SYMBOLS - 1;
          end
        end
      end
      if (rst) begin
        held_count <= '0;
        held_open <= '0;
      end else begin
        held_count <= count_next;
        if (in_valid && in_last) begin
          held_open <= '0;
        end else if (in_valid && in_first) begin
          held_open <= COUNT_W'(PAD + BUF_SYMBOLS);
        end else if (in_valid) begin
          held_open <= open_remaining + COUNT_W'(BUF_SYMBOLS);
        end else begin
          held_open <= open_remaining;
        end
      end
    end

    no_regroup_overflow: assert property (@(posedge clk) disable iff (rst || !checks_on) count_next <= COUNT_W'(CAPACITY));

  end

  // ACCUMULATION
  gf_t accumulator [RS_PARITY];
  gf_t partial [RS_PARITY];
  gf_t folded [RS_PARITY];

  always_comb begin
    for (int j = 0; j < RS_PARITY; j++) begin
      partial[j] = '0;
      for (int k = 0; k < SYMBOLS; k++) begin
        partial[j] = partial[j] ^ gf_scale(step_data[k*SYM_W +: SYM_W], gf_power(j * (SYMBOLS - 1 - k)));
      end
      folded[j] = gf_scale(accumulator[j], gf_power(j * SYMBOLS)) ^ partial[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < RS_PARITY; j++) begin
      if (step_valid) begin
        accumulator[j] <= step_first ? partial[j] : folded[j];
      end
      if (step_valid && step_last) begin
        syndromes[j*SYM_W +: SYM_W] <= folded[j];
      end
    end
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= step_valid && step_last;
    end
  end

endmodule
