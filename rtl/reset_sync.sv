// Reset synchronizer: an asynchronous active-low pin becomes a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic rst_n_sync;

  // Plain flops on purpose: the kit has no scan flop with an asynchronous
  // reset, so assertion also waits two edges of a running clock.
  sync_bit u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_sync)
  );

  assign rst_out = ~rst_n_sync;

endmodule
