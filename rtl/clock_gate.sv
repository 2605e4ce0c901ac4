// Regional clock gate: a latch-based ICG whose test enable holds it open in shift.
module clock_gate (
  input  logic clk_in,
  input  logic enable,                      // from a register beside the gate
  input  logic test_enable,
  output logic clk_out
);

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
