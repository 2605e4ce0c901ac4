// Two copies of rs_correct cut at their codeword buffer macros, on the same inputs, with the macros modelled at the pins.
module rs_correct_read_miter
  import ananke_pkg::*;
  import rs_gf_pkg::*;
#(
  parameter int HELD_READ_ENABLE = -1             // at the gate copy's low macro: -1 as driven, else held at 0 or 1
)
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         grp_valid,
  input  logic [BUF_SYMBOLS*SYM_W-1:0] grp_data,
  input  logic [5:0]                   grp_index,
  input  logic                         grp_marker,
  input  logic                         align_lost,
  input  logic                         decide,
  input  logic                         decide_errored,
  input  logic                         list_ready,
  input  logic                         list_uncorrectable,
  input  logic                         list_root_mismatch,
  input  logic [2:0]                   list_degree,
  input  logic [9:0]                   list_done_symbols,
  input  logic [RS_T-1:0]              error_valid,
  input  logic [RS_T*6-1:0]            error_group,
  input  logic [RS_T*4-1:0]            error_offset,
  input  logic [RS_T*SYM_W-1:0]        error_value,
  input  logic                         stall,

  // MACRO CONTENTS AND IDLE OUTPUTS
  // A word at the read address, the same for both copies. Any read of that
  // address in this cycle returns it.
  input  logic [63:0]                  low_word,
  input  logic [63:0]                  high_word,
  // What a macro shows after a cycle without a read, free for each macro
  input  logic [63:0]                  gold_low_idle,
  input  logic [63:0]                  gold_high_idle,
  input  logic [63:0]                  gate_low_idle,
  input  logic [63:0]                  gate_high_idle
);

  typedef struct packed {
    logic                         accept_last;
    logic                         list_release;
    logic                         cor_valid;
    logic [BUF_SYMBOLS*SYM_W-1:0] cor_data;
    logic [5:0]                   cor_index;
    logic                         cor_marker;
    logic                         cor_uncorrectable;
    logic                         cor_lost;
    logic                         cw_corrected;
    logic                         cw_uncorrectable;
    logic [3:0]                   symbols_corrected;
    logic                         cw_dropped;
  } outputs_t;

  typedef struct packed {
    logic        write_enable;
    logic [6:0]  write_addr;
    logic [63:0] write_data;
    logic        read_enable;
    logic [6:0]  read_addr;
  } pins_t;

  outputs_t    gold_out;
  outputs_t    gate_out;
  pins_t       gold_low;
  pins_t       gold_high;
  pins_t       gate_low;
  pins_t       gate_high;
  logic [63:0] gold_low_data;
  logic [63:0] gold_high_data;
  logic [63:0] gate_low_data;
  logic [63:0] gate_high_data;

  // COPIES
  rs_correct u_gold (
    .clk                (clk),
    .rst                (rst),
    .grp_valid          (grp_valid),
    .grp_data           (grp_data),
    .grp_index          (grp_index),
    .grp_marker         (grp_marker),
    .align_lost         (align_lost),
    .accept_last        (gold_out.accept_last),
    .decide             (decide),
    .decide_errored     (decide_errored),
    .list_ready         (list_ready),
    .list_uncorrectable (list_uncorrectable),
    .list_root_mismatch (list_root_mismatch),
    .list_degree        (list_degree),
    .list_done_symbols  (list_done_symbols),
    .error_valid        (error_valid),
    .error_group        (error_group),
    .error_offset       (error_offset),
    .error_value        (error_value),
    .list_release       (gold_out.list_release),
    .stall              (stall),
    .cor_valid          (gold_out.cor_valid),
    .cor_data           (gold_out.cor_data),
    .cor_index          (gold_out.cor_index),
    .cor_marker         (gold_out.cor_marker),
    .cor_uncorrectable  (gold_out.cor_uncorrectable),
    .cor_lost           (gold_out.cor_lost),
    .cw_corrected       (gold_out.cw_corrected),
    .cw_uncorrectable   (gold_out.cw_uncorrectable),
    .symbols_corrected  (gold_out.symbols_corrected),
    .cw_dropped         (gold_out.cw_dropped),
    .low_wclk           (),
    .low_wen_in         (gold_low.write_enable),
    .low_waddr_in       (gold_low.write_addr),
    .low_wdata_in       (gold_low.write_data),
    .low_wmask_in       (),
    .low_rclk           (),
    .low_ren_in         (gold_low.read_enable),
    .low_raddr_in       (gold_low.read_addr),
    .low_rdata_out      (gold_low_data),
    .high_wclk          (),
    .high_wen_in        (gold_high.write_enable),
    .high_waddr_in      (gold_high.write_addr),
    .high_wdata_in      (gold_high.write_data),
    .high_wmask_in      (),
    .high_rclk          (),
    .high_ren_in        (gold_high.read_enable),
    .high_raddr_in      (gold_high.read_addr),
    .high_rdata_out     (gold_high_data)
  );

  rs_correct u_gate (
    .clk                (clk),
    .rst                (rst),
    .grp_valid          (grp_valid),
    .grp_data           (grp_data),
    .grp_index          (grp_index),
    .grp_marker         (grp_marker),
    .align_lost         (align_lost),
    .accept_last        (gate_out.accept_last),
    .decide             (decide),
    .decide_errored     (decide_errored),
    .list_ready         (list_ready),
    .list_uncorrectable (list_uncorrectable),
    .list_root_mismatch (list_root_mismatch),
    .list_degree        (list_degree),
    .list_done_symbols  (list_done_symbols),
    .error_valid        (error_valid),
    .error_group        (error_group),
    .error_offset       (error_offset),
    .error_value        (error_value),
    .list_release       (gate_out.list_release),
    .stall              (stall),
    .cor_valid          (gate_out.cor_valid),
    .cor_data           (gate_out.cor_data),
    .cor_index          (gate_out.cor_index),
    .cor_marker         (gate_out.cor_marker),
    .cor_uncorrectable  (gate_out.cor_uncorrectable),
    .cor_lost           (gate_out.cor_lost),
    .cw_corrected       (gate_out.cw_corrected),
    .cw_uncorrectable   (gate_out.cw_uncorrectable),
    .symbols_corrected  (gate_out.symbols_corrected),
    .cw_dropped         (gate_out.cw_dropped),
    .low_wclk           (),
    .low_wen_in         (gate_low.write_enable),
    .low_waddr_in       (gate_low.write_addr),
    .low_wdata_in       (gate_low.write_data),
    .low_wmask_in       (),
    .low_rclk           (),
    .low_ren_in         (gate_low.read_enable),
    .low_raddr_in       (gate_low.read_addr),
    .low_rdata_out      (gate_low_data),
    .high_wclk          (),
    .high_wen_in        (gate_high.write_enable),
    .high_waddr_in      (gate_high.write_addr),
    .high_wdata_in      (gate_high.write_data),
    .high_wmask_in      (),
    .high_rclk          (),
    .high_ren_in        (gate_high.read_enable),
    .high_raddr_in      (gate_high.read_addr),
    .high_rdata_out     (gate_high_data)
  );

  // MACRO READ PORTS
  logic gate_low_read;

  assign gate_low_read = HELD_READ_ENABLE < 0 ? gate_low.read_enable : 1'(HELD_READ_ENABLE);

  always_ff @(posedge clk) begin
    gold_low_data <= gold_low.read_enable ? low_word : gold_low_idle;
    gold_high_data <= gold_high.read_enable ? high_word : gold_high_idle;
    gate_low_data <= gate_low_read ? low_word : gate_low_idle;
    gate_high_data <= gate_high.read_enable ? high_word : gate_high_idle;
  end

  // PROPERTIES
  // The common words stand for the macro contents only while both copies
  // write the same and read the same address.
  function automatic logic same_writes(input pins_t gold, input pins_t gate);
    return gold.write_enable == gate.write_enable
        && (!gold.write_enable || (gold.write_addr == gate.write_addr && gold.write_data == gate.write_data));
  endfunction

  function automatic logic same_reads(input logic gold_read, input logic gate_read, input pins_t gold, input pins_t gate);
    return !(gold_read || gate_read) || gold.read_addr == gate.read_addr;
  endfunction

  always_comb begin
    outputs_equal: assert (gold_out == gate_out);
    low_writes: assert (same_writes(gold_low, gate_low));
    high_writes: assert (same_writes(gold_high, gate_high));
    low_reads: assert (same_reads(gold_low.read_enable, gate_low_read, gold_low, gate_low));
    high_reads: assert (same_reads(gold_high.read_enable, gate_high.read_enable, gold_high, gate_high));
  end

endmodule
