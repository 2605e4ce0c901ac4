Ananke-PCS design plan
======================

Ananke-PCS is the receive physical coding sublayer and link layer of four
100 Gb/s switch ports, with the transmit half of the link layer (Go-back-N) for
the same ports. Each port takes four 25.78 Gb/s lanes from the SerDes, decodes
the RS(528,514) code along two paths at once, and hands 256-bit flits to the
crossbar. The crossbar's flits for the same port go back out through a replay
buffer to the transmit PCS. The block is built in ASAP7 at 1.125 GHz as two
levels: four copies of the partition ``rx_port`` under the top ``ananke_pcs``.

The dual-path decode, the flit format and the retry scheme follow "FEC-ABP: An
Adaptive Method for Reducing Data Transmission Latency in HPC Interconnect
Networks", sections 2.1 and 3.1 to 3.3. What is seen at the pins and registers
is in the interface specification, and the link protocol with its model-checked
rules is in the link protocol specification.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - First estimate
     - Measured at first synthesis
     - SRAMs
   * - partition
     - ``rx_port``
     - ``u_port0`` to ``u_port3``
     - 27,000 cells each
     - 60,100 cells each
     - 4 x ``fakeregfile_32x46``, 4 x ``fakeregfile_128x64``
   * - top
     - ``ananke_pcs``
     - 1
     - 18,000 own cells
     - 36,439 own cells
     - 8 x ``fakeram_256x128``

The decoder width ``DEC_SYMBOLS`` (symbols a cycle in the syndrome and
Chien/Forney units, 11 to 16) is the only sizing parameter. The codeword buffer
holds 12 symbols an entry whatever ``DEC_SYMBOLS`` is. It was set to 12 after the
first synthesis. The decoder alone came to 28,250 cells at 12 and 33,654 at
16, and every value other than 12 adds a regrouping buffer in front of the
syndrome, so no value brings the partition nearer the first estimate.

The first estimate did not hold, and the planned sizes are now the measured
ones. The one-multiply key equation needs 43 variable GF(2^10) multipliers,
finding every root of a group in one cycle needs seven Forney dividers, and
the two post-FEC paths and checkers carry about 2,600 registers of flit
pipeline. The per-unit table is in the run record of the first synthesis.
Nothing was cut and nothing added to reach a size.

Throughput
----------

A port carries 103.125 Gb/s. A codeword is 5,280 bits and carries 20 blocks of
257 bits, so a block arrives every 264 line bits, or every 2.88 core cycles at
1.125 GHz. A block of four data blocks carries one flit, so a fully loaded port
delivers 1000 / 2.88 = 347.2 flits per 1000 cycles. At the slow lane-clock
extreme (-100 ppm) this is 347.19, so the bench's integer figure must read 347
and every block in the measuring window must carry a flit. Every unit is built
for this rate on all four ports at once.

Data flow in a partition
------------------------

Lane front end (``lane_rx``, four)
   The 32-bit word is captured on its ``RX_LANE_CLK`` next to the pin. The
   lane searches all 32 bit offsets for the alignment marker, locks on the
   first one, and then checks the marker at its expected place every 4096
   codewords. It loses lock after three misses in a row. Locked words are
   shifted so that the marker starts at bit 0 and written with a tag (marker
   start, lane number from the marker, lock) into the lane's 32x46 two-clock
   SRAM. The SRAM is the crossing into ``CORE_CLK``. Its pointers cross in
   Gray code through two-flop synchronizers. A flush from the core side holds
   the writes until both pointers are cleared. The core side also takes the
   lane reset pin through its own synchronizer and clears its pointers while
   the lane is in reset, so a lane writes from its first word after the reset.

Deskew and framing (``lane_deskew``)
   The four FIFOs are read on ``CORE_CLK``. The SRAM read register is the first
   stage. Lanes are reordered by the lane number in their markers, deskewed on
   the marker, and each lane is geared from 32 to 30 bits. Three symbols from
   each lane make a group of 12 symbols, so a codeword is 44 groups. One
   register stage feeds both paths. A lane reset, loss of lock or FIFO
   overflow on any lane drops the port's alignment and flushes the FIFOs of
   every lane that is not in reset (a lane in reset has both pointers cleared
   by the reset). The port realigns at the next marker.

