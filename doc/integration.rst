Integration notes
=================

Ananke-PCS goes to chip integration as one hard block, ``ananke_pcs``, with
four copies of the hardened partition ``rx_port`` inside it. The block sits
with its long south edge on the SerDes row, the crossbar above its north
edge and the AXI master to the west. These notes give what the chip needs
beyond the port list of the interface specification. Every figure names the
run that made it.

The design is not signed off. The partition is (its eighth whole run, on
the RTL as frozen). The 2:1 top closed on the RTL with a core-side lane
flush that was later taken back, and on the RTL as frozen its build stops
at global route; the open items are listed at the end. The top's figures
below come from its layouts of commits e02e73c to dc0e12e.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/rx_port`` and ``build/handoff/ananke_pcs``
(``make handoff-rx_port`` and ``make handoff-ananke_pcs`` write one level).
Nothing in these folders is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - the merged final layout, with the kit's cell layouts and, at the top,
       the partition's layout; dates cleared, so the same layout gives the
       same bytes
   * - ``LEVEL.lef``
     - the abstract: pins on the edges, supply pins, and every layer that
       the level uses blocked over its whole area
   * - ``LEVEL_CORNER.lib``
     - the timing model at one corner, written in a session of its own from
       the routed level with its extracted wires and built clock trees
   * - ``LEVEL.v``
     - the final netlist, without fill and tap cells
   * - ``LEVEL_CORNER.spef``
     - the final extraction
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of mode ``func`` or ``shift`` as read on the final
       layout at one corner
   * - ``rx_port_CORNER.latency.tsv``
     - the partition's clock latencies from each clock pin
   * - ``SHA256SUMS``
     - a checksum of every file, to compare two builds

The corners are those of the kit's libraries:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply, temperature
   * - ``slow``
     - SS
     - 0.63 V, 100 C
   * - ``typical``
     - TT
     - 0.70 V, 25 C
   * - ``fast``
     - FF
     - 0.77 V, 0 C

Notes on the views:

* The platform has one set of extraction rules, so a level's three SPEF
  files are copies of one extraction. No corner has its own RC.
* The SRAMs have a typical view only. Every figure through them is an
  estimate, and the constraints give them a 10% derate.
* The partition's LEF and Liberty are the views that the top was built on
  and that the top's sign-off runs read.
* The platform has no layout of its SRAMs, so they are empty cells in both
  GDS files, as in the flow's own.
* Each model is written from the flow's constraints, which leave
  ``test_mode`` and ``scan_en`` free, so it carries the arcs of both the
  functional and the shift clocks. It is written without the constraints'
  port drivers, because the chip brings its own.
* The models' clock tree delays (``min_clock_tree_path`` and
  ``max_clock_tree_path``) are raw, without the 5% derates. At the top the
  ``core_clk`` maximum also reads half a ``CORE_CLK`` period plus the
  retry gates' arrival (about 797 ps at SS), which no register sees. Take
  the top's insertion from the clock figures below, not from that table.
* The port budgets count from our mean clock arrival, which differs by
  corner, and the crossbar's lead scales with the corner, so each mode has
  one SDC file a corner. Each file names its reference register for every
  budget, sets the clocks propagated, and needs the corner's Liberty and
  SPEF. The comments of the source constraints are not carried over. Each
  file names its source in ``constraints/``, where every exception has its
  reason.

``make handoff-check`` reads the views back as the chip would, in the open
OpenROAD: both levels' LEF and Liberty at each corner with the pins held
against the netlists, each GDS outline against its LEF, and each mode's SDC
on the netlist with the SPEF at each corner. It fails on any error, any
warning other than the kit's own Liberty warnings, a constraint that names
nothing, or a driven net with loads and no parasitics. Its summary goes to
``build/handoff/check.txt``.

Outline
-------

