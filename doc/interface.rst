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
   * - ``link_init_valid``, ``link_init_seen``
     - out
     - 1
     - ``CORE_CLK``
     - a good INIT packet arrived, and its seen flag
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
