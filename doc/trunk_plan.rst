Clock trunk plan
================

``CORE_CLK`` enters the top at the ``core_clk`` pin on the west edge, passes
the test mux in ``clock_ctrl`` and runs east in the trunk channel above the
four partitions. From a centre split it fans out as a balanced binary tree to
four port taps, one above each partition's ``core_clk`` pin. ``CFG_CLK`` is
divided from ``CORE_CLK`` at the trunk root and follows the same route with
the same buffers, two rows higher, to a tap above each partition's ``cfg_clk``
pin. The budget below refines the first one of the design plan, section
Trunk and regional gates, with what the placed top measured and then with
what the routed top measures.

All latencies are at the slow corner (SS, 0.63 V, 100 C). The 560 ps insertion
cap holds with the 5% late derate, so the raw budget is 533 ps. Figures marked
*placed* come from the placed top (``make trunk-ananke_pcs``) with wires
estimated from placement on the trunk's own layers and the partitions as
placed abstracts with ideal clocks inside. Figures marked *measured* come from
the routed top and partitions with extracted parasitics, read flat across
both levels by ``make clock-report-ananke_pcs``: the run of 2026-12-20 on
the layout of commit 930cf24 (run record ananke_pcs closure, second pass). The replay
SRAMs have a typical view only, so figures through them are estimates.

Trunk
-----

The top is 565.92 x 276.48 um. The partitions (133.92 x 162.00 um) stand
at x = 8.64, 146.88, 285.12 and 423.36 um, and each ``core_clk`` pin sits
66.97 um from its partition's west edge. The trunk channel spans
y = 170.64 to 181.44 um. These figures come from the floorplan stage of the
top (``flow/ananke_pcs/trunk.tcl`` prints them) on the layout of commit
3e39296.

* The pin ``core_clk`` is on the west edge, level with the channel's middle
  row. Its port buffer, the test mux and the root buffer stand within 6 um
  of it.
* The stem runs about 280 um east on M6 to the centre split at
  x = 282.97 um, the middle of the channel between ports 1 and 2, with one
  repeater halfway.
* The centre split drives the two pair nodes at x = 144.73 and 421.21 um
  (138.24 um each way), and each pair node drives two port taps 69.12 um
  away, at x = 75.61, 213.85, 352.09 and 490.33 um in the channel's bottom
  row, right above the partition pins.
* Every path from the root crosses the same five stages (root, stem repeater,
  centre, pair node, tap) and the same wire lengths from the centre on, so
  the taps differ only by their load.
* The trunk buffers are ``BUFx12f`` in SLVT, the fastest choice measured
  at placement: 295 ps to the pin, against 303 with ``BUFx16f``, 325 with
  ``BUFx24``, 320 with ``BUFx16f`` repeaters 100 um apart and 344 with clock
  inverters in their place (derated, on earlier placements of the same
  floorplan).
* The test muxes, the divider flop, its inverter and ``u_cfg_clk_buf`` run in
  SLVT too, because every picosecond there adds to both clocks.

The trunk buffers and the nets between them are placed, fixed and kept from
later steps down to the tap buffers' inputs. Each tap's output net carries its
partition pin and that port's own loads at the top, which clock tree synthesis
connects below the tap:

.. list-table::
   :header-rows: 1

   * - Tap
     - Loads
   * - ``CORE_CLK`` port 0
     - ``u_port0/core_clk``, ``u_gbn0`` (retry gate, replay SRAMs, registers),
       the core-side registers of ``clock_ctrl``
   * - ``CORE_CLK`` ports 1 to 3
     - ``u_portN/core_clk``, ``u_gbnN``
   * - ``CFG_CLK`` port 0
     - ``u_port0/cfg_clk``, ``axi_slave``, the cfg reset synchronizer,
       ``cfg_clk_out``
   * - ``CFG_CLK`` ports 1 to 3
     - ``u_portN/cfg_clk``

Only the divider flop stays on the root net, where ``CFG_CLK`` is made. The
forwarded ``cfg_clk_out`` leaves from port 0's ``CFG_CLK`` tap rather than
the root, so the AXI master sees our registers' phase and not one about
220 ps early.

Regional gates
--------------

Each enable comes from a register beside its gate. Positions are in the
top's coordinates.

