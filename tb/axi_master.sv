module axi_master (
  input  logic        clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;

  bit     busy;
  int     errors;
  longint accesses;
  longint last_write_cycle;                  // core cycle of the last write handshake seen

  function automatic void fail(string message);
    errors++;
    $display("ERROR axi @%0d: %s", tb_pkg::core_cycle, message);
  endfunction

  // The master drives and samples on the falling edge of the forwarded clock,
  // half a cycle clear of the slave's rising edge. A handshake seen at a
  // falling edge completes at the next rising edge.
  task automatic access(bit do_read, bit do_write, logic [11:0] read_address, logic [11:0] write_address,
                        logic [31:0] write_data, bit at_edge, output logic [31:0] read_data,
                        output logic [1:0] read_response, output logic [1:0] write_response);
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit write_finished;
    bit read_finished;
    int wait_cycles;

    while (busy) @(negedge clk);
    busy = 1'b1;
    if (!at_edge) @(negedge clk);
    if (do_write) begin
      awvalid = 1'b1;
      awaddr = write_address;
      wvalid = 1'b1;
      wdata = write_data;
      wstrb = 4'hF;
      bready = 1'b1;
    end
    if (do_read) begin
      arvalid = 1'b1;
      araddr = read_address;
      rready = 1'b1;
    end
    aw_take = 1'b0;
    w_take = 1'b0;
    b_take = 1'b0;
    ar_take = 1'b0;
    r_take = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    write_finished = !do_write;
    read_finished = !do_read;
    read_data = '0;
    read_response = 2'b11;
    write_response = 2'b11;
    wait_cycles = 0;

    forever begin
      if (aw_take) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_take) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (b_take) begin
        write_finished = 1'b1;
        bready = 1'b0;
      end
      if (ar_take) begin
        read_address_done = 1'b1;
        arvalid = 1'b0;
      end
      if (r_take) begin
        read_finished = 1'b1;
        rready = 1'b0;
      end
      if (write_finished && read_finished) break;

      aw_take = awvalid && awready;
      w_take = wvalid && wready;
      b_take = bvalid && bready;
      ar_take = arvalid && arready;
      r_take = rvalid && rready;
      if (aw_take || w_take) last_write_cycle = tb_pkg::core_cycle;
      if (b_take) begin
        if (!(address_done && data_done)) fail("write response before the address and data were taken");
        write_response = bresp;
      end
      if (r_take) begin
        if (!read_address_done) fail("read data before the address was taken");
        read_data = rdata;
        read_response = rresp;
      end
      if (bvalid && !bready) fail("write response with no write outstanding");
      if (rvalid && !rready) fail("read data with no read outstanding");

      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        fail($sformatf("access to 0x%03h / 0x%03h not answered", read_address, write_address));
        break;
      end
      @(negedge clk);
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    accesses++;
    busy = 1'b0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, output logic [1:0] response, input bit at_edge = 1'b0);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    access(1'b0, 1'b1, '0, address, data, at_edge, unused_data, unused_response, response);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input bit at_edge = 1'b0);
    logic [1:0] unused_response;
    access(1'b1, 1'b0, address, '0, '0, at_edge, data, response, unused_response);
  endtask

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    busy = 1'b0;
    errors = 0;
    accesses = 0;
  end

endmodule
