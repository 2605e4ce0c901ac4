// Lane FIFO memory: 32 words of 46 bits, written on the lane clock and read on the core clock.
module sram_32x46_2clk (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data             // valid the cycle after read_enable
);

  fakeregfile_32x46 u_mem (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