Lengths in um, from the routed layouts of commit 3e39296 (the commands
print them from a build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Command
   * - partition outline
     - 133.92 x 162.00 (21,695 um2)
     - ``grep SIZE build/handoff/rx_port/rx_port.lef``
   * - top outline
     - 565.92 x 276.48 (156,466 um2, 2.05:1)
     - ``grep SIZE build/handoff/ananke_pcs/ananke_pcs.lef``
   * - partition origins
     - x = 8.64, 146.88, 285.12, 423.36, y = 8.64
     - ``grep -E '^ +- u_port[0-3] ' build/ananke_pcs/final.def``
   * - channels between partitions
     - 4.32, with 1.08 um halos and a 2.16 um step of rows that hold a tap
       each and, where the ECO puts them, buffers of long wires
     - the origins' step less the partition width
   * - pins by edge and layer
     - below
     - ``python3 scripts/pin_map.py build/handoff/LEVEL/LEVEL.lef LEVEL``

Pins
----

Pins of the top by interface, from its floorplan script
(``flow/ananke_pcs/floorplan.tcl``) and read from its abstract. Positions are
along the edge from the south-west corner, in the build of commit 2f49a4a
(square outline); the pin order by edge and layer is the same on the 2:1
outline, and ``scripts/pin_map.py`` prints the positions of a build.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - SerDes lanes
     - ``rx_lane_clk``, ``rx_lane_rst_n``, ``rx_lane_data``
     - south
     - M5
     - 16, 16, 512
     - 16.6 to 612.0, straight under each partition's own lane pins
   * - TX PCS
     - ``pcs_tx_valid``, ``pcs_tx_flit``, ``pcs_tx_credit``
     - south
     - M7
     - 4, 1024, 4
     - 10.8 to 617.7, within each partition's width, clear of the M7
       straps
   * - crossbar, receive
     - ``xbar_rx_valid``, ``xbar_rx_flit``, ``xbar_rx_error``,
       ``xbar_rx_credit``
     - north
     - M5
     - 4, 1024, 4, 4
     - 115.1 to 609.4, straight over each partition's own pins
   * - crossbar, transmit
     - ``xbar_tx_valid``, ``xbar_tx_flit``, ``xbar_tx_credit``
     - north
     - M7
     - 4, 1024, 4
     - 10.8 to 617.7, within each partition's width, clear of the M7
       straps
   * - AXI4-Lite
     - ``axi_*``, ``cfg_clk_out``
     - west
     - M4
     - 106, 1
     - 162.7 to 257.0
   * - clock, resets, test
     - ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``
     - west
     - M4
     - 6
     - 156.4 to 160.8; ``core_clk`` at y = 160.0, level with the trunk
       channel
   * - scan
     - ``scan_in``, ``scan_out``
     - west
     - M4
     - 20, 20
     - 153.4 to 256.6

Pins of the partition, from ``flow/rx_port/floorplan.tcl``, in the
partition's own coordinates:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - lanes
     - ``rx_lane_clk``, ``rx_lane_rst_n``, ``rx_lane_data``
     - south
     - M5
     - 4, 4, 128
     - 7.9 to 136.8, each lane beside its FIFO at 0.432 um pitch
   * - crossbar, receive
     - ``xbar_rx_*``
     - north
     - M5
     - 259
     - 106.4 to 134.2
   * - link to the top
     - ``link_*``
     - north
     - M5
     - 32
     - 57.5 to 128.3
   * - register bus
     - ``cfg_*``
     - north
     - M5
     - 73
     - 0.7 to 144.0
   * - clocks and resets
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - north
     - M5
     - 4
     - ``core_clk`` at 72.35 over the root gate, ``cfg_clk`` 1.008 um east
       of it
   * - test and scan
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - 11
     - 0.7 to 143.9

Port budgets
------------

The budgets are the constraints' (``constraints/ananke_pcs/ananke_pcs.sdc``),
in ps. A budget is the delay outside the block, counted from our mean clock
arrival at the registers of the level, except the lane data, which count from
the lane clock at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input max, min
     - Output max, min
   * - ``xbar_tx_valid``, ``xbar_tx_flit``, ``xbar_rx_credit``
     - ``CORE_CLK``
     - 445 + lead, 0
     -
   * - ``xbar_rx_valid``, ``xbar_rx_flit``, ``xbar_rx_error``,
       ``xbar_tx_credit``
     - ``CORE_CLK``
     -
     - 445, -lead
   * - ``pcs_tx_credit``
     - ``CORE_CLK``
     - 355 + lead, 0
     -
   * - ``pcs_tx_valid``, ``pcs_tx_flit``
     - ``CORE_CLK``
     -
     - 355, -lead
   * - ``axi_*`` inputs and outputs
     - ``CFG_CLK``
     - 980, 0
     - 980, 0
   * - ``rx_lane_data`` of lane *i*
     - ``RX_LANE_CLK<i>``, at the pin
     - 500, 60
     -
   * - ``scan_in``, ``scan_out`` outside shift
     - ``CORE_CLK``
     - 445 + lead, 0 (hold only)
     - 445, -lead (hold only)
   * - every data port in shift
     - ``SCAN_CLK``
     - 1000, 0
     - 1000, 0

The crossbar and the TX PCS clock their registers 560 ps after their own
clock pin at SS with the 5% late derate. Our registers are clocked earlier,
so the lead, 560 ps scaled to the corner (1.0 at SS, 0.80 at TT, 0.645 at FF)
less our mean ``CORE_CLK`` arrival at the top's registers, is added to the
inputs' maximum and taken off the outputs' minimum. The AXI master runs on
``cfg_clk_out`` and gets no lead. In the hand-off constraints of the build of
commit e02e73c the lead is 93.9 ps at SS, 76.6 at TT and 38.7 at FF, so the
mean it counts from is 466.1, 371.4 and 322.5 ps.

The resets are asynchronous. Each has an input delay of 0 on the clock that
first catches it (``CORE_CLK`` for ``core_rst_n`` and ``cfg_rst_n``), one
core period at most from the pin to its first synchronizer, and no hold
check.

Clocks and insertion
--------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Period (ps)
     - Notes
   * - ``core_clk``
     - ``CORE_CLK``
     - 888.889
     - from the chip PLL; the only functional clock of the core
   * - ``cfg_clk_out`` (output)
     - ``CFG_CLK``
     - 1777.778
     - divided by 2 inside; the AXI master must run on this pin
   * - ``rx_lane_clk[15:0]``
     - ``RX_LANE_CLK0`` to ``15``
     - 1241.1
     - recovered clocks, asynchronous to everything else
   * - ``scan_clk``
     - ``SCAN_CLK``
     - 4000
     - shift only; held low outside shift

The crossbar and the TX PCS must clock their port registers at 560 ps from
their clock pins, as ours are capped. The figures below come from the clock
reports (``make clock-report-ananke_pcs`` and ``make clock-report-rx_port``)
of the routed top and partition of commit e02e73c, at SS and FF with the
derates.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - ``CORE_CLK`` insertion from ``core_clk`` to the latest register or
       SRAM of both levels (limit 560 at SS)
     - 541.5
     - 372.0
   * - ``CORE_CLK`` mean arrival at the top's 2,071 port registers
     - 433.9
     - 302.0
   * - ``CORE_CLK`` mean arrival at the registers of both levels
     - 484.3
     - 331.6
   * - ``CFG_CLK`` mean arrival at the top's 93 port registers
     - 511.1
     - 341.1
   * - ``RX_LANE_CLK`` insertion, worst lane (limit 350)
     - 141.4
     -
   * - partition: ``core_clk`` pin to its latest leaf
     - 270.7
     - 178.7
   * - partition: mean ``CORE_CLK`` arrival at its 299 port registers
     - 237.0
     - 155.7

The partition's latency tables give, for each clock pin, the earliest and
latest rising edge at any register, latch or SRAM and the mean over its
registers, with the derates. From the hand-off of the build of commit
e02e73c (ps):

.. list-table::
   :header-rows: 1

   * - Pin
     - SS min, mean, max
     - TT min, mean, max
     - FF min, mean, max
   * - ``core_clk``
     - 179.4, 225.4, 260.2
     - 140.0, 174.5, 203.0
     - 118.7, 148.6, 174.0
   * - ``cfg_clk``
     - 112.4, 133.0, 151.9
     - 89.7, 105.8, 120.9
     - 78.5, 92.2, 105.1
   * - ``rx_lane_clk[0]`` to ``[3]``
     - 87.7 to 128.5
     - 67.2 to 98.8
     - 56.7 to 83.7
   * - ``scan_clk``
     - 238.3, 287.6, 327.4
     - 190.6, 228.0, 260.4
     - 164.0, 196.9, 225.8

These tables read the flow's constraints, in which ``test_mode`` is free, as
the models do.

Clock and reset sequencing
--------------------------

Every reset pin is active low and asynchronous, and is caught by a
two-flop synchronizer in each domain that uses it, at each level. The
registers take a synchronous reset from the synchronizer, because the kit
has no scan flop with an asynchronous reset, so a reset acts only on
running clock edges.

At power-on:

* ``core_clk`` must run while ``core_rst_n`` is low. The divider that makes
  ``CFG_CLK`` is held while both ``core_rst_n`` and ``cfg_rst_n`` are
  active, so ``cfg_clk_out`` stands still until the core reset ends.
* After the divider starts, the cfg reset is held for 16 more core cycles
  (eight ``CFG_CLK`` edges), so every ``CFG_CLK`` register sees it on
  running edges, even if ``cfg_rst_n`` rose first.
* ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
  ``axi_arready``, ``axi_rvalid`` and ``axi_rresp`` are held low from the
  start of a cfg reset until the slave is out of it. They change only after
  a rising edge of ``cfg_clk_out``: the core-side register that requests the
  cfg reset and gates them is updated only on the core edges that raise
  ``CFG_CLK``, or while ``CFG_CLK`` stands still, and keeps a request that
  falls between two such edges for the next one.
* The crossbar may grant credits from the fourth core cycle after
  ``core_rst_n`` rises at the pin. Each port counts them from then on, also
  through its 128-cycle start reset, after which the link starts with the
  INIT exchange of the link protocol specification.
* The AXI master must be reset with ``cfg_rst_n``. ``cfg_clk_out`` stands
  still while ``core_rst_n`` and ``cfg_rst_n`` are both asserted and starts
  about four core cycles after ``core_rst_n`` rises, so a master whose reset
  acts only on clock edges needs ``cfg_rst_n`` to rise at least 8 core
  cycles after ``core_rst_n`` at power-on.

Each reset pin must be asserted long enough for every synchronizer that
takes it, each of them two flops. For ``core_rst_n`` and ``cfg_rst_n`` the
shortest pulse is one cycle of the slowest clock that takes the pin, so that
one of its edges falls inside the pulse, plus one cycle of margin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Synchronizers (clock)
     - Shortest pulse
   * - ``core_rst_n``
     - ``u_clock_ctrl.u_core_rst_sync`` and ``u_port<n>.u_core_reset_sync``
       (``CORE_CLK``)
     - 2 ``CORE_CLK`` cycles (1.8 ns)
   * - ``cfg_rst_n``
     - ``u_clock_ctrl.u_cfg_rst_core_sync`` (``CORE_CLK``) and the AXI
       master's own (``CFG_CLK``). The stretched request reaches
       ``u_clock_ctrl.u_cfg_rst_sync`` and ``u_port<n>.u_cfg_reset_sync``
       (``CFG_CLK``) from a register that holds it for at least one
       ``CFG_CLK`` cycle.
     - 2 ``CFG_CLK`` cycles (3.6 ns) while ``cfg_clk_out`` runs
   * - ``rx_lane_rst_n[i]``
     - ``u_port<n>.u_lane<l>.u_lane_reset`` (``RX_LANE_CLK<i>``) and
       ``u_port<n>.u_lane<l>.u_lane_reset_core`` (``CORE_CLK``), where
       i = 4n + l
     - 16 cycles of the running lane clock, which the FIFO flush of the
       port's other lanes needs (interface specification, section Lane and
       codeword format)