Path A, the decoder (``rs_decoder``)
   ``rs_syndrome`` computes the 14 syndromes at ``DEC_SYMBOLS`` symbols a
   cycle and decides in one cycle whether the codeword has errors. Only then
   is the correction region opened. ``rs_kes`` solves the key equation with
   the reformulated inversionless Berlekamp-Massey algorithm, one iteration a
   cycle for 14 iterations, and hands its result on through a holding
   register. ``rs_chien_forney`` evaluates ``DEC_SYMBOLS`` positions a cycle,
   every root of a group in the same cycle, and keeps an error list of at most
   seven entries. ``rs_correct`` reads the codeword back from the codeword
   buffer (two 128x64 SRAMs, about 2.9 codewords) and applies the error list
   by position as the codeword streams out. A locator of degree above seven
   marks the whole codeword uncorrectable at the end of the key equation. A
   root count that differs from the degree is only known at the end of the
   search, so the group that ends block 19 waits for the search to end and
   carries the flag, which marks block 19 lost and is counted.
   CRC-H and CRC-P reject any packet that a false correction damaged.

Post-FEC paths (``post_fec``, ``u_pfec_a`` corrected and ``u_pfec_b`` bypass)
   Each path removes the marker and the parity, un-transcodes each 257-bit
   block into four 64b/66b blocks, descrambles their payloads with
   x^58 + x^39 + 1 (after un-transcoding, as in IEEE 802.3 clauses 91 and 82)
   and assembles flits. A block of four data blocks carries one flit, a block
   of four idle blocks carries none, and any other block is dropped, counted
   and passed on as a lost block. Blocks of an uncorrectable codeword are lost
   blocks on path A. Loss of alignment reaches the link layer as a lost block
   after the flits already in the path. The last stage registers the flit bus
   once for each destination group.

Link check (``link_check``, ``u_lchk_a`` and ``u_lchk_b``)
   Each path checks CRC-H on heads, CRC-P over the whole packet at 128 bits a
   cycle, the HT order and the packet length. The head decision does not wait
   for CRC-P.

Merge (``link_merge``)
   The merge forwards, for each packet, the first copy whose head is good and
   whose T-Seq equals R_Exp, and closes any forwarded copy that ends without a
   good tail with an error-flagged tail. Bypass copies ahead of R_Exp wait in
   the bypass buffer (two 128x64 SRAMs, 64 flits). Corrected copies ahead of
   R_Exp are held by stalling the decoder's output. The full rules, with the
   cases that the protocol models found, are in the link protocol
   specification. Acknowledgments and link-start packets are consumed here and
   reported to the top.

Registers (``port_regs``)
   The partition's own register bank on ``CFG_CLK`` holds the port enable,
   status and event counters.

Top units
---------

``gbn_tx`` (one a port)
   Takes the crossbar's flits on a credit interface, with one credit for each
   free replay-buffer entry, numbers the packets, writes every flit into the
   replay buffer (two 256x128 SRAMs, 256 flits) and sends it to the transmit
   PCS from there. A packet is sent only once its tail is in the replay
   buffer, so it leaves at line rate however slowly the crossbar sends it,
   which the path A bound of the link protocol specification needs. T-Seq, R_Seq and both CRCs are inserted at the output stage, after the
   replay buffer, so a replayed packet carries a fresh acknowledgment. The
   replay timer, acknowledgment-only packets and the link-start exchange are
   specified in the link protocol specification. Each input pin ends at a
   register of its own with nothing in front of its D pin. A holding register
   keeps the intake flit one cycle longer, for a write that lost the SRAM port
   to a read. The replay buffer's read register sits behind the port's retry
   gate.

``axi_slave``
   AXI4-Lite on ``CFG_CLK``, the global registers, the top's transmit
   registers and the register bus to each partition.

