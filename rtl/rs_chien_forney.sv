// Chien search over SYMBOLS positions a cycle and Forney error values for every root found.
module rs_chien_forney
  import ananke_pkg::*;
  import rs_gf_pkg::*;
#(
  parameter int SYMBOLS = DEC_SYMBOLS
) (
  input  logic                       clk,                // gated correction clock
  input  logic                       rst,
  input  logic                       start,              // search group 0 from the holding register
  input  logic [(RS_T+1)*SYM_W-1:0]  hold_locator,
  input  logic [RS_T*SYM_W-1:0]      hold_evaluator,
  input  logic [2:0]                 hold_degree,
  input  logic                       hold_uncorrectable,
  output logic                       busy,
  output logic                       uncorrectable,      // of the codeword in hand
  output logic [2:0]                 degree,
  output logic                       root_mismatch,      // valid once done_symbols reaches 528
  output logic [9:0]                 done_symbols,       // symbols whose error entries are final
  output logic [RS_T-1:0]            error_valid,
  output logic [RS_T*6-1:0]          error_group,        // codeword buffer entry, 0 to 43
  output logic [RS_T*4-1:0]          error_offset,       // symbol within the entry, 0 to 11
  output logic [RS_T*SYM_W-1:0]      error_value
);

  localparam int STEPS = (RS_N + SYMBOLS - 1) / SYMBOLS;
  localparam int PAD = STEPS * SYMBOLS - RS_N;        // positions ahead of symbol 0
  localparam int ORIGIN = GF_ORDER - (RS_N - 1) - PAD;  // exponent of the first position
  localparam int FORNEY_SHIFT = RS_PARITY;              // omega terms carry x^-14
  localparam int BASE_GROUP = (PAD == 0) ? 0 : -1;
  localparam int BASE_OFFSET = (BUF_SYMBOLS - PAD % BUF_SYMBOLS) % BUF_SYMBOLS;
  localparam int GROUP_STEP = SYMBOLS / BUF_SYMBOLS;
  localparam int OFFSET_STEP = SYMBOLS % BUF_SYMBOLS;

  // SEARCH STEP
  // Position q of the padded codeword has X^-1 = alpha^(ORIGIN + q). Each term register
  // holds one coefficient times the power of the first position of the current group.
  gf_t                locator_term [RS_T+1];
  gf_t                evaluator_term [RS_T];
  gf_t                locator_in [RS_T+1];
  gf_t                evaluator_in [RS_T];
  logic               searching;
  logic [5:0]         step_count;
  logic               step_enable;
  logic signed [6:0]  step_group;                     // buffer entry of the group's first position
  logic [3:0]         step_offset;
  logic signed [6:0]  base_group;
  logic [3:0]         base_offset;
  logic [9:0]         step_end;                       // symbols up to the end of the group

  assign step_enable = (start && !hold_uncorrectable) || searching;
  assign base_group = start ? 7'(BASE_GROUP) : step_group;
  assign base_offset = start ? 4'(BASE_OFFSET) : step_offset;

  always_comb begin
    for (int i = 0; i <= RS_T; i++) begin
      locator_in[i] = start ? gf_scale(hold_locator[i*SYM_W +: SYM_W], gf_power(i * ORIGIN)) : locator_term[i];
    end
    for (int i = 0; i < RS_T; i++) begin
      evaluator_in[i] = start ? gf_scale(hold_evaluator[i*SYM_W +: SYM_W], gf_power((i + FORNEY_SHIFT) * ORIGIN)) : evaluator_term[i];
    end
  end

  // ROOT TEST
  logic [SYMBOLS-1:0] root_now;

  always_comb begin
    gf_t sum;
    for (int k = 0; k < SYMBOLS; k++) begin
      sum = '0;
      for (int i = 0; i <= RS_T; i++) begin
        sum = sum ^ gf_scale(locator_in[i], gf_power(i * k));
      end
      root_now[k] = sum == '0 && !(start && k < PAD);
    end
  end

  always_ff @(posedge clk) begin
    if (step_enable) begin
      for (int i = 0; i <= RS_T; i++) begin
        locator_term[i] <= gf_scale(locator_in[i], gf_power(i * SYMBOLS));
      end
      for (int i = 0; i < RS_T; i++) begin
        evaluator_term[i] <= gf_scale(evaluator_in[i], gf_power((i + FORNEY_SHIFT) * SYMBOLS));
      end
      step_group <= base_group + 7'(GROUP_STEP) + 7'(32'(base_offset) + OFFSET_STEP >= BUF_SYMBOLS);
      step_offset <= 4'((32'(base_offset) + OFFSET_STEP) % BUF_SYMBOLS);
      step_end <= start ? 10'(SYMBOLS - PAD) : step_end + 10'(SYMBOLS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      step_count <= '0;
    end else if (start) begin
      searching <= !hold_uncorrectable && STEPS > 1;
      step_count <= 6'd1;
    end else if (searching) begin
      searching <= step_count != 6'(STEPS - 1);
      step_count <= step_count + 6'd1;
    end
  end

  // SELECTION
  // The error values are formed one cycle after the root test, from the advanced terms,
  // so the powers step back by SYMBOLS positions.
  logic               select_valid;
  logic               select_last;
  logic [SYMBOLS-1:0] select_root;
  logic signed [6:0]  select_group;
  logic [3:0]         select_offset;
  logic [2:0]         roots_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= step_enable;
    end
    select_last <= step_enable && (start ? STEPS == 1 : step_count == 6'(STEPS - 1));
    select_root <= root_now;
    select_group <= base_group;
    select_offset <= base_offset;
  end

  gf_t               odd_value [SYMBOLS];
  gf_t               omega_value [SYMBOLS];
  logic [3:0]        rank [SYMBOLS];             // entry that a root at this position fills
  logic [4:0]        position [SYMBOLS];
  logic [5:0]        position_group [SYMBOLS];
  logic [3:0]        position_offset [SYMBOLS];
  logic [3:0]        root_total;

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      odd_value[k] = '0;
      for (int i = 1; i <= RS_T; i += 2) begin
        odd_value[k] = odd_value[k] ^ gf_scale(locator_term[i], gf_power(i * (k - SYMBOLS)));
      end
      omega_value[k] = '0;
      for (int i = 0; i < RS_T; i++) begin
        omega_value[k] = omega_value[k] ^ gf_scale(evaluator_term[i], gf_power((i + FORNEY_SHIFT) * (k - SYMBOLS)));
      end
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      rank[k] = 4'(roots_before) + 4'($countones(select_root & SYMBOLS'((1 << k) - 1)));
      position[k] = 5'(select_offset) + 5'(k);
      if (position[k] >= 5'(2 * BUF_SYMBOLS)) begin
        position_group[k] = 6'(select_group + 7'sd2);
        position_offset[k] = 4'(position[k] - 5'(2 * BUF_SYMBOLS));
      end else if (position[k] >= 5'(BUF_SYMBOLS)) begin
        position_group[k] = 6'(select_group + 7'sd1);
        position_offset[k] = 4'(position[k] - 5'(BUF_SYMBOLS));
      end else begin
        position_group[k] = 6'(select_group);
        position_offset[k] = 4'(position[k]);
      end
    end
    root_total = 4'(roots_before) + 4'($countones(select_root));
  end

  // ENTRIES
  logic [RS_T-1:0] slot_valid;
  gf_t             slot_odd [RS_T];
  gf_t             slot_omega [RS_T];
  logic [5:0]      slot_group [RS_T];
  logic [3:0]      slot_offset [RS_T];

  always_ff @(posedge clk) begin
    for (int n = 0; n < RS_T; n++) begin
      for (int k = 0; k < SYMBOLS; k++) begin
        if (select_valid && select_root[k] && rank[k] == 4'(n)) begin
          slot_odd[n] <= odd_value[k];
          slot_omega[n] <= omega_value[k];
          slot_group[n] <= position_group[k];
          slot_offset[n] <= position_offset[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      slot_valid <= '0;
      roots_before <= '0;
    end else if (select_valid) begin
      for (int n = 0; n < RS_T; n++) begin
        for (int k = 0; k < SYMBOLS; k++) begin
          if (select_root[k] && rank[k] == 4'(n)) begin
            slot_valid[n] <= 1'b1;
          end
        end
      end
      roots_before <= 3'(root_total);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      uncorrectable <= hold_uncorrectable;
      degree <= hold_degree;
      root_mismatch <= 1'b0;
    end else if (select_valid && select_last) begin
      root_mismatch <= root_total != {1'b0, degree};
    end
  end

  // FORNEY
  // value = omega(X^-1) / lambda_odd(X^-1), with the divisor inverted as a^32 / a^33: the
  // norm a^33 lies in GF(32) and has a small inverse table.
  logic            forney_valid;
  logic [9:0]      forney_end;
  gf_t             entry_inverse [RS_T];         // of the norm
  gf_t             entry_product [RS_T];

  gf_t             conjugate [RS_T];

  always_comb begin
    for (int n = 0; n < RS_T; n++) begin
      conjugate[n] = gf_frobenius5(slot_odd[n]);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < RS_T; n++) begin
      entry_inverse[n] <= gf_subfield_inverse(gf_multiply(slot_odd[n], conjugate[n]));
      entry_product[n] <= gf_multiply(slot_omega[n], conjugate[n]);
    end
    forney_end <= step_end;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      forney_valid <= 1'b0;
      error_valid <= '0;
      done_symbols <= '0;
    end else begin
      forney_valid <= select_valid;
      error_valid <= slot_valid;
      if (forney_valid) begin
        done_symbols <= forney_end;
      end
    end
  end

  for (genvar n = 0; n < RS_T; n++) begin : g_entry
    assign error_value[n*SYM_W +: SYM_W] = gf_multiply(entry_product[n], entry_inverse[n]);
    assign error_group[n*6 +: 6] = slot_group[n];
    assign error_offset[n*4 +: 4] = slot_offset[n];
  end

  assign busy = searching || select_valid || forney_valid;

endmodule
