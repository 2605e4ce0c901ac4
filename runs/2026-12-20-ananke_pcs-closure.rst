ananke_pcs timing closure at the ports
======================================

Runs: ``make final-rx_port views-rx_port`` and ``make global-route-ananke_pcs``
or ``make final-ananke_pcs`` at 8 threads, one commit after another, on the
same floorplan and trunk. The figures are the flow's own, at SS for setup and
FF for hold, with the partitions timed by their Liberty views. Flat figures
come from ``make flat-timing``.

Starting point
--------------

The routed top of commit c48dce0 missed setup by 198.4 ps (run record
ananke_pcs routing and flat timing). Rebuilt on this machine at commit
9ee546c, the clock tree stage read -216.6 ps and global route stopped at the
250 ps gate with -292.1 ps. The failing endpoints after the clock tree, grouped
by start and end (placement estimates of the wires):

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - WNS (ps)
   * - ``test_mode`` into port 3's and port 2's lane clock muxes
     - 2
     - -216.6
   * - ``xbar_rx_credit`` into each partition
     - 4
     - -103.1
   * - ``xbar_tx_valid`` to the intake registers
     - 1,005
     - -82.6
   * - ``xbar_tx_flit`` to the intake registers
     - 2
     - -60.7
   * - ``pcs_tx_credit`` to its first register
     - 1
     - -27.6

Causes and fixes
----------------

* ``test_mode`` was timed in the flow with a quarter of the scan period
  outside the pin and missed the falling-edge check of the farthest lane
  clock mux. The tester holds it for a whole test, so the flow now counts it
  from the scan clock's edge (commit fa761ca).
* The partition's constraints gave the crossbar's whole 445 ps outside its
  pins, which left the 100 um from a partition's north pins to the die's
  nothing. The partition now keeps 120 ps for the top on ``xbar_rx_*`` in
  both directions (commit fa761ca); the partition's setup arc at
  ``xbar_rx_credit`` went from -62.0 to +40.2 ps.
* ``pcs_tx_credit`` enters on the south edge, about 165 um below its
  register in the north band. The register is now locked in the row under
  its pin (commit 2f4d2e6).
* ``xbar_tx_valid`` enabled all 256 intake registers; the transmitter now
  takes every crossbar input on a plain register (commit 27bb69f, run record
  transmitter intake, retry gate and idle acknowledgments).
* Timing every port in shift in the flow (commit 8bd56db) made hold repair
  string up to eleven buffers on each ``xbar_tx_flit`` pin, because the scan
  clock reaches the intake registers about 200 ps after its mean arrival
  (global route -108.1 ps). Only the lane data and the AXI ports keep the
  shift budgets in the flow (commit f3ffe67).
* The intake registers then still missed by up to 71.0 ps in the final
  database, behind hold padding: at FF they were clocked about 100 ps after
  the mean arrival at the port registers, because the lightly loaded buffers
  of the balance chain speed up less from SS to FF than the partitions'
  trees. They now hang on a buffer of their own ahead of the chain
  (commit a750a9a and the fixes after it).
* The flow reads the constraints once at the slow corner, so the outputs'
  minimum delay took the slow corner's lead (about 80 ps) at the fast
  corner, and hold repair put up to three buffers (160 ps at SS) on
  ``xbar_rx_flit`` outputs. The flow's hold budgets now take the lead scaled
  to the fast corner (commit 75f3d68).
* Flat timing in the layout tool read the partitions' SPEF for none of the
  four instances, because ``get_cells -filter`` found no instance after a
  flat link; flat hold at FF read -27.4 ps inside the partitions. The
  flat sessions now link with the hierarchy and read each instance's SPEF by
  the name in the top's netlist (commit 1a1a58d).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Clock trees, setup (ps)
     - Global route, setup (ps)
     - Final, setup / hold (ps)
     - Flat func SS setup (ps)
   * - 9ee546c
     - -216.6
     - -292.1, stopped
     -
     -
   * - 8bd56db
     - -3.6
     - -108.1
     -
     -
   * - f3ffe67
     - 0.0
     - -53.2
     - -71.0 / -10.1
     - -102.4
   * - c821b14
     - -5.8
     - -21.2
     - -53.0 / -16.1
     -
   * - 32ed68f
     - -9.9
     - -21.2
     - -5.1 / +2.0 after the ECO stage
     - -27.9

The last two rows add the intake registers' own clock, the hold budgets
scaled to the fast corner and the AXI gating's false path (c821b14), then
the divider's lock-up latch, the recovery of SLVT cells and the ECO stage
(32ed68f). At c821b14 the final database missed by 53.0 ps on the divider's
scan hop, clocked at the trunk root about 420 ps ahead of the next flop,
behind the hold padding this needed. The clock tree stage of the lock-up
latch's run stopped once at 25.7% SLVT cells, since fewer hold buffers
left more of the repaired cells in SLVT; power recovery on a fifth of the
paths with slack brought it to 24.0%.

The ECO stage found 35 setup misses (-5.1 ps) and 2 hold misses (-4.5 ps)
on the extracted routed top, inserted 255 hold buffers, and routed with 0
violations. Its own count of nets to route again read 0, so which wires the
incremental router took again is not known from its log; the sign-off's
routing check on the final database judges the result.

Flat at 32ed68f (``make flat-timing``)::

   Flat: func slow setup WNS -27.9 ps TNS -2057.1 ps, hold WNS 15.6 ps TNS 0.0 ps
   Flat: func fast setup WNS 174.6 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps
   Flat: shift slow setup WNS 95.3 ps TNS 0.0 ps, hold WNS -30.9 ps TNS -753.3 ps
   Flat: shift fast setup WNS 490.6 ps TNS 0.0 ps, hold WNS -45.8 ps TNS -7818.8 ps

Clock report at 32ed68f (``make clock-report-ananke_pcs``, excerpt)::

   CORE_CLK insertion from the top's pin, 38994 flops and SRAMs, SS      517.2    560.0  met
   CORE_CLK skew over 38953 registers of both levels, SS                 166.6    100.0  MISSED
     top registers, earliest, SS                                         350.6
   CFG_CLK skew over 422 registers of both levels, SS                     16.4    100.0  met
   CORE_CLK to CFG_CLK skew, SS                                          180.9    100.0  MISSED
   port 0 retry gate from the top's pin, raw                             356.3    378.0  met
   RX_LANE_CLK insertion from the top's pins, worst lane, SS             144.2    350.0  met

The earliest top registers are the intake registers on their own early
buffer. The skew over both levels is the price of that choice, and stands
open; across the four partitions CORE_CLK spreads over 34.1 ps.

Still open: the shift hold misses, which sit inside the partitions between
their core and lane or cfg domains and come from the top's scan clock
reaching the partitions' scan_clk pins later than its trunk reaches their
core_clk pins; the skew above; and the last 5.1 ps on the intake
registers and ``pcs_tx_credit``, whose early clock, about 130 ps ahead of
the mean arrival, takes that much from their input budget. A clock midway
between the two would share the margin between their setup and hold.
