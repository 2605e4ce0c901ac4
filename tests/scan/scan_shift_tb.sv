// Scan shift harness: a pseudo-random stream through every chain, both ends recorded each cycle.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 4.0;             // SCAN_CLK, 250 MHz

  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // The functional clocks stand still, so only the test muxes can clock a
  // register. Resets and data are unknown, since shift must not depend on
  // them.
`ifdef SCAN_TOP
  ananke_pcs dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'bx),
    .cfg_rst_n      (1'bx),
    .rx_lane_clk    (16'h0000),
    .rx_lane_rst_n  ('x),
    .rx_lane_data   ('x),
    .xbar_rx_credit ('x),
    .xbar_tx_valid  ('x),
    .xbar_tx_flit   ('x),
    .pcs_tx_credit  ('x),
    .axi_awvalid    (1'bx),
    .axi_awaddr     ('x),
    .axi_wvalid     (1'bx),
    .axi_wdata      ('x),
    .axi_wstrb      ('x),
    .axi_bready     (1'bx),
    .axi_arvalid    (1'bx),
    .axi_araddr     ('x),
    .axi_rready     (1'bx),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  rx_port dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'bx),
    .cfg_clk        (1'b0),
    .cfg_rst_n      (1'bx),
    .rx_lane_clk    (4'h0),
    .rx_lane_rst_n  ('x),
    .rx_lane_data   ('x),
    .xbar_rx_credit (1'bx),
    .cfg_valid      (1'bx),
    .cfg_write      (1'bx),
    .cfg_addr       ('x),
    .cfg_wdata      ('x),
    .link_running   (1'bx),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // STREAM
  // One 32-bit Galois LFSR a chain, each from its own seed.
  logic [31:0] lfsr [CHAINS];
  string       sent [CHAINS];
  string       seen [CHAINS];

  function automatic string bit_char(logic value);
    case (value)
      1'b0: return "0";
      1'b1: return "1";
      1'bz: return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    int cycles;
    string trace;
    int file;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is missing");
    end
    if (!$value$plusargs("trace=%s", trace)) begin
      $fatal(1, "scan_shift_tb: +trace=FILE is missing");
    end
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      sent[c] = "";
      seen[c] = "";
    end

    // Each cycle: a new bit at every scan input while the clock is low, the
    // rising edge, and the scan outputs a quarter period after it.
    #(PERIOD);
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = lfsr[c][0] ? (lfsr[c] >> 1) ^ 32'h8020_0003 : lfsr[c] >> 1;
        scan_in[c] = lfsr[c][0];
        sent[c] = {sent[c], bit_char(scan_in[c])};
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c] = {seen[c], bit_char(scan_out[c])};
      end
      #(PERIOD / 4);
      scan_clk = 1'b0;
      #(PERIOD / 4);
    end

    file = $fopen(trace, "w");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", trace);
    end
    for (int c = 0; c < CHAINS; c++) begin
      $fdisplay(file, "in %0d %s", c, sent[c]);
      $fdisplay(file, "out %0d %s", c, seen[c]);
    end
    $fclose(file);
    $display("scan_shift_tb: %0d chains, %0d cycles written to %s", CHAINS, cycles, trace);
    $finish;
  end

endmodule
