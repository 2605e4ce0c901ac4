// Unit testbench of the lane FIFO memory, its pins driven as the registers behind them may drive them.
module lane_fifo_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam realtime WRITE_PERIOD = 1241.1;    // RX_LANE_CLK, 805.66 MHz + 100 ppm
  localparam realtime READ_PERIOD = 888.889;    // CORE_CLK
  localparam realtime SETUP = 50.0;             // the macro's setup and hold, at both clocks
  localparam realtime HOLD = 50.0;
  localparam int      SYNC_EDGES = 2;           // read edges from a write to its read, as the pointer synchronizer gives
  localparam int      WORDS = 3000;

  // CLOCKS
  // The two clocks are asynchronous. The write clock starts at a phase given
  // by +phase (in percent of its period) so that runs can sweep it.
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  int   phase_percent = 37;

  initial begin
    void'($value$plusargs("phase=%d", phase_percent));
    #(WRITE_PERIOD * phase_percent / 100.0);
    forever #(WRITE_PERIOD / 2) write_clk = ~write_clk;
  end

  always #(READ_PERIOD / 2) read_clk = ~read_clk;

  // DESIGN
  logic        write_enable = 1'b0;
  logic [4:0]  write_addr = '0;
  logic [45:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [4:0]  read_addr = '0;
  logic [45:0] read_data;

  sram_32x46_2clk dut (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // CHECKS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR at %0t: %s", $realtime, text);
  endfunction

  // EXPECTED WORDS
  // Each word written, with the time of the edge that writes it, in order.
  logic [45:0] expected_data[$];
  realtime     expected_time[$];
  int          written = 0;
  int          read_count = 0;
  int          checked = 0;
  logic [45:0] word_counter = 46'h2A5_0000_0000;

  // WRITE PINS
  // A register launches each value on the rising write edge, and the
  // constraints only hold the pins steady from the setup time before an
  // edge to the hold time after it. The bench therefore drives noise from
  // the hold time on and the next value at the setup time, the latest
  // arrival that timing allows.
  always @(posedge write_clk) begin
    #(HOLD);
    write_enable = 1'($urandom);
    write_addr = 5'($urandom);
    write_data = {14'($urandom), 32'($urandom)};

    #(WRITE_PERIOD - HOLD - SETUP);
    write_enable = 1'b0;
    if (written < WORDS && written - read_count < 28 && $urandom_range(0, 3) != 0) begin
      word_counter = word_counter + 46'h1_0000_0001;
      write_enable = 1'b1;
      write_addr = 5'(written);
      write_data = word_counter ^ {14'($urandom), 32'h0};
      expected_data.push_back(write_data);
      expected_time.push_back($realtime + SETUP);
      written++;
    end
  end

  // READ PINS
  // The read side follows the same rule on its own clock. A word is read
  // once its write is SYNC_EDGES read edges old, and its data are taken
  // just before the edge after the read, as the read register does.
  logic reading = 1'b0;

  always @(posedge read_clk) begin
    realtime edge_time;
    bit      took_read;

    edge_time = $realtime;
    took_read = reading;

    #(HOLD);
    read_enable = 1'($urandom);
    read_addr = 5'($urandom);

    #(READ_PERIOD - HOLD - SETUP);
    if (took_read) begin
      if (read_data !== expected_data[0])
        fail($sformatf("word %0d at address %0d read 0x%012h, written 0x%012h", read_count, read_count % 32,
                       read_data, expected_data[0]));
      void'(expected_data.pop_front());
      void'(expected_time.pop_front());
      checked++;
      read_count++;
    end

    reading = 1'b0;
    read_enable = 1'b0;
    if (expected_time.size() > 0 && expected_time[0] + SYNC_EDGES * READ_PERIOD <= edge_time + READ_PERIOD) begin
      reading = 1'b1;
      read_enable = 1'b1;
      read_addr = 5'(read_count);
    end
  end

  // SEQUENCE
  initial begin
    $display("Lane FIFO: write clock at %0d%% of its period, pins settle %0.1f ps before each edge", phase_percent, SETUP);
    wait (read_count == WORDS);
    #(4 * READ_PERIOD);
    $display("Lane FIFO: %0d words written, %0d read and compared, %0d errors", written, checked, errors);
    if (errors == 0 && checked == WORDS) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(WORDS * WRITE_PERIOD * 4);
    fail("watchdog: not every word was read");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
