// RS(528,514) decoder of one port with its gated correction region.
module rs_decoder
  import ananke_pkg::*;
#(
  parameter int SYMBOLS = DEC_SYMBOLS
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         grp_valid,
  input  logic [BUF_SYMBOLS*SYM_W-1:0] grp_data,
  input  logic [5:0]                   grp_index,
  input  logic                         grp_marker,
  input  logic                         align_lost,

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
  output logic                         corr_gate_on,
  output logic                         backlog_full
);

  localparam int REGION_DEPTH = 4;                    // register stages behind the gate

  logic                         accept_last;
  logic                         syndrome_done;
  logic [RS_PARITY*SYM_W-1:0]   syndromes;

  logic                         kes_start;
  logic                         kes_busy;
  logic                         kes_last;
  logic                         hold_valid;
  logic [(RS_T+1)*SYM_W-1:0]    hold_locator;
  logic [RS_T*SYM_W-1:0]        hold_evaluator;
  logic [2:0]                   hold_degree;
  logic                         hold_uncorrectable;

  logic                         chien_start;
  logic                         chien_busy;
  logic                         list_busy;
  logic                         list_ready;
  logic                         list_release;
  logic                         list_uncorrectable;
  logic                         list_root_mismatch;
  logic [2:0]                   list_degree;
  logic [9:0]                   list_done_symbols;
  logic [RS_T-1:0]              error_valid;
  logic [RS_T*6-1:0]            error_group;
  logic [RS_T*4-1:0]            error_offset;
  logic [RS_T*SYM_W-1:0]        error_value;

  logic                         region_clk;

  // SYNDROMES
  // Every group is summed, also those of codewords that are dropped or cut short: a
  // group 0 restarts the sums, and only a codeword stored whole completes them.
  rs_syndrome #(
    .SYMBOLS (SYMBOLS)
  ) u_syndrome (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (grp_valid),
    .in_first  (grp_index == 6'd0),
    .in_last   (accept_last),
    .in_data   (grp_data),
    .done      (syndrome_done),
    .syndromes (syndromes)
  );

  // REGION CONTROL
  // Runs on the ungated clock. The enable register drives the gate directly; its clock
  // arrives ahead of the region's leaves, so no logic may follow it.
  logic       nonzero;
  logic       kes_wanted;
  logic       kes_free;
  logic       kes_start_next;
  logic       chien_start_next;
  logic       syndrome_pending;
  logic       gate_enable;
  logic [2:0] reset_hold;

  always_comb begin
    nonzero = |syndromes;
    kes_wanted = (syndrome_done && nonzero) || syndrome_pending;
    kes_free = !kes_busy && !kes_start && (!hold_valid || chien_start);
    kes_start_next = kes_wanted && kes_free;
    chien_start_next = !list_busy && (kes_last || hold_valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_pending <= 1'b0;
      kes_start <= 1'b0;
      chien_start <= 1'b0;
      list_busy <= 1'b0;
      reset_hold <= 3'(REGION_DEPTH);
      gate_enable <= 1'b1;
    end else begin
      syndrome_pending <= kes_wanted && !kes_free;
      kes_start <= kes_start_next;
      chien_start <= chien_start_next;
      list_busy <= chien_start_next || (list_busy && !list_release);
      if (reset_hold != '0) begin
        reset_hold <= reset_hold - 3'd1;
      end
      gate_enable <= reset_hold != '0 || kes_start_next || chien_start_next || kes_start || chien_start || kes_busy || chien_busy;
    end
  end

  // The search outputs still show the previous codeword while its start is pending.
  assign list_ready = list_busy && !chien_start;

  assign corr_gate_on = gate_enable;

  clock_gate u_correction_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (region_clk)
  );

  // CHECKS AFTER RESET
  logic checks_on;

  reset_seen u_checks_on (
    .clk  (clk),
    .rst  (rst),
    .seen (checks_on)
  );

  // A new syndrome while the previous one still waits for the key-equation solver would
  // be lost. The buffer holds at most three codewords, so this can't happen.
  syndrome_taken: assert property (@(posedge clk) disable iff (rst || !checks_on) !(syndrome_done && syndrome_pending));

  // KEY EQUATION
  rs_kes u_kes (
    .clk                (region_clk),
    .rst                (rst),
    .start              (kes_start),
    .syndromes          (syndromes),
    .hold_release       (chien_start),
    .busy               (kes_busy),
    .last               (kes_last),
    .hold_valid         (hold_valid),
    .hold_locator       (hold_locator),
    .hold_evaluator     (hold_evaluator),
    .hold_degree        (hold_degree),
    .hold_uncorrectable (hold_uncorrectable)
  );

  // CHIEN SEARCH AND FORNEY
  rs_chien_forney #(
    .SYMBOLS (SYMBOLS)
  ) u_chien_forney (
    .clk                (region_clk),
    .rst                (rst),
    .start              (chien_start),
    .hold_locator       (hold_locator),
    .hold_evaluator     (hold_evaluator),
    .hold_degree        (hold_degree),
    .hold_uncorrectable (hold_uncorrectable),
    .busy               (chien_busy),
    .uncorrectable      (list_uncorrectable),
    .degree             (list_degree),
    .root_mismatch      (list_root_mismatch),
    .done_symbols       (list_done_symbols),
    .error_valid        (error_valid),
    .error_group        (error_group),
    .error_offset       (error_offset),
    .error_value        (error_value)
  );

  // BUFFER AND CORRECTION
  rs_correct u_correct (
    .clk                (clk),
    .rst                (rst),
    .grp_valid          (grp_valid),
    .grp_data           (grp_data),
    .grp_index          (grp_index),
    .grp_marker         (grp_marker),
    .align_lost         (align_lost),
    .accept_last        (accept_last),
    .decide             (syndrome_done),
    .decide_errored     (nonzero),
    .list_ready         (list_ready),
    .list_uncorrectable (list_uncorrectable),
    .list_root_mismatch (list_root_mismatch),
    .list_degree        (list_degree),
    .list_done_symbols  (list_done_symbols),
    .error_valid        (error_valid),
    .error_group        (error_group),
    .error_offset       (error_offset),
    .error_value        (error_value),
    .list_release       (list_release),
    .stall              (stall),
    .cor_valid          (cor_valid),
    .cor_data           (cor_data),
    .cor_index          (cor_index),
    .cor_marker         (cor_marker),
    .cor_uncorrectable  (cor_uncorrectable),
    .cor_lost           (cor_lost),
    .cw_corrected       (cw_corrected),
    .cw_uncorrectable   (cw_uncorrectable),
    .symbols_corrected  (symbols_corrected),
    .cw_dropped         (cw_dropped),
    .backlog_full       (backlog_full)
  );

endmodule
