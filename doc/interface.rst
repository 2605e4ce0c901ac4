Ananke-PCS interface
====================

Ananke-PCS receives four 100 Gb/s links from the SerDes, decodes them along two
paths, and delivers packets to the crossbar as 256-bit flits. It also sends the
crossbar's packets back out through a Go-back-N transmitter. This document gives
everything that is seen at the pins and registers. Cycle counts are in
``CORE_CLK`` cycles unless a clock is named.

Conventions
-----------

* Bit 0 of every lane word, symbol, block and flit is the first in time.
* A vector of per-port signals holds port *n* at index *n*; a per-port bus of
  width *w* holds port *n* at bits ``[w*n+w-1 : w*n]``.
* Every output is driven from a register. Every input is registered before it
  is used, except the clocks, the resets and the test controls.
* Sequence numbers are 12 bits and compare modulo 4096 within a window of 2048.

Top-level ports (``ananke_pcs``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - ``CORE_CLK``, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``rx_lane_clk``
     - in
     - 16
     -
     - recovered lane clocks, lane *l* of port *n* at index 4n+l
   * - ``rx_lane_rst_n``
     - in
     - 16
     - async
     - lane resets, active low
   * - ``rx_lane_data``
     - in
     - 512
     - ``RX_LANE_CLK<i>``
     - lane words, lane *i* at bits [32i+31:32i]
   * - ``xbar_rx_valid``
     - out
     - 4
     - ``CORE_CLK``
     - a flit is on ``xbar_rx_flit``
   * - ``xbar_rx_flit``
     - out
     - 1024
     - ``CORE_CLK``
     - received flit, 256 bits a port
   * - ``xbar_rx_error``
     - out
     - 4
     - ``CORE_CLK``
     - with a tail: the packet is bad and must be discarded
   * - ``xbar_rx_credit``
     - in
     - 4
     - ``CORE_CLK``
     - one pulse returns one flit credit
   * - ``xbar_tx_valid``
     - in
     - 4
     - ``CORE_CLK``
     - a flit to send is on ``xbar_tx_flit``
   * - ``xbar_tx_flit``
     - in
     - 1024
     - ``CORE_CLK``
     - flit to send, 256 bits a port
   * - ``xbar_tx_credit``
     - out
     - 4
     - ``CORE_CLK``
     - one pulse grants the crossbar one flit
   * - ``pcs_tx_valid``
     - out
     - 4
     - ``CORE_CLK``
     - a flit is on ``pcs_tx_flit``
   * - ``pcs_tx_flit``
     - out
     - 1024
     - ``CORE_CLK``
     - flit to the TX PCS, 256 bits a port
   * - ``pcs_tx_credit``
     - in
     - 4
     - ``CORE_CLK``
     - one pulse returns one flit credit from the TX PCS
   * - ``axi_*``
     - 
     - 
     - ``CFG_CLK``
     - AXI4-Lite slave, 12-bit address, 32-bit data (AW, W, B, AR, R channels, no PROT)
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``CFG_CLK`` forwarded to the AXI master
   * - ``scan_clk``
     - in
     - 1
     -
     - ``SCAN_CLK``, shift only
   * - ``test_mode``
     - in
     - 1
     -
     - selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, also holds every clock gate open
   * - ``scan_in``
     - in
     - 20
     - ``SCAN_CLK``
     - chains 0 to 15 run through the partitions (four each), 16 to 19 through the top
   * - ``scan_out``
     - out
     - 20
     - ``SCAN_CLK``
     - chain outputs

The AXI ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

Partition ports (``rx_port``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1
     -
     - ``CFG_CLK`` from the top and its reset
   * - ``rx_lane_clk``, ``rx_lane_rst_n``
     - in
     - 4
     -
     - lane clocks and resets
   * - ``rx_lane_data``
     - in
     - 128
     - ``RX_LANE_CLK<l>``
     - lane words, lane *l* at [32l+31:32l]
   * - ``xbar_rx_valid``, ``xbar_rx_flit[255:0]``, ``xbar_rx_error``
     - out
     -
     - ``CORE_CLK``
     - flits to the crossbar
   * - ``xbar_rx_credit``
     - in
     - 1
     - ``CORE_CLK``
     - credit return from the crossbar
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - ``CFG_CLK``
     - register bus request (word address)
   * - ``cfg_ready``, ``cfg_rdata[31:0]``
     - out
     -
     - ``CFG_CLK``
     - register bus response, one cycle after the request
   * - ``link_rseq_valid``, ``link_rseq[11:0]``
     - out
     -
     - ``CORE_CLK``
     - R_Seq after each packet accepted whole
   * - ``link_ack_valid``, ``link_ack[11:0]``
     - out
     -
     - ``CORE_CLK``
     - the peer's acknowledgment from an accepted head or acknowledgment-only packet
   * - ``link_ack_request``
     - out
     - 1
     - ``CORE_CLK``
     - pulse: a stale packet was discarded, so an acknowledgment should be sent
   * - ``link_init_valid``, ``link_init_seen``, ``link_init_run``
     - out
     - 1
     - ``CORE_CLK``
     - a good INIT packet arrived on path A, and its Seen and Run flags
   * - ``link_running``
     - in
     - 1
     - ``CORE_CLK``
     - the port's transmitter is in the run state, so numbered packets and
       acknowledgments are taken
   * - ``link_port_enable``
     - out
     - 1
     - ``CORE_CLK``
     - the port is enabled and out of its port reset
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - ``SCAN_CLK``
     - the partition's four chains

Lane and codeword format
------------------------

The peer's transmit PCS builds each codeword from 514 message symbols and 14
parity symbols of 10 bits. Symbol *s* (0 to 527) is the coefficient of
x^(527-s). The field is GF(2^10) with the primitive polynomial x^10 + x^3 + 1,
and the generator is the product of (x - alpha^j) for j = 0 to 13. Bit *j* of a
symbol is the coefficient of alpha^j and is sent first for j = 0.

Message bit 10s+j is bit *j* of symbol *s*. The message holds 20 transcoded
blocks of 257 bits, block *b* in message bits 257b to 257b+256. Every 4096th
codeword is a marker codeword. Its message bits 0 to 513 hold the alignment
marker in place of blocks 0 and 1, so it carries 18 blocks.

Symbol *s* is sent on logical lane s mod 4, and each lane sends its symbols in
order, so every codeword puts 132 symbols (1,320 bits) on each lane. Lane words
are 32 bits with bit 0 first in time. The SerDes may connect the lanes in any
order. The marker tells each lane its logical number.

A lane reset on ``rx_lane_rst_n`` lasts at least 16 cycles of the running lane
clock, which covers the FIFO flush handshake that it starts on the port's
other lanes. Every lane of the port then takes a marker that starts in any
word after the reset ends, the first word included.

The lanes of a port may be skewed by up to 22 words (704 bits) at the pins.
The earliest lane's 32-word FIFO holds its marker and every word after it
until the latest lane's marker has been read, and its write side sees the
first word released at most 8.5 lane cycles after the latest lane's marker
is written (nine core cycles through the pointer synchronizer, the read and
the alignment, then two lane cycles through the release pointer's
synchronizer). The lane clocks' phase adds up to one word, so 32 less 9.5
leaves 22.5 words. A larger skew can overflow that FIFO as the port aligns;
FIFO_OVERFLOWS counts it and the port loses its alignment at once.

.. list-table::
   :header-rows: 1

   * - Marker bits on logical lane *L* (first 12 symbols of the lane)
     - Value
   * - 0 to 63
     - AM_SYNC, 64'hA5F0_C33C_965A_0FF0 (bit 0 first)
   * - 64 to 71
     - *L*
   * - 72 to 79
     - the complement of *L*
   * - 80 to 119
     - 40'h5A_C3A5_3C0F

Message symbols 48 to 51 of a marker codeword carry the remaining 34 marker
bits, which are zero. Markers are not scrambled and are covered by the parity.

Transcoded blocks
-----------------

.. list-table::
   :header-rows: 1

   * - Bit 0
     - Layout
     - Meaning
   * - 1
     - bits 1+64k to 64+64k hold the scrambled payload of 66b block *k*
     - four data blocks, one flit
   * - 0
     - bits 1 to 4 flag each 66b block (1 for data), bits 5 to 8 carry a 4-bit
       code for the first control block's type, bits 9 to 64 carry payload 0
       bits 8 to 63, bits 65 to 256 payloads 1 to 3
     - control group

The idle type 0x1E has the code 4'h1. A control group whose four flags are 0
and whose code is 4'h1 is idle and carries no flit. Its remaining bits are not
checked. Any other control group is a lost block, which is counted and reported
to the link check.

The payloads are scrambled with the self-synchronizing x^58 + x^39 + 1
scrambler, continuously across blocks and skipping markers, as in IEEE 802.3
clause 82. The receiver un-transcodes first and then descrambles each payload,
in that order, so the transmit PCS must scramble the 66b payloads before it
transcodes. For a control group the descrambler is fed {4'b0, code} in place of
payload 0 bits 0 to 7, so the descrambled output is wrong only inside that
group.

A data group's flit is the four descrambled payloads, payload *k* in flit bits
64k to 64k+63.

Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Head and control flits
     - Body flit
     - Tail flit
   * - 1:0
     - HT (01 head, 11 control)
     - HT = 00
     - HT = 10
   * - 3:2
     - VC
     - payload
     - payload
   * - 7:4
     - Type (0 data, 1 ACK, 2 INIT)
     - payload
     - payload
   * - 19:8
     - T-Seq (0 in a control flit)
     - payload
     - payload
   * - 31:20
     - Ack, the sender's R_Seq
     - payload
     - payload
   * - 35:32
     - Len, packet length in flits (3 to 15, 1 in a control flit)
     - payload
     - payload
   * - 36
     - Seen (INIT only)
     - payload
     - payload
   * - 37
     - Run (INIT only)
     - payload
     - payload
   * - 47:38
     - zero
     - payload
     - payload
   * - 63:48
     - CRC-H over bits 47:0
     - payload
     - payload
   * - 223:64
     - payload
     - payload
     - payload
   * - 255:224
     - payload
     - payload
     - CRC-P

CRC-P covers the whole packet in order: the head's 256 bits, each body's 256
bits and the tail's bits 223:0. Both CRCs are computed bit 0 first with a
non-reflected shift register, ``fb = crc[msb] ^ bit; crc = (crc << 1) ^ (fb ?
poly : 0)``, with no final XOR. CRC-16 uses poly 0x1021 and initial value
0xFFFF, CRC-32 poly 0x04C11DB7 and initial value 0xFFFFFFFF. The CRC's top bit
is the field's top bit.

Credit interfaces
-----------------

All three flit interfaces use the same credit scheme. After the shared core
reset the sender holds no credits, and the receiver grants its buffer space as
pulses on the credit line, one flit a pulse. The sender sends one flit for each
credit it holds.

The crossbar may grant from the fourth core cycle after ``core_rst_n`` rises
at the pin. A port counts these credits from then on, also while it holds its
128-cycle start reset. After a port disable the crossbar port stays quiesced
until the write that sets the port enable again has completed, and its grants
after that are counted in the same way.

.. list-table::
   :header-rows: 1

   * - Interface
     - Sender
     - Rules
   * - ``xbar_rx_*``
     - Ananke-PCS
     - The crossbar grants at least 16 credits and at most 255. A head is
       sent only when the credits held cover 15 flits and a closing tail.
       ``xbar_rx_error`` is valid with a tail and marks the packet as bad.
   * - ``xbar_tx_*``
     - the crossbar
     - Ananke-PCS grants one credit for each free replay-buffer entry. The
       crossbar starts a packet only when it holds 15 credits, and sends at
       most one flit in any two cycles.
   * - ``pcs_tx_*``
     - Ananke-PCS
     - The transmit PCS grants its buffer space and takes at most one flit in
       2.88 cycles on average. If it returns each credit as its flit goes to
       the line, a buffer of 3 flits sustains the line rate (347 flits per
       1000 cycles), and 1 or 2 flits give 115 or 231 (run record interface
       limits).

Register map
------------

All registers are 32 bits, on ``CFG_CLK``, reached through AXI4-Lite. Address
bits 11:8 select the bank.

.. list-table::
   :header-rows: 1

   * - Address
     - Bank
   * - 0x000 to 0x0FF
     - global registers
   * - 0x100 + 0x100 *n*
     - partition registers of port *n* (word index = address bits 7:2)
   * - 0x500 + 0x100 *n*
     - transmit registers of port *n*

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x414E4B31
     - block identifier
   * - 0x004
     - SCRATCH
     - RW
     - 0
     - no effect
   * - 0x008
     - REPLAY_TIMEOUT
     - RW
     - 2048
     - replay timer in cycles, bits 15:0, bits 31:16 read 0. Values below
       1024 read back as written but 1024 is used.
   * - 0x00C
     - ACK_INTERVAL
     - RW
     - 1024
     - acknowledgment-only and INIT repeat interval, and the hold after a
       reset, in cycles, bits 15:0, bits 31:16 read 0. It must exceed a full
       replay plus the round trip, so values below 1024 read back as written
       but 1024 is used.
   * - 0x010
     - PORT_STATUS
     - RO
     - 0
     - bit *n* port *n* enabled and out of its port reset, bit 4+n port *n*
       aligned, bit 8+n port *n* link running (STATE 1 or 2)

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Meaning
   * - 0x00
     - CONTROL
     - RW
     - bit 0 port enable (reset 1), bits 31:1 read 0
   * - 0x01
     - STATUS
     - RO
     - bit 0 aligned, bits 4:1 lane locked by physical lane, bit 5 root gate
       open (reads 1 whenever STATUS answers OKAY), bit 6 correction gate open
   * - 0x02
     - CW_CORRECTED
     - counter
     - codewords with at least one corrected symbol, not those flagged by
       root count
   * - 0x03
     - CW_UNCORRECTABLE
     - counter
     - codewords flagged by degree or root count
   * - 0x04
     - SYMBOLS_CORRECTED
     - counter
     - corrected symbols, none of a codeword flagged by root count
   * - 0x05
     - CW_DROPPED
     - counter
     - codewords dropped on codeword buffer overflow
   * - 0x06, 0x07
     - LOST_BLOCKS_A, LOST_BLOCKS_B
     - counter
     - lost blocks on each path, not the block that an alignment loss sends
   * - 0x08, 0x09
     - CRCH_ERRORS_A, CRCH_ERRORS_B
     - counter
     - heads failing CRC-H
   * - 0x0A, 0x0B
     - CRCP_ERRORS_A, CRCP_ERRORS_B
     - counter
     - packets failing CRC-P
   * - 0x0C, 0x0D
     - PACKETS_A, PACKETS_B
     - counter
     - packets forwarded whole from each path
   * - 0x0E
     - STALE_DISCARDS
     - counter
     - copies discarded behind R_Exp, and path A copies of packets that the
       bypass buffer holds whole
   * - 0x0F
     - BYPASS_DROPS
     - counter
     - bypass packets dropped on a full bypass buffer
   * - 0x10
     - ERROR_TAILS
     - counter
     - packets closed at the crossbar with the error flag
   * - 0x11
     - ALIGN_LOSSES
     - counter
     - losses of port alignment
   * - 0x12
     - FIFO_OVERFLOWS
     - counter
     - lane FIFO overflows
   * - 0x13
     - CORR_GATE_CYCLES
     - counter
     - cycles with the correction gate open
   * - 0x14
     - R_EXP
     - RO
     - the expected sequence number

Transmit registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Meaning
   * - 0x00
     - TX_PACKETS
     - counter
     - numbered packets taken from the crossbar
   * - 0x01
     - REPLAYS
     - counter
     - replays started
   * - 0x02
     - REPLAYED_FLITS
     - counter
     - flits resent
   * - 0x03
     - ACKS_SENT
     - counter
     - acknowledgment-only packets sent
   * - 0x04
     - INITS_SENT
     - counter
     - INIT packets sent
   * - 0x05
     - LINK_RESTARTS
     - counter
     - INIT(Seen 0) packets acted on while running, so one restart of the
       peer counts once for each such INIT that it sends before it runs
   * - 0x06
     - RETRY_GATE_CYCLES
     - counter
     - cycles with the retry gate open
   * - 0x07
     - T_SEQ
     - RO
     - next sequence number
   * - 0x08
     - ACKED
     - RO
     - last acknowledged sequence number
   * - 0x09
     - STATE
     - RO
     - 0 link start, 1 running, 2 replay

Access rules
~~~~~~~~~~~~

* A counter is 32 bits and saturates at all ones. Any write clears it,
  whatever its strobes. A clear and a counted event in the same core cycle
  leave the counter at 1.
* SCRATCH, REPLAY_TIMEOUT and ACK_INTERVAL take only the bytes whose strobes
  are set. CONTROL takes bit 0 from every write, whatever its strobes.
* An unmapped address reads 0 with OKAY, and a write to it has no effect.
* A register whose logic is in reset (core reset, or its port held in port
  reset, the 128-cycle start reset included) answers SLVERR, reads 0 and
  ignores writes. CONTROL answers in both. STATUS, the counters and R_EXP of
  a port in port reset answer SLVERR.
* The AXI ports accept nothing while ``cfg_rst_n`` is active. ``axi_awready``,
  ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``,
  ``axi_rvalid`` and ``axi_rresp`` are held low from the start of a cfg
  reset until the slave has come out of it, also after a power-on release
  of both resets, when ``CFG_CLK`` only starts once the core reset ends.
* Reads and writes are served one at a time. A read and a write that arrive in
  the same cycle are served read first.

Link protocol
-------------

Sequence numbers, the merge of the two paths, replay, acknowledgment-only and
INIT packets, and the link-start exchange are specified in the link protocol
specification, which the protocol models check.