.. list-table::
   :header-rows: 1

   * - Gate
     - Instance
     - Place (um)
     - Source
   * - partition root, ports 0 to 3
     - ``u_portN/u_root_gate.u_icg``
     - x = 81.0 + 155.52 N, y = 150.9, top row of the partition under its
       ``core_clk`` pin
     - fixed by the partition floorplan
   * - correction, ports 0 to 3
     - ``u_portN/u_decoder.u_correction_gate.u_icg``
     - about x = 55.4 + 155.52 N, y = 112.1, at the root of ``rs_kes`` and
       ``rs_chien_forney``
     - partition placement, to be fixed with the partition tree
   * - retry, ports 0 to 3
     - ``u_gbnN.u_retry_gate.u_icg``
     - x = 81.7 + 155.52 N, y = 165.2, fourth row of the north band above
       the port tap
     - the top floorplan, three rows higher at the clock tree stage

Clock trees below the taps
--------------------------

The trees are built below the trunk's tap nets, never above them, so the
trunk stays as placed:

* Below each ``CORE_CLK`` tap a tree reaches that port's transmitter, its two
  replay SRAMs and, at port 0, the core-side registers of ``clock_ctrl``.
  Below ``CFG_CLK`` tap 0 a tree reaches ``axi_slave`` and the cfg reset
  synchronizer; ``cfg_clk_out`` leaves from the tap net itself. The other
  three ``CFG_CLK`` taps drive their partition pin alone.
* Each partition's ``core_clk`` and ``cfg_clk`` pin hangs on its tap net with
  no buffer between. The tree builder, left to place them, put each pin
  three buffers (46 ps) below its tap.
* Each retry gate also hangs on its tap net, with a tree of its own below
  it. It stands in the fourth row of the north band, with its enable
  register in the rows right below it.