Each reset alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n``
     - Every core-domain register of both levels returns to its reset value.
       The lane FIFOs are flushed. A marker that starts before the port's
       128-cycle start reset ends is not taken, and the port aligns at the
       next one. One that starts within three lane cycles after it may be
       taken or not, because the lane FIFOs' write sides are released over
       that time. Credit counts restart from zero, and the crossbar and the TX
       PCS, which must share ``core_rst_n``, grant again in full. The link
       restarts with the INIT exchange, and packets in the replay buffer are
       lost. AXI accesses to core-domain registers complete with SLVERR
       while the reset lasts.
   * - ``cfg_rst_n``
     - The AXI slave, the global registers and each partition's register
       bank return to their reset values. The port enable returns to 1, so
       a disabled port restarts. The counters are in the core domain and
       keep counting. The AXI ports accept nothing while the reset lasts.
       Traffic is not disturbed.
   * - ``rx_lane_rst_n[i]``
     - That lane's FIFO is cleared on both sides, the port drops alignment,
       flushes its other FIFOs and realigns at the next marker. Blocks already
       past the FIFOs are delivered, and a forwarded packet whose later
       blocks were lost is closed with an error tail. Other ports are not
       disturbed.
   * - port disable (CONTROL bit 0 cleared)
     - The partition's core logic and its transmitter are held in a port
       reset, with the root gate open for 128 cycles and then closed. The
       crossbar port must be quiesced first, and released only after the
       write that sets the enable again has completed. A marker that starts
       before the port's 128-cycle start reset ends is not taken, and the
       port aligns at the next one.