``clock_ctrl``
   The ``CORE_CLK`` test mux, the divide-by-2 that makes ``CFG_CLK`` with a
   second test mux after it, and the forwarded ``cfg_clk_out`` that gives the
   AXI master the divided clock's phase.

Latency budget
--------------

Latency counts from the cycle in which the last lane word that holds a bit of
the head flit's block reaches the lane pins to the cycle in which the head flit
is valid on ``xbar_rx_flit``. The bench measures it for every head of a sparse
run and prints the worst of each path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bypass
     - Corrected
   * - lane capture, alignment, SRAM write
     - 4
     - 4
   * - pointer synchronizer, SRAM read, read register
     - 4
     - 4
   * - reorder and framing
     - 1
     - 1
   * - rest of the codeword (block 0 on the latest lane, 40 lane words)
     - 0
     - 56
   * - syndrome final, nonzero decision, key equation
     - 0
     - 17
   * - Chien and Forney to the end of block 0 (three groups)
     - 0
     - 5
   * - correction and buffer read
     - 0
     - 1
   * - post-FEC path, ending in the fan-out register
     - 3
     - 3
   * - link check
     - 1
     - 1
   * - merge output register
     - 1
     - 1
   * - total (limit)
     - 14 (21)
     - 93 (100)

The 56 cycles follow from the lane rate. Block 0 ends at message bit 256, in
symbol 25, which lies in the seventh symbol of its lane. The whole codeword
must be in before its syndrome is final, and the latest lane still has 40 of
its 41.25 words to deliver, which at 805.66 MHz is 40 x 1.396 = 55.9 core
cycles. A seven-symbol burst in block 0 adds nothing, because correction is
streamed and every root of a group is found in the same cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Wrapper
     - Placement
     - Use
   * - ``fakeregfile_32x46``
     - 4 a partition
     - ``sram_32x46_2clk``
     - south band, by its lane pins
     - lane FIFO, written on the lane clock and read on ``CORE_CLK``
   * - ``fakeregfile_128x64``
     - 2 a partition
     - ``sram_128x64_1r1w``
     - west edge, pins facing east
     - codeword buffer
   * - ``fakeregfile_128x64``
     - 2 a partition
     - ``sram_128x64_1r1w``
     - north-east, by ``link_merge``
     - bypass flit buffer
   * - ``fakeram_256x128``
     - 2 a port
     - ``sram_256x128_1rw``
     - north band, in the port's column
     - replay buffer

Every SRAM read is registered before any logic. The platform ships only a
typical view of each SRAM, so every timing and power figure that rests on them
is an estimate, and they carry a 10% derate. The SRAMs' 50 ps input hold is met
mainly by clocking each SRAM slightly ahead of the registers that drive it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Domain
   * - ``CORE_CLK``
     - pin ``core_clk``
     - 888.889
     - datapath at both levels
   * - ``CFG_CLK``
     - divide-by-2 at the top, pin ``cfg_clk`` on a partition
     - 1777.778
     - AXI slave and register banks
   * - ``RX_LANE_CLK0`` to ``15``
     - pins ``rx_lane_clk[15:0]`` (``0`` to ``3`` on a partition)
     - 1241.1 (805.66 MHz + 100 ppm)
     - lane capture and FIFO write
   * - ``SCAN_CLK``
     - pin ``scan_clk``
     - 4000
     - every register in shift

``CORE_CLK`` and ``CFG_CLK`` are synchronous and timed together. Each lane
clock is asynchronous to everything else, and its only crossings are the lane
FIFO's data and Gray pointers and the lane's status bits, each behind a
synchronizer.

There are two modes. In ``func`` the test controls are 0. In ``shift``
``test_mode`` and ``scan_en`` are 1 by case analysis, ``SCAN_CLK`` reaches every
register through the test muxes (at the top for ``CORE_CLK`` and after the
divider for ``CFG_CLK``, in each partition beside each clock pin) and every
clock gate is held open through its test enable. The flow's own constraints
leave ``scan_en`` and ``test_mode`` free, because a gate whose test enable is
held at 1 passes no edge in the timer and its registers would go untimed.

