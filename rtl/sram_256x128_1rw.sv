// Replay memory: 256 words of 128 bits with a single read or write port.
module sram_256x128_1rw (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data            // valid the cycle after a read
);

  fakeram_256x128 u_mem (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