Outside shift the tester holds ``test_mode``, ``scan_en`` and ``scan_clk``
at 0. In shift ``test_mode`` and ``scan_en`` are 1 and ``SCAN_CLK`` clocks
every register through the test muxes, and every clock gate is held open.

Scan
----

The block has 20 chains. Chains 0 to 15 run through the partitions,
``scan_in[4n+k]`` to ``scan_out[4n+k]`` through chain *k* of ``u_port<n>``,
and chains 16 to 19 through the top's own registers. Lengths come from the
chain lists that the flow wrote (``build/LEVEL/scan_chains.txt``) in the
build of commit e02e73c (``make scan-shift-ananke_pcs``). A lock-up latch
adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers a chain
     - Lock-up latches
   * - 0, 4, 8, 12 (chain 0 of each partition)
     - 2,099
     - 2
   * - 1, 2 of each partition
     - 2,100
     - 2
   * - 3, 7, 11, 15 (chain 3 of each partition)
     - 2,100
     - 4
   * - 16 to 19 (the top)
     - 2,191
     - 1 on chain 16, behind the ``CFG_CLK`` divider

Each latch stands where a chain passes from one clock tree to another
(``core_clk``, ``cfg_clk`` and the lane clocks in a partition); the chain
lists name them.

The longest chain takes 2,191 shift cycles, 8.8 us at 250 MHz. Each chain
begins and ends on a ``CORE_CLK`` register, and none ends on a
synchronizer's first stage. The tester's budgets are a quarter of the 4 ns
period (1,000 ps) from the scan clock's mean arrival.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Straps
     - IR share
     - Measured
   * - ``ananke_pcs``
     - ``VDD``, ``VSS`` on M7
     - M7, 0.544 um wide, 8.64 um pitch a net, ``VDD`` centred at
       x = 1.08 + 8.64 k um and ``VSS`` 4.32 um east, with one more strap
       of each net by the west and east core edges
     - 2.0%
     - 0.90%, the top's whole sign-off 5 (commit 6cfd32f, layout of
       commit baa9413)
   * - ``rx_port``
     - ``VDD``, ``VSS`` on M6
     - M6, 0.288 um wide, 4.32 um pitch a net, ``VDD`` at
       y = 1.08 + 4.32 k um and ``VSS`` 2.16 um above
     - 1.0%
     - 0.90% (6.27 mV), the partition's whole sign-off 7 (commit 931338c)