Resets
------

The resets ``core_rst_n``, ``cfg_rst_n`` and ``rx_lane_rst_n[15:0]`` are
asynchronous pins, one a domain, synchronized at every level where they are
used. Registers use the synchronous reset from the synchronizer, because the
kit has no scan flop with an asynchronous reset. Every regional gate is forced
open while its domain's reset is active and for its region's pipeline depth
after it. Synchronizers and gate-enable registers stay on ungated branches.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What happens
   * - core
     - Every core-domain register of both levels returns to its reset value.
       The lane FIFOs are flushed and alignment is lost. A marker that starts
       before the port's 128-cycle start reset ends is not taken, and the
       port aligns at the next one. Credit counts restart from zero, and the
       crossbar and the transmit PCS, which share ``core_rst_n``, grant again
       in full. Each port counts the crossbar's credits through its 128-cycle
       start reset. The link restarts with the INIT exchange. Packets in the
       replay buffer are lost to this end, and the peer replays its own. AXI
       accesses to core-domain registers complete with SLVERR while the reset
       lasts.
   * - cfg
     - The AXI slave, the global registers and each partition's register bank
       return to reset values. The port enable returns to 1, so a disabled
       port restarts. Counters are in the core domain and keep counting. The
       AXI ports accept nothing while the reset lasts. Traffic is not
       disturbed.
   * - one lane
     - That lane's FIFO is cleared on both sides and the port drops alignment,
       flushes the other three FIFOs and realigns at the next marker. Blocks already
       past the FIFOs are delivered, and a packet being forwarded whose later
       blocks were lost is closed with an error tail. The other ports are
       not disturbed.
   * - port disable
     - Clearing the enable holds the partition's core logic and its
       ``gbn_tx`` in a port reset, with the root gate open for the pipeline
       depth and then closed. The crossbar port must be quiesced first, and
       is released only after the write that sets the enable has completed.
       Setting the enable, at any time, restarts the port with its 128-cycle
       start reset, its crossbar credit count and the link exchange. A marker
       that starts before that start reset ends is not taken, and the port
       aligns at the next one. The ``pcs_tx_*`` credit count runs on through
       a port disable, because the transmit PCS shares only ``core_rst_n``
       and is told nothing of it. A packet that was leaving on ``pcs_tx_*``
       when the enable was cleared ends there without its tail.

Trunk and regional gates
------------------------

The ``CORE_CLK`` trunk starts at the west pin, passes the test mux, and runs
as a balanced tree on M6 and M7 in the trunk channel to four port taps, one
above each partition's clock pin. ``CFG_CLK`` is made at the trunk root and
follows the same route. Twelve regional gates sit on the trunk:

* a root gate just inside each partition's ``core_clk`` pin, closed only while
  the port is held in its port reset,
* a correction gate in each partition at the root of ``rs_kes`` and
  ``rs_chien_forney``, opened one cycle after a nonzero syndrome completes and
  closed only when both stages are idle,
* a retry gate in each port's column of the top at the root of the replay
  buffer's read register, open for the one edge that takes each SRAM read.
  Every data flit is read from the replay buffer, first sends and replays
  alike, so the gate opens for each flit sent.

Each enable comes straight from a register placed beside its gate, because the
gate's clock arrives about 250 ps before the leaves' and the enable path loses
that lead. The insertion cap of 560 ps holds at SS with the 5% late derate,
which leaves 533 ps of raw delay. The first budget, which the trunk plan
refines once the partition tree is measured, is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps, SS, raw)
   * - pin, test mux, trunk root
     - 40
   * - trunk root to port tap
     - 160
   * - tap to partition pin, pin to root gate
     - 25
   * - root gate to leaf registers and SRAMs
     - 280
   * - total to a partition leaf
     - 505 (530 derated)
   * - root gate to correction gate, then to its leaves
     - 60, then 220
   * - port tap to retry gate, then to its leaves
     - 20, then 230

