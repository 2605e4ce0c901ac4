// AXI4-Lite slave on CFG_CLK: global registers, the partitions' register buses and the transmit registers.
module axi_slave
  import ananke_pkg::*;
(
  input  logic         clk,                     // CFG_CLK
  input  logic         rst,                     // cfg reset
  input  logic         core_rst,                // core reset, on CORE_CLK

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // PARTITION REGISTER BUSES
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [127:0] cfg_rdata,               // port n at [32n+31:32n]
  input  logic [3:0]   port_enable,             // link_port_enable, on CORE_CLK

  // TRANSMIT REGISTERS, CORE_CLK SIDE
  output logic [3:0]   tx_reg_index,
  output logic [3:0]   tx_clear_toggle,
  input  logic [127:0] tx_reg_rdata,
  input  logic [3:0]   tx_in_reset,
  input  logic [3:0]   tx_link_running,

  // GLOBAL SETTINGS
  output logic [15:0]  replay_timeout,
  output logic [15:0]  ack_interval
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h414E_4B31;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd2048;
  localparam logic [15:0] ACK_INTERVAL_RESET = 16'd1024;

  localparam logic [5:0] GLOBAL_ID = 6'h00;
  localparam logic [5:0] GLOBAL_SCRATCH = 6'h01;
  localparam logic [5:0] GLOBAL_REPLAY_TIMEOUT = 6'h02;
  localparam logic [5:0] GLOBAL_ACK_INTERVAL = 6'h03;
  localparam logic [5:0] GLOBAL_PORT_STATUS = 6'h04;

  localparam logic [5:0] PORT_CONTROL = 6'h00;
  localparam logic [5:0] PORT_STATUS = 6'h01;
  localparam logic [5:0] PORT_LAST = 6'h14;
  localparam logic [5:0] TX_LAST_COUNTER = 6'h06;
  localparam logic [5:0] TX_LAST = 6'h09;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_READ,
    ACCEPT_WRITE,
    DECODE,
    WAIT_PORT,                                  // a partition answers on its register bus
    WAIT_TX,                                    // a transmit register settles on CORE_CLK
    POLL_STATUS,                                // PORT_STATUS gathers each partition's aligned bit
    RESPOND
  } state_t;

  // INPUT REGISTERS
  // Valid on AW, W and AR is sampled here before the slave raises ready. It
  // stays high until the handshake, so ready is raised for one cycle only.
  logic aw_valid_in;
  logic w_valid_in;
  logic ar_valid_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_in <= 1'b0;
      w_valid_in <= 1'b0;
      ar_valid_in <= 1'b0;
    end else begin
      aw_valid_in <= axi_awvalid;
      w_valid_in <= axi_wvalid;
      ar_valid_in <= axi_arvalid;
    end
  end

  // REQUEST
  state_t      state;
  logic        is_write;
  logic [11:2] addr;                           // word address
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic [3:0]  bank;
  logic [5:0]  word;
  logic [1:0]  port;
  logic [1:0]  poll_port;
  logic [2:0]  aligned;                        // ports 0 to 2, port 3 is taken as it answers
  logic [31:0] read_value;
  logic [1:0]  resp;

  assign bank = addr[11:8];
  assign word = addr[7:2];
  assign port = 2'(bank - 4'd1);

  // DECODE
  logic in_global;
  logic in_port;
  logic in_tx;
  logic port_mapped;
  logic tx_mapped;
  logic port_in_reset;
  logic tx_port_in_reset;
  logic [1:0] tx_port;

  assign in_global = bank == 4'd0;
  assign in_port = bank >= 4'd1 && bank <= 4'd4;
  assign in_tx = bank >= 4'd5 && bank <= 4'd8;
  assign tx_port = 2'(bank - 4'd5);
  assign port_mapped = word <= PORT_LAST;
  assign tx_mapped = word <= TX_LAST;
  // CONTROL lives on CFG_CLK and stays reachable in a port or core reset.
  assign port_in_reset = word != PORT_CONTROL && (core_rst || !port_enable[port]);
  assign tx_port_in_reset = tx_in_reset[tx_port];

  function automatic logic [31:0] strobed(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return value;
  endfunction

  logic [31:0] scratch;
  logic [15:0] timeout_written;
  logic [15:0] interval_written;
  logic [31:0] global_value;

  assign timeout_written = 16'(strobed({16'd0, replay_timeout}, wdata, wstrb));
  assign interval_written = 16'(strobed({16'd0, ack_interval}, wdata, wstrb));

  always_comb begin
    case (word)
      GLOBAL_ID: global_value = ID_VALUE;
      GLOBAL_SCRATCH: global_value = scratch;
      GLOBAL_REPLAY_TIMEOUT: global_value = {16'd0, replay_timeout};
      GLOBAL_ACK_INTERVAL: global_value = {16'd0, ack_interval};
      default: global_value = '0;
    endcase
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
      is_write <= 1'b0;
      addr <= '0;
      wdata <= '0;
      wstrb <= '0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      tx_reg_index <= '0;
      tx_clear_toggle <= '0;
      poll_port <= '0;
      aligned <= '0;
      read_value <= '0;
      resp <= RESP_OKAY;
      scratch <= '0;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      ack_interval <= ACK_INTERVAL_RESET;
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      cfg_valid <= '0;

      case (state)
        // A read and a write that arrive in the same cycle are served read
        // first, so the read returns the value from before the write.
        IDLE: begin
          if (ar_valid_in) begin
            axi_arready <= 1'b1;
            state <= ACCEPT_READ;
          end else if (aw_valid_in && w_valid_in) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= ACCEPT_WRITE;
          end
        end

        ACCEPT_READ: begin
          is_write <= 1'b0;
          addr <= axi_araddr[11:2];
          state <= DECODE;
        end

        ACCEPT_WRITE: begin
          is_write <= 1'b1;
          addr <= axi_awaddr[11:2];
          wdata <= axi_wdata;
          wstrb <= axi_wstrb;
          state <= DECODE;
        end

        DECODE: begin
          read_value <= '0;
          resp <= RESP_OKAY;
          state <= RESPOND;
          if (in_global) begin
            if (!is_write && word == GLOBAL_PORT_STATUS) begin
              poll_port <= '0;
              cfg_valid <= 4'b0001;
              cfg_write <= 1'b0;
              cfg_addr <= PORT_STATUS;
              state <= POLL_STATUS;
            end else if (!is_write) begin
              read_value <= global_value;
            end else if (word == GLOBAL_SCRATCH) begin
              scratch <= strobed(scratch, wdata, wstrb);
            end else if (word == GLOBAL_REPLAY_TIMEOUT) begin
              replay_timeout <= timeout_written;
            end else if (word == GLOBAL_ACK_INTERVAL) begin
              ack_interval <= interval_written;
            end
          end else if (in_port && port_mapped) begin
            if (port_in_reset) begin
              resp <= RESP_SLVERR;
            end else begin
              cfg_valid[port] <= 1'b1;
              cfg_write <= is_write;
              cfg_addr <= word;
              cfg_wdata <= wdata;
              state <= WAIT_PORT;
            end
          end else if (in_tx && tx_mapped) begin
            if (tx_port_in_reset) begin
              resp <= RESP_SLVERR;
            end else if (!is_write) begin
              tx_reg_index <= word[3:0];
              state <= WAIT_TX;
            end else if (word <= TX_LAST_COUNTER) begin
              tx_reg_index <= word[3:0];
              tx_clear_toggle[tx_port] <= !tx_clear_toggle[tx_port];
            end
          end
        end

        WAIT_PORT: begin
          if (cfg_ready[port]) begin
            read_value <= is_write ? '0 : cfg_rdata[32*port +: 32];
            state <= RESPOND;
          end
        end

        WAIT_TX: begin
          read_value <= tx_reg_rdata[32*tx_port +: 32];
          state <= RESPOND;
        end

        POLL_STATUS: begin
          if (cfg_ready[poll_port]) begin
            if (poll_port == 2'd3) begin
              read_value <= {20'd0, tx_link_running, cfg_rdata[96], aligned[2:0], port_enable};
              state <= RESPOND;
            end else begin
              aligned[poll_port] <= cfg_rdata[32*poll_port];
              poll_port <= poll_port + 2'd1;
              cfg_valid[poll_port + 2'd1] <= 1'b1;
            end
          end
        end

        RESPOND: begin
          if (!axi_bvalid && !axi_rvalid) begin
            if (is_write) begin
              axi_bvalid <= 1'b1;
              axi_bresp <= resp;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rresp <= resp;
              axi_rdata <= read_value;
            end
          end
          // The ready inputs reach only the valid registers, so that each
          // response is taken exactly once.
          if (axi_bvalid && axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (axi_rvalid && axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

    end
  end

endmodule