The 3% static IR limit is shared out because the drops add. Both levels
have M1 and M2 rails under every row and M5 straps under the M6 straps. The
top is fed where the chip's M8 straps cross its M7 straps of the same net.
Our IR runs take M8 straps at a 17.28 um pitch a net, ``VDD`` at
y = 4.32 + 17.28 j um and ``VSS`` 8.64 um higher, so the chip's M8 grid
must land on those crossings or the top's figure must be taken again. A
partition's own run is fed where the top's M7 straps cross its M6 straps, so
each segment is counted at exactly one level. The IR runs take 0.6 mW for
each 32x46 SRAM, 1.2 mW for each 128x64 and 2.5 mW for each 256x128.

Abutment and keep-out
---------------------

* The top routes on M1 to M7, and its abstract blocks M1 to M7 over the
  whole block. The chip routes over it on M8 and above only.
* A partition routes on M1 to M6 and its abstract blocks M1 to M6 over the
  whole partition, so the top crosses it on M7 alone.
* Each partition keeps a halo of 2.16 um, and each SRAM one of 2.16 um.
* The partitions stand a few microns inside the south edge (y = 8.64 um):
  4.32 um of rows under them hold the lane and TX PCS port buffers.
* Partition origins sit on multiples of 8.64 um, the top's M7 strap pitch,
  so that the top's straps cross every partition's M6 straps at the same
  places, where the partition's own IR run is fed.