The crossbar and the transmit PCS are built to 560 ps and our port registers
arrive earlier, so the constraints tighten each core-side port budget by 560 ps
minus our mean arrival at the port registers, and the integration notes publish
that mean.

``RX_LANE_CLK`` is kept shallow (about 150 ps), because the lane data have a
60 ps minimum input delay at the pin. Delay cells on the 128 lane data bits of
a partition fix hold at the fast corner, where setup has about 700 ps spare.

Floorplan
---------

The outline is about 2:1 with the long side on the SerDes row (south). The
four partitions stand in a row a few microns inside the south edge, port 0 at
the west, with channels of at most 12 um between them. A trunk channel of at
most 12 um runs east to west above them. The north band holds each port's
``gbn_tx`` with its two replay SRAMs in the column above its partition, and
``axi_slave`` and ``clock_ctrl`` at the west end.

* Lanes enter each partition from the south. Flits leave it at the north and
  cross the north band on M5 and M7 to the crossbar pins above it.
* Transmit flits run down on M7 over their own partition to ``pcs_tx_*`` pins
  on the die's south edge within that partition's width, because the top has
  no horizontal layer free over a partition.
* Inside a partition the lane logic sits along the south edge in lane order,
  the decoder in the middle with its buffer on the west edge, path B on the
  east, and ``link_check``, ``link_merge`` and the bypass buffer along the
  north edge. The key-equation multipliers are placed as one cluster.

Utilization counts standard cells and SRAMs over the core on the final
layout, with taps and fill left out. The flow sizes the partition's core
from the synthesized cells, their scan twins and the growth that the
routed layouts measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Synthesized cells
     - 8,360.5 um2
     - partition floorplan stage
   * - Scan growth
     - 612.3 um2
     - partition floorplan stage
   * - Growth to the final layout
     - 1.058
     - 9,494.4 um2 of final cells in the partition's sixth whole sign-off
       run (layout of commit cfe5257)
   * - Final cells, estimated
     - 9,493.2 um2
     - (synthesized + scan) x growth
   * - SRAMs
     - 1,532.2 um2
     - 4 x ``fakeregfile_32x46``, 4 x ``fakeregfile_128x64``
   * - Core needed at 54%
     - 20,417 um2
     - (final cells + SRAMs) / 0.54

