Clock trunk plan
================

``CORE_CLK`` enters the top at the ``core_clk`` pin on the west edge, passes
the test mux in ``clock_ctrl`` and runs east in the trunk channel above the
four partitions. From a centre split it fans out as a balanced binary tree to
four port taps, one above each partition's ``core_clk`` pin. ``CFG_CLK`` is
divided from ``CORE_CLK`` at the trunk root and follows the same route with
the same buffers, two rows higher, to a tap above each partition's ``cfg_clk``
pin. The budget below refines the first one of the design plan, section
Trunk and regional gates, with what the placed top measures.

All latencies are at the slow corner (SS, 0.63 V, 100 C). The 560 ps insertion
cap holds with the 5% late derate, so the raw budget is 533 ps. Figures marked
*measured* come from the placed top (``make trunk-ananke_pcs``) with wires
estimated from placement on the trunk's own layers and the partitions as
placed abstracts with ideal clocks inside, so they are estimates until the top
is routed and extracted.

Trunk
-----

The top is 628.56 x 259.20 um. The partitions stand at x = 8.64, 164.16,
319.68 and 475.20 um, and each ``core_clk`` pin sits 72.35 um from its
partition's west edge. The trunk channel spans y = 153.36 to 164.16 um.

* The pin ``core_clk`` is at y = 159.98 um, level with the channel's middle
  row. The test mux and the root buffer stand within 6 um of it.
* The stem runs 308 um east on M6 to the centre split at x = 314.28 um, the
  middle of the channel between ports 1 and 2, with one repeater halfway.
* The centre split drives the two pair nodes at x = 158.76 and 469.80 um
  (155.5 um each way), and each pair node drives two port taps 77.8 um away,
  at x = 81.0, 236.5, 392.0 and 547.6 um in the channel's bottom row, right
  above the partition pins, 2 um from the pins.
* Every path from the root crosses the same five stages (root, stem repeater,
  centre, pair node, tap) and the same wire lengths from the centre on, so
  the taps differ only by their load.
* The trunk buffers are ``BUFx12f`` in SLVT, the fastest choice we measured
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
     - x = 81.7 + 155.52 N, y = 164.4, first row of the north band above the
       port tap
     - fixed by the top floorplan

Latency budget
--------------

The first budget assumed a die of about 470 um. With partitions of
144.72 um the die is 629 um wide, and the farthest tap lies 542 um of wire
from the root. The measured trunk shows it:

.. list-table::
   :header-rows: 1

   * - Segment
     - First budget (ps raw)
     - Measured (ps raw)
     - Measured (ps derated)
     - Revised budget (ps raw)
   * - pin, test mux, trunk root
     - 40
     - 68.0
     - 71.4
     - 68
   * - trunk root to port tap
     - 160
     - 212.5
     - 223.1
     - 213
   * - tap to partition pin, pin to root gate
     - 25
     - 1.3 to the pin
     - 1.4 to the pin
     - 3
   * - root gate to leaf registers and SRAMs
     - 280
     - not built
     -
     - 249
   * - total to a partition leaf
     - 505
     -
     -
     - 533 (560 derated)
   * - root gate to correction gate, then to its leaves
     - 60, then 220
     - not built
     -
     - 50, then 199
   * - port tap to retry gate, then to its leaves
     - 20, then 230
     - about 1 of wire (estimate), tree not built
     -
     - 3, then 249
   * - port tap to the column's ungated leaves
     -
     - not built
     -
     - 252

The measured raw figure is the derated one divided by 1.05. The four taps of
each clock arrive within 0.7 ps of each other.

* The trunk reaches the partition pins at 282 ps raw, 82 ps over the first
  budget's 200 ps. Of that, 28 ps are the test mux and root, where the OA222
  mux takes 45 ps with the pin, and 53 ps are the longer run.
* The first budget gave a partition 305 ps with 28 ps to spare. Now 251 ps are
  left in all, so the partition tree from its root gate to the leaves must
  fit in 249 ps instead of 280. The partition's tree decides whether the cap
  holds, and it has not been built yet.
* Ways back, in the order we would take them: a non-default rule of double
  width and spacing on the trunk wires, which the estimate puts at 14 ps
  (288 ps derated to the pin with ``BUFx16f``, against 303 with single
  width); partitions taller than wide, since every tap's path is 3.5
  partition widths long, so each 10 um less width saves about 14 ps; and a
  smaller partition, nearer the planned 105 um.
* The retry regions and the column leaves start at the tap, so they keep
  about 250 ps for their trees, more than the first budget gave them.

``CFG_CLK``
-----------

``CFG_CLK`` passes the divider flop (clock to QN), an inverter,
``u_cfg_clk_buf`` (where the generated clock is defined) and its own test
mux before its root buffer. That costs 144 ps raw with these cells in SLVT
and kept from repair, so ``CFG_CLK`` reaches the partition pins at 420 ps raw
(441 derated), 138 ps raw after ``CORE_CLK``. ``CFG_CLK`` is not under the
560 ps cap, but
``CORE_CLK`` and ``CFG_CLK`` leaves that talk to each other must stay within
100 ps:

* inside a partition, the ``CFG_CLK`` tree to the register bank must be about
  140 ps shallower than the ``CORE_CLK`` tree, which a small register bank
  allows,
* at the top, ``axi_slave`` sits on port 0's ``CFG_CLK`` tap and talks to
  ``u_gbn0`` to ``u_gbn3`` on ``CORE_CLK``, so its tree must likewise land
  within 100 ps of the column leaves,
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
delay at the pin workable at the fast corner.

Left for clock tree synthesis
-----------------------------

* Build the trees below the eight tap nets and below the four retry gates
  with the tap nets named as the clock nets, so the trunk is not buffered
  again. A gated net is treated only if named.
* Balance the column leaves and the retry regions to the partitions' leaf
  arrival, and ``axi_slave`` with ``cfg_clk_out`` to it as well.
* Hang the replay SRAMs on the register tree of their column, clocked slightly
  ahead of the registers that drive them for their 50 ps hold.
* Route the trunk nets with a double-width, double-spacing rule on M6 and M7,
  and measure the trunk again from extracted parasitics.
* Read the constraints again once the tree is built, so that the port budgets
  take the lead of 560 ps over our mean arrival, and publish that mean in the
  integration notes.
* Measure the twelve regional gates and their regions' leaves against the
  revised budget above, flat across both levels.