* The channels between partitions are at least 4.32 um and at most 12 um
  wide (8.64 um). Each keeps its rows, one tap each, under a placement
  blockage.
* The trunk channel above the partitions is 10.8 um high, and the north
  band above it holds the transmitters and their replay SRAMs.

Open items
----------

Each stands in ``signoff/pending`` with its figure and cause:

* Flat timing across both levels (``make flat-timing``, in OpenROAD) reads
  the crossbar's inputs into the intake registers 4.7 ps short of func
  setup at SS and 69.3 ps short of shift hold at FF, because the flat view
  counts the input budgets from a partition register's arrival and the
  mean of both levels; the top's own view, which the sign-off takes, meets
  them (run record ananke_pcs outline at 2:1).
* On the RTL as frozen the top's build stops at global route, 61.2 ps short
  on a ``CFG_CLK`` to ``CORE_CLK`` path behind delay cells that the clock
  tree stage put there for a hold miss that only its two-corner session
  sees (the divided clock's latency mixes the corners there).
* One mutant survivor of the partition's draw has no sharper test
  (``lane_rx.sv:308``), because the interface specification states no
  cycle for the end of a FIFO flush.

In shift every register that the crossbar and TX PCS inputs reach takes
its scan input (``make shift-capture-check``), so these inputs are not
captured in shift; their shift hold checks stay in the constraints all
the same, as the sign-off requires of a clocked port.

Found in the hand-off itself, with its run record (first hand-off build and
read-back):

* The top's model gives ``core_clk`` a latest clock tree delay of about
  797 ps at SS, half a period more than any register sees (see the notes on
  the views).
* The models leave out the constraints' exceptions with ``-through`` or
  ``-to``. These are false paths, where the models are tighter than the
  constraints, and the partition's inner lane crossings, which the models
  do not carry.
* Read back in the open OpenROAD on the flow's own extraction, the top's
  func setup at SS is -6.6 ps. This is not a sign-off figure, which extracts
  afresh, but it agrees with the open setup item above.
