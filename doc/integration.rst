Integration notes
=================

These notes are for the chip integrator. They give what the neighbours of
Ananke-PCS rely on beyond the port list of the interface specification. The
figures come from the runs named beside them and will change with the next
layout.

Placement and pins
------------------

* The block is 628.56 x 259.20 um and sits with its long south edge on the
  SerDes row.
* South edge: ``rx_lane_*`` on M5 under each partition, ``pcs_tx_*`` on M7
  within the width of their own partition.
* North edge: ``xbar_rx_*`` on M5 and ``xbar_tx_*`` on M7 above their port.
* West edge, on M4: ``axi_*``, ``cfg_clk_out``, ``core_clk`` (at y = 159.98
  um, level with the trunk channel), the resets, the scan and test pins.
* The block routes on M1 to M7 and leaves M8 and above to the chip.

Clocks
------

* ``core_clk`` is the only clock input besides the lane clocks and
  ``scan_clk``. ``CFG_CLK`` is divided inside, and ``cfg_clk_out`` gives the
  AXI master its phase.
* The crossbar and the transmit PCS are expected to clock their registers
  at 560 ps from their own clock pins at SS with the 5% derate, the same cap
  as ours. Our port budgets are tightened by the difference between 560 ps
  and our mean arrival at the port registers.
* The top's trunk reaches each partition's ``core_clk`` pin at 257.0 to
  261.2 ps and its ``cfg_clk`` pin at 405.7 to 417.5 ps (SS, derated;
  routed and extracted top, commit c48dce0). Inside the partition the mean
  ``CORE_CLK`` arrival at its registers is 225.1 ps at SS and 145.0 ps at
  FF, and at its 297 port registers 226.2 ps and 146.6 ps (routed
  partition, commit 1d310c4). The mean ``CORE_CLK`` arrival at the top's
  own 2,069 port registers is 444.2 ps at SS and 309.1 ps at FF, read flat
  across both levels (commit c48dce0).
* The partition's Liberty views carry its clock tree's delays. Each corner's
  view was written in a session of its own from constraints without a
  driving cell.

Power
-----

* The top is fed where the chip's M8 straps cross its M7 straps. We assumed
  M8 straps at a 17.28 um pitch, VDD at y = 4.32 + 17.28 j um and VSS 8.64 um
  higher, and M7 straps with VDD at x = 1.08 + 8.64 k um and VSS 4.32 um to
  the east. The chip's grid must land on those crossings.
* A partition is fed where the top's M7 straps cross its M6 straps, so that
  each segment's drop is counted at exactly one level.
* The static drop is shared as 1.0% inside a partition and 2.0% at the top.

Resets and link start
---------------------

* ``core_rst_n`` is shared with the crossbar's and the transmit PCS's credit
  endpoints, which must restart from their full grant with it.
* A port is disabled only after its crossbar port has been quiesced.
* After a core or port reset each port runs the INIT exchange of the link
  protocol specification with its peer before it sends or accepts numbered
  packets.