* Between each ``CORE_CLK`` tap and the root of its tree a chain of
  ``BUFx12f`` delays the top's registers until their mean arrival matches
  the partition pin's arrival plus the partition's mean arrival behind its
  pin (211.3 ps at SS, from the partition's views). Seven or eight stages of
  13 to 15 ps are needed. The retry gate sits at the end of that chain.
* Each replay SRAM's clock pin hangs on a buffer of its own, fed from the
  tree three buffers above the registers.
* ``scan_clk`` has a port buffer that drives the two test muxes and a
  third trunk, built like the other two four rows above ``CORE_CLK``'s, to
  taps above the four partitions' ``scan_clk`` pins. In shift a partition
  clocks every register from that pin, so the scan trunk makes it arrive
  about when the ``CORE_CLK`` trunk reaches the ``core_clk`` pin in
  function. The tree builder's tree, which it replaces, reached the pins
  16 ps after the ``CORE_CLK`` taps at FF, and the shift paths from the
  top's registers into the partitions (``xbar_rx_credit``) missed hold by
  up to 24.8 ps in the top's first sign-off run.
* Behind its ``scan_clk`` pin a partition's registers arrive later than
  behind ``core_clk``: a mean of 268.0 ps against 212.7 ps at SS, 181.9
  against 140.3 ps at FF (the views' arrival files), because the scan
  clock passes the partition's test mux ahead of the core tree. Since
  commit 2a54108 a chain of ``BUFx12f`` on the scan leg of the top's two
  test muxes delays every top register in shift, until the top's mean
  ``SCAN_CLK`` arrival at SS is the partitions' mean plus 5 ps. On the
  layout of commit 9a0a024 it has six stages, from 515.7 to 547.2 ps at SS
  against the partitions' 548.7 ps, about 57 ps at FF; on that of commit
  baa9413 six stages, from 514.6 to 546.2 ps. The functional
  clocks do not pass it (run record ananke_pcs shift balance).
* In shift the top's ``CFG_CLK`` registers take ``SCAN_CLK`` through
  their test mux without the divider and behind one balance stage, where
  the ``CORE_CLK`` registers have five or six. A second chain, on both
  scan-leg pins of the ``CFG_CLK`` mux alone, delays them until their mean
  ``SCAN_CLK`` arrival matches the ``CORE_CLK`` registers' (15 stages,
  450.0 to 558.3 ps at SS against 557.1 ps, layout of commit 55759d5).
  Without it they stood 135 ps early at FF, and shift hold from the
  register slave into the transmitters took delay cells that cost the
  register index lines 61 ps of func setup.

Latency budget
--------------

The first budget assumed a die of about 470 um. With partitions of
144.72 um the die is 629 um wide, and the farthest tap lies 542 um of wire
from the root. The budget was revised first at placement, and again where
the partition's measured segments differed: the partition's own port buffer
and test mux take 65 ps between its pin and its root gate, and the root gate
to the correction gate takes 69 ps. The routed trunk came out about 30 ps
faster than its placed estimate, while the partition's tree from its root
gate varied between 184 and 192 ps raw from one placement to the next, so
23 ps of the trunk's share went to the partition's tree. The total stays at
533 ps. Raw figures are the derated ones divided by 1.05; measured ranges run
over the four ports. The Measured column is that of the routed top of
commit c48dce0; the figures of later layouts follow in the next section.

.. list-table::
   :header-rows: 1

   * - Segment
     - First budget (ps raw)
     - Placed (ps raw)
     - Revised budget (ps raw)
     - Measured (ps raw)
   * - pin, port buffer, test mux, trunk root
     - 40
     - 68.0
     - 68
     - 85.7
   * - trunk root to port tap
     - 160
     - 212.5
     - 190
     - 170.7 to 174.6
   * - tap to partition pin
     - 25, with the next row
     - 1.3
     - 3
     - 0.8 to 1.1
   * - partition pin to root gate (port buffer, test mux)
     -
     -
     - 65
     - 51.2
   * - root gate to its latest leaf
     - 280
     - not built
     - 207
     - 183.9
   * - total to a partition's latest leaf
     - 505
     -
     - 533 (560 derated)
     - 483.8
   * - root gate to correction gate, then to its latest leaf
     - 60, then 220
     - not built
     - 69, then 138
     - 63.8, then 111.0
   * - port tap to retry gate, then to its latest leaf
     - 20, then 230
     - about 1 of wire, tree not built
     - 120, then 155
     - 111 to 126, then 103.8 to 112.4
   * - port tap to the column's latest ungated leaf
     -
     - not built
     - 252
     - 239 at most

For the 2:1 outline the trunk reached the partition pins later than on
the square top, 265.0 ps raw (278.3 derated, port 0) against 248.8, and
the taller partition put its correction gate 71.4 ps after its root gate.
The first segment (pin, port buffer, test mux, trunk root) has read about
85 ps raw on every routed top since the ``core_clk`` port buffer came in,
against its 68. The budget keeps its 533 ps total and takes the first two
segments as the routed 2:1 top measured them, which leaves the partition's
tree and the retry regions their room:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget, square top (ps raw)
     - Budget, 2:1 top (ps raw)
     - Measured, 2:1 top (ps raw)
   * - pin to trunk root's output, then to the port tap
     - 68 + 190
     - 85 + 180
     - 84.8 + 173.8 to 179.4
   * - root gate from the top's pin
     - 326
     - 333
     - 317.3 to 323.4 (flat); 329.8 in the partition's own report
   * - root gate to its latest leaf
     - 207
     - 200
     - 192.3 (193.0 in the partition's own report)
   * - root gate to correction gate, then to its latest leaf
     - 69, then 138
     - 72, then 128
     - 70.7, then 118.4
   * - retry gate from the top's pin, then to its latest leaf
     - 378, then 155
     - 385, then 148
     - 358.7 to 382.5, then 101.6 to 106.6

Gate locations
--------------

The twelve regional gates, at the origin of each gate cell in the top's
coordinates (um), from the final DEFs of commit 3e39296 (a partition gate's
place in ``build/rx_port/final.def`` plus its partition's origin).
A root gate stands in its partition's top row under the ``core_clk`` pin,
a correction gate among the registers of the decoder's correction region,
and a retry gate in the north band's first row, above its port tap.

.. list-table::
   :header-rows: 1

   * - Gate
     - x, y
   * - port 0 root gate (``u_port0/u_root_gate``)
     - 75.60, 168.21
   * - port 0 correction gate (``u_port0/u_decoder.u_correction_gate``)
     - 65.23, 65.07
   * - port 0 retry gate (``u_gbn0.u_retry_gate``)
     - 77.00, 182.52
   * - port 1 root gate (``u_port1/u_root_gate``)
     - 213.84, 168.21
   * - port 1 correction gate (``u_port1/u_decoder.u_correction_gate``)
     - 203.47, 65.07
   * - port 1 retry gate (``u_gbn1.u_retry_gate``)
     - 215.08, 182.52
   * - port 2 root gate (``u_port2/u_root_gate``)
     - 352.08, 168.21
   * - port 2 correction gate (``u_port2/u_decoder.u_correction_gate``)
     - 341.71, 65.07
   * - port 2 retry gate (``u_gbn2.u_retry_gate``)
     - 353.32, 182.52
   * - port 3 root gate (``u_port3/u_root_gate``)
     - 490.32, 168.21
   * - port 3 correction gate (``u_port3/u_decoder.u_correction_gate``)
     - 479.95, 65.07
   * - port 3 retry gate (``u_gbn3.u_retry_gate``)
     - 491.56, 182.52

Gate enables
------------

The enable of every regional gate closes in both modes at SS, TT and FF,
by OpenROAD on the final layouts of commit 3e39296 (``make
timing-rx_port`` and ``make timing-ananke_pcs``, the gates' lines in
``build/LEVEL/timing/MODE_CORNER.txt``). The four partitions share one
layout, so each root and correction gate stands for four. In shift the
correction gate's enable is held by scan_en and has no path.

.. list-table::
   :header-rows: 1

   * - Gate
     - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - ``rx_port`` ``u_decoder.u_correction_gate.u_icg``
     - func
     - SS
     - 496.9 ps
     - 279.7 ps
   * - ``rx_port`` ``u_decoder.u_correction_gate.u_icg``
     - func
     - TT
     - 607.4 ps
     - 188.5 ps
   * - ``rx_port`` ``u_decoder.u_correction_gate.u_icg``
     - func
     - FF
     - 668.7 ps
     - 141.5 ps
   * - ``rx_port`` ``u_decoder.u_correction_gate.u_icg``
     - shift
     - SS
     - no path
     - no path
   * - ``rx_port`` ``u_decoder.u_correction_gate.u_icg``
     - shift
     - TT
     - no path
     - no path
   * - ``rx_port`` ``u_decoder.u_correction_gate.u_icg``
     - shift
     - FF
     - no path
     - no path
   * - ``rx_port`` ``u_root_gate.u_icg``
     - func
     - SS
     - 486.8 ps
     - 290.7 ps
   * - ``rx_port`` ``u_root_gate.u_icg``
     - func
     - TT
     - 591.8 ps
     - 209.0 ps
   * - ``rx_port`` ``u_root_gate.u_icg``
     - func
     - FF
     - 650.0 ps
     - 167.4 ps
   * - ``rx_port`` ``u_root_gate.u_icg``
     - shift
     - SS
     - 3597.9 ps
     - 290.7 ps
   * - ``rx_port`` ``u_root_gate.u_icg``
     - shift
     - TT
     - 3703.0 ps
     - 209.0 ps
   * - ``rx_port`` ``u_root_gate.u_icg``
     - shift
     - FF
     - 3761.1 ps
     - 167.4 ps
   * - ``u_gbn0.u_retry_gate.u_icg``
     - func
     - SS
     - 580.7 ps
     - 200.3 ps
   * - ``u_gbn0.u_retry_gate.u_icg``
     - func
     - TT
     - 659.1 ps
     - 145.2 ps
   * - ``u_gbn0.u_retry_gate.u_icg``
     - func
     - FF
     - 702.2 ps
     - 115.6 ps
   * - ``u_gbn0.u_retry_gate.u_icg``
     - shift
     - SS
     - 3691.8 ps
     - 200.3 ps
   * - ``u_gbn0.u_retry_gate.u_icg``
     - shift
     - TT
     - 3770.2 ps
     - 145.2 ps
   * - ``u_gbn0.u_retry_gate.u_icg``
     - shift
     - FF
     - 3813.3 ps
     - 115.6 ps
   * - ``u_gbn1.u_retry_gate.u_icg``
     - func
     - SS
     - 574.2 ps
     - 215.4 ps
   * - ``u_gbn1.u_retry_gate.u_icg``
     - func
     - TT
     - 653.1 ps
     - 155.1 ps
   * - ``u_gbn1.u_retry_gate.u_icg``
     - func
     - FF
     - 699.0 ps
     - 122.2 ps
   * - ``u_gbn1.u_retry_gate.u_icg``
     - shift
     - SS
     - 3685.3 ps
     - 215.4 ps
   * - ``u_gbn1.u_retry_gate.u_icg``
     - shift
     - TT
     - 3764.2 ps
     - 155.1 ps
   * - ``u_gbn1.u_retry_gate.u_icg``
     - shift
     - FF
     - 3810.1 ps
     - 122.2 ps
   * - ``u_gbn2.u_retry_gate.u_icg``
     - func
     - SS
     - 565.1 ps
     - 220.8 ps
   * - ``u_gbn2.u_retry_gate.u_icg``
     - func
     - TT
     - 653.2 ps
     - 155.9 ps
   * - ``u_gbn2.u_retry_gate.u_icg``
     - func
     - FF
     - 700.5 ps
     - 119.8 ps
   * - ``u_gbn2.u_retry_gate.u_icg``
     - shift
     - SS
     - 3676.2 ps
     - 220.8 ps
   * - ``u_gbn2.u_retry_gate.u_icg``
     - shift
     - TT
     - 3764.3 ps
     - 155.9 ps
   * - ``u_gbn2.u_retry_gate.u_icg``
     - shift
     - FF
     - 3811.6 ps
     - 119.8 ps
   * - ``u_gbn3.u_retry_gate.u_icg``
     - func
     - SS
     - 537.7 ps
     - 252.6 ps
   * - ``u_gbn3.u_retry_gate.u_icg``
     - func
     - TT
     - 629.9 ps
     - 176.9 ps
   * - ``u_gbn3.u_retry_gate.u_icg``
     - func
     - FF
     - 683.2 ps
     - 135.8 ps
   * - ``u_gbn3.u_retry_gate.u_icg``
     - shift
     - SS
     - 3648.8 ps
     - 252.6 ps
   * - ``u_gbn3.u_retry_gate.u_icg``
     - shift
     - TT
     - 3741.0 ps
     - 176.9 ps
   * - ``u_gbn3.u_retry_gate.u_icg``
     - shift
     - FF
     - 3794.4 ps
     - 135.8 ps

Measured
--------

The routed 2:1 top with the partition of the same build, read flat at SS
with the 5% derate unless raw (``make clock-report-ananke_pcs``), on the
layouts of commit 3e39296 (partition 133.92 x 162.00 um, top
565.92 x 276.48 um) and, for comparison, of commit d9c68c2 (partition
129.60 x 166.32 um, top 561.60 x 280.80 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - 3e39296 (ps)
     - d9c68c2 (ps)
     - Limit (ps)
   * - ``CORE_CLK`` insertion from the top's pin, worst of 39,066 flops and
       SRAMs
     - 540.5 (373.0 at FF)
     - 544.2 (379.3 at FF)
     - 560
   * - ``CORE_CLK`` skew over the four partitions' registers
     - 33.4 (30.6 at FF)
     - 28.6 (30.7 at FF)
     - 100
   * - ``CFG_CLK`` skew over the four partitions' registers
     - 15.7 (10.3 at FF)
     - 11.4 (6.8 at FF)
     - 100
   * - ``CORE_CLK`` to ``CFG_CLK`` skew over the four partitions
     - 46.3
     - 40.1
     - 100
   * - pin to the trunk root's output, raw; trunk root to tap, raw
     - 85.7; 173.6 to 179.4
     - 
     - 85; 180
   * - root gates from the top's pin, raw
     - 318.0 to 323.8
     - 329.2 to 331.1
     - 333
   * - root gate to its latest leaf, raw
     - 190.9
     - 187.1
     - 200
   * - root gate to correction gate, then to its latest leaf, raw
     - 68.0, then 110.1
     - 
     - 72, then 128
   * - retry gates from the top's pin, raw
     - 358.5 to 368.1
     - 362.1 to 370.4
     - 385
   * - latest leaf of a root, correction and retry region, raw
     - 514.8, 502.0 and 467.5
     - 518.3, 502.8 and 468.3
     - 533
   * - ``RX_LANE_CLK`` insertion from the top's pins, worst lane
     - 143.4
     - 138.4
     - 350
   * - ``RX_LANE_CLK`` skew, worst lane
     - 5.8 (3.9 at FF)
     - 5.9 (4.0 at FF)
     - 80
   * - mean ``CORE_CLK`` arrival at the registers of both levels
     - 477.8 (327.7 at FF)
     - 479.9 (328.6 at FF)
     -
   * - mean ``CORE_CLK`` arrival at the top's 2,072 port registers
     - 426.8 (298.8 at FF)
     - 435.2 (304.3 at FF)
     -

Every target is met, with 19.5 ps of room under the insertion cap. The
partition's floorplan takes, of the outlines within its utilization and
aspect tolerances, the one whose core the tree from the root gate reaches
soonest (a core height down and half a width across), so that the tree
stays within its 200 ps; on this netlist the tree builder gives it 13
levels. The figures of the square top follow.

The routed top of commit baa9413 (square outline), read flat at SS with
the 5% derate unless raw. Its tree buffers stand at their loads inside the
transmitters' regions (run record ananke_pcs tree buffers at their loads,
and rows in the channels):

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured (ps)
     - Limit (ps)
   * - ``CORE_CLK`` insertion from the top's pin, worst of 38,993 flops and
       SRAMs
     - 529.2 (365.2 at FF)
     - 560
   * - ``CORE_CLK`` skew over the four partitions' registers
     - 23.8 (21.8 at FF)
     - 100
   * - ``CFG_CLK`` skew over the four partitions' registers
     - 11.4 (6.8 at FF)
     - 100
   * - ``CORE_CLK`` to ``CFG_CLK`` skew over the four partitions
     - 36.2
     - 100
   * - ``CORE_CLK`` spread over the registers of both levels, no target
     - 133.5 (89.0 at FF), set by the early intake registers
     -
   * - pin to the trunk root's output, raw; trunk root to tap, raw
     - 84.9; 175.7 to 178.6
     - 68; 190
   * - root gates from the top's pin, raw
     - 319.4 to 322.5
     - 326
   * - retry gates from the top's pin, raw
     - 353.9 to 369.6
     - 378
   * - latest leaf of a root, correction and retry region, raw
     - 504.0, 497.4 and 478.4
     - 533
   * - ``RX_LANE_CLK`` insertion from the top's pins, worst lane
     - 144.9
     - 350
   * - ``RX_LANE_CLK`` skew, worst lane
     - 6.2 (4.0 at FF)
     - 80
   * - mean ``CORE_CLK`` arrival at the registers of both levels
     - 471.9 (323.7 at FF)
     -
   * - mean ``CORE_CLK`` arrival at the top's 2,070 port registers
     - 424.1 (295.1 at FF)
     -

* Every target is met, with 31 ps of room under the insertion cap. The
  first segment reads 84.9 ps raw against its 68, and the trunk 175.7 to
  178.6 ps against its 190, as on the earlier layouts.
* Port 1's retry gate, 0.4 ps over its budget on the layout of commit
  9a0a024 (378.4 ps raw), is now 8.4 ps inside it; why it was late there
  was not traced.
* The shift chain on the test muxes' scan leg does not touch these
  figures, which are ``CORE_CLK``'s and ``CFG_CLK``'s.

The figures of the routed top of commit 9a0a024 were 527.2 ps insertion,
23.1 ps and 17.2 ps partition skews and 47.4 ps between the two clocks,
root gates 318.1 to 320.6 ps and retry gates 351.7 to 378.4 ps from the
pin (port 1's 0.4 ps over its budget of 378), every other target met.

The figures of the routed top of commit 703bbed were 524.3 ps insertion,
22.8 ps and 14.0 ps partition skews and 49.1 ps between the two clocks,
root gates 315.7 to 317.8 ps and retry gates 349.6 to 374.5 ps from the
pin, with every target met. Its notes follow.

* Every target is met, with 36 ps of room under the insertion cap. The
  first segment (pin, port buffer, test mux, trunk root) reads 84.6 ps raw
  against its 68 because of the ``core_clk`` port buffer, and the trunk from
  root to tap 172.3 to 174.1 ps against its 190. Port 1's retry gate is
  3.5 ps inside its budget from the top's pin.
* The ``SCAN_CLK`` trunk to the partitions' ``scan_clk`` pins has no root
  buffer of its own since commit 703bbed. Inside the partition the scan
  clock reaches the registers about 40 ps later than ``core_clk`` does (the
  fast timing view's latency table), so the scan trunk was made one stage
  shorter than the ``CORE_CLK`` trunk. It reached the ``scan_clk`` pins no
  earlier (196 ps at FF), because its pair stage drove the first feed more
  slowly, and shift hold into the partitions still misses (signoff/pending).

The figures of the routed top of commit 930cf24 were 522.5 ps insertion,
28.3 ps and 12.8 ps partition skews and 53.5 ps between the two clocks,
with every target met.

The figures of the earlier routed top (commit c48dce0) follow.

* Every target is met on the routed top, with 52 ps of room under the
  insertion cap. Of the segments, only port 0's tap to retry gate is over
  its share, at 126 ps against 120; that gate stands 30 ps inside its budget
  from the top's pin, which the clock report checks, because the trunk
  reaches the taps early. From root to tap the extracted
  trunk is about 30 ps faster than the placed estimate. From the partition
  pin to the root gate the flat read gives 51.2 ps, against 65 ps in the
  partition's own run, where the constraints' driving cell drives the pin.
* The top's registers on a ``CORE_CLK`` tap arrive between 456.8 and
  503.5 ps derated, the partitions' between 481.6 and 508.0 ps.
* The partition's own clock report still counts the trunk at the placed
  295.9 ps, and reads 557.2 ps of insertion from the top's pin.

``CFG_CLK``
-----------

``CFG_CLK`` passes the divider flop (clock to QN), an inverter,
``u_cfg_clk_buf`` (where the generated clock is defined) and its own test
mux before its root buffer, in SLVT and kept from repair, and then a trunk
of the same buffers as ``CORE_CLK``'s. On the layouts of commit 3e39296 its
trunk root's input is 204.9 ps raw from the top's pin and its output
223.7 ps, against 85.7 ps for ``CORE_CLK``'s output, and each ``cfg_clk``
pin is reached 138.8 to 143.3 ps raw (145.7 to 150.5 ps derated) after its
``core_clk`` pin. ``CFG_CLK`` is not under the 560 ps cap, but ``CORE_CLK``
and ``CFG_CLK`` leaves that talk to each other must stay within 100 ps:

* inside a partition the ``CFG_CLK`` tree to the register bank is about
  115 ps shallower than the ``CORE_CLK`` tree at SS, which the lead at the
  pin makes up. The partition's constraints give ``CFG_CLK`` that lead as a
  source latency, 130.0 ps at SS, the middle of what the top's clock step
  measured on two builds (123.1 to 136.9 ps, derated); the routed and
  extracted top reads it 15.7 to 20.5 ps longer, which timing across both
  levels judges,
* at the top, ``axi_slave`` sits on port 0's ``CFG_CLK`` tap and talks to
  ``u_gbn0`` to ``u_gbn3`` on ``CORE_CLK``; the clock step delays its
  registers to the partitions' ``CFG_CLK`` registers,
* driving ``u_cfg_clk_buf`` from the flop's QN with an inverted generated
  clock would save the inverter, an RTL change for ``clock_ctrl``.

Lane clocks
-----------

Each ``rx_lane_clk`` pin stands on the south edge directly under its
partition's pin, so the top adds 8.6 um of M5 and no cell (port buffering
leaves clock inputs alone). The lane clock reaches the partition pin 5.7 ps
after the pin (measured, derated), most of it the driver that the
constraints put at the pin. The whole lane tree is inside the partition,
within the specification's 350 ps of insertion and 80 ps of skew per lane,
and planned at about 150 ps to keep the lane data's 60 ps minimum input
delay at the pin workable at the fast corner. Measured flat, the worst lane
reaches its last register 142.9 ps after the top's pin, with 6.0 ps of skew.

Open items
----------

* The trunk nets keep double spacing on M6 and M7, not double width, which
  the width tables of M4 to M6 lack.
* The tree builder's own figure of slew at the top's register clock pins is
  99 to 126 ps at SS; sign-off's clock checks have not run on the top.
* The figures above are at the corners of the flow. The insertion cap would
  also hold the partition's own report if that counted the extracted trunk.