The top's height is the partition's plus a fixed 114.48 um: the core
margins (2 x 2.16 um), the port buffer rows (4.32 um), the partition halo
(2.16 um), the trunk channel (10.8 um) and the north band (92.88 um, an
84 um replay SRAM with its halo and a step of rows on both sides). Its width
is four partitions at a pitch of the partition's width plus at least
4.32 um, rounded up to the 8.64 um M7 strap pitch, with 8.64 um side
margins. The flow tries every core width on the 2.16 um outline step with
the core heights on the steps just below and just above the needed area,
keeps those whose utilization lies within half a point of 54% and whose
top lies within 0.1 of 2:1, and of them takes the core that the tree from
the root gate reaches soonest: the gate stands at the middle of the north
edge, so the reach is the core's height plus half its width. Each level
that the tree builder adds for a longer reach costs about 15 ps of the
trunk plan's 200 ps from the root gate to its latest leaf. Between equal
reaches the aspect nearer 2:1 wins (``flow/rx_port/floorplan.tcl``, with
the top's bands in ``flow/common/outline.tcl``). The result on the
netlist of commit 8a7cdbb:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Aspect
   * - ``rx_port``
     - 129.60 x 157.68
     - 133.92 x 162.00
     - 21,695
     - 1.21 (tall)
   * - ``ananke_pcs``
     - 561.60 x 272.16
     - 565.92 x 276.48
     - 156,466
     - 2.05

The partition's final utilization was estimated at 54.1% and read 54.27%
on the routed partition of commit 8a7cdbb (``make final-floorplan-check``;
54.64% in its fourteenth whole sign-off run, which counts otherwise) and
53.22% at placement.
CI's floorplan check holds the placed layout to the final target through
the measured growth from placement to the final layout (1.023, 9,277.6 um2
placed against 9,494.4 um2 final on the layout of commit cfe5257): the
projected final figure must lie within half a point of 54%, so the placed
bar is about 53.0%, not 54% less a point. The same check reads the top's
floorplan for its aspect (2:1 within 0.1) and its channels.

The partitions stand 4.32 um apart, the smallest gap that keeps each
origin on the 8.64 um pitch of the top's M7 straps. The halos on a
channel's sides are cut to 1.08 um, so that each channel keeps a 2.16 um
step of rows, each row with a tap and the rest under a placement blockage,
and every row height of the core has a row: OpenROAD's placement check
stops on a core without one. The ECO stage puts the buffer of a long wire
from the north band to the rows under the partitions into such a row, and
that channel's blockage turns soft. Each port's north band column is
138.24 um (port 0's 118.8 um beside the register slave's zone), which holds
the transmitter between its two replay SRAMs, and each port's 258 crossbar
and TX PCS pins find M7 tracks clear of the supply straps within the
partition's width.

Power
-----

Partitions route and strap on M1 to M6, the top on M1 to M7. The 3% static IR
limit is shared as 1.0% inside a partition and 2.0% at the top, because the
drops add. The top is fed where the chip's M8 straps would cross its M7
straps, and a partition's own run is fed where the top's M7 straps cross its M6
pins, so that no segment is counted at neither level. SRAM power for IR
analysis is 0.6, 1.2 and 2.5 mW for the three sizes.

Scan
----

Each partition has four chains and the top four of its own, so the top has
``scan_in[19:0]`` and ``scan_out[19:0]``. Flops are swapped for scan flops after
the floorplan, chains are ordered by clock tree with a lock-up latch where a
chain passes from one tree to another, and they are stitched by location after
the first global placement. No chain ends on a synchronizer's first stage.

Known risks
-----------

* The syndrome, Chien and key-equation iterations are single-cycle loops of a
  GF(2^10) multiply and an addition that no pipelining removes. The key
  equation's multipliers are placed as one cluster.
* Early gates lose the clock lead, so every gate enable is a register output
  placed beside its gate.
* Each flit bus fans out to two checkers and the merge buffer, so it is
  registered once per destination group in the post-FEC path's last stage.
* The clock insertion budget leaves about 30 ps at the partition leaves, so the
  partition tree is built and measured first.

RTL freeze
----------

The RTL is frozen as it stands at commit ed3fa9f, after the top-level bench
passed all its runs and both levels were routed and taken through a whole
sign-off run. From then on an RTL change needs a reason from a report, a
review or a failing test, stated in its commit. The measured cell area is
9,484 um2 of cells and 1,532 um2 of SRAM in the partition (at 54% a core of
about 142.8 um square) and 8,869 um2 of the top's own cells with 8 replay
SRAMs; the top's floorplan gives 628.56 x 259.20 um with 10.8 um channels.


Four RTL changes followed the freeze, each with its reason in its commit:

* Every unit's assertions wait until its reset has been held for eight
  edges (``reset_seen``), because gate-level runs from random starts fired
  them before the synchronized resets had acted. Synthesis removes the
  module, so the netlists did not change (commit 645eb8e).
* ``link_merge`` starts no packet from a bypass buffer head that path B has
  given up in the cycles after the reads chained into it, a fault that a
  probe under seven-symbol bursts showed and the errors run now catches
  (commit 9542067).
* ``rs_correct`` gives path A a lost block when alignment is lost between two
  codewords, where before only a codeword cut short did, so the packet that
  path A forwards is closed while the lanes are down (commit 5878357).
* ``lane_rx`` starts no FIFO flush while its lane is in reset, because the
  flush handshake outlasted an 8-cycle reset and held back the marker's
  first word (commit b560e06). A flush that began just before the reset
  still runs to its end.

The align run catches both faults (five errors on the RTL of commit 88d5317,
run record lane reset faults).
