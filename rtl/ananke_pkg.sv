// Shared sizes and flit field positions of Ananke-PCS.
package ananke_pkg;

  // DECODER SIZE
  localparam int DEC_SYMBOLS = 12;           // symbols a cycle in syndrome and Chien/Forney
  localparam int RS_N = 528;
  localparam int RS_K = 514;
  localparam int RS_PARITY = RS_N - RS_K;
  localparam int RS_T = RS_PARITY / 2;
  localparam int SYM_W = 10;
  localparam int BUF_SYMBOLS = 12;           // symbols per codeword buffer entry

  // LANES AND BLOCKS
  localparam int LANES = 4;
  localparam int LANE_W = 32;
  localparam int BLOCK_W = 257;
  localparam int BLOCKS_PER_CW = 20;
  localparam int MARKER_PERIOD = 4096;       // codewords between alignment markers

  // FLITS
  localparam int FLIT_W = 256;
  localparam int SEQ_W = 12;
  localparam int CREDIT_W = 8;             // up to 255 crossbar receive credits

  localparam logic [1:0] HT_BODY = 2'b00;
  localparam logic [1:0] HT_HEAD = 2'b01;
  localparam logic [1:0] HT_TAIL = 2'b10;
  localparam logic [1:0] HT_CONTROL = 2'b11;

  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_ACK = 4'd1;
  localparam logic [3:0] TYPE_INIT = 4'd2;

  // head flit fields
  localparam int F_HT_LSB = 0;
  localparam int F_VC_LSB = 2;
  localparam int F_TYPE_LSB = 4;
  localparam int F_TSEQ_LSB = 8;
  localparam int F_ACK_LSB = 20;
  localparam int F_LEN_LSB = 32;
  localparam int F_SEEN_BIT = 36;            // INIT only
  localparam int F_RUN_BIT = 37;             // INIT only
  localparam int F_CRCH_LSB = 48;            // CRC-H covers bits 47:0
  localparam int F_HEAD_PAYLOAD_LSB = 64;

  // tail flit fields
  localparam int F_CRCP_LSB = 224;           // CRC-P covers the packet up to bit 223 of the tail

  // CRC polynomials
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;

endpackage
