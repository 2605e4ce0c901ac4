ananke_pcs routing and flat timing
==================================

Run: a clean clone of commit 4be6d4f (the settled link protocol in the RTL,
with ``link_running`` into each partition), ``make final-ananke_pcs
final-picture-ananke_pcs``, which builds the partition and its views first.
It stopped at global route on the 150 ps gate (-217.7 ps), and went on from
the clock tree stage with the gate of commit c48dce0. Then ``make -j4
flat-timing``, and the flat clock tables and the clock report of commit
582f934 on the same database. The top was routed for the first time on
commit 3f2c8fe the same day; those figures are in the last table.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cell area (um2)
     - Other
   * - partition, synthesis to views
     - about 330
     - +33.1 / 0 (final)
     - +13.7 / 0 (final)
     - 9,408
     - 0 router violations
   * - floorplan and placement
     - 58
     -
     -
     -
     -
   * - clock trees, before repair
     - 44
     - -198.0 / -4,049
     - -384.7 / -29,047
     - 7,024
     -
   * - clock trees, after repair
     - 40
     - -198.6 / -93,796
     - +0.9 / 0
     - 7,262
     - 3,791 hold buffers
   * - global route, before repair
     - 69
     - -160.5 / -118,241
     - -44.5 / -15,614
     - 7,262
     - 5 gcell edges over the 25% reserve, none over the tracks
   * - global route, after repair
     -
     - -217.7 / -94,357
     - +0.8 / 0
     - 8,956
     - 60 gcell edges over the reserve, none over the tracks; 12,043 hold
       buffers
   * - detailed route, fill
     - 22
     - -222.2 / -102,535 (global route estimate)
     - -2.6 / -6.7
     - 8,956
     - 0 router violations, 0 antenna violations
   * - final, extracted
     - 9, and 143 for the GDS merge
     - -198.4 / -89,673
     - -8.9 / -203
     - 8,956
     - GDS with four instances of the partition's layout
   * - flat timing, four sessions side by side
     - 1,043
     - -207.4 / -68,780 (func)
     - -3.4 / -7.9 (func), -29.4 / -8,553 (shift)
     -
     -

The stage's own figures time the partitions by their Liberty models; the
flat figures read both levels' netlists and SPEF. The route gate is 250 ps
for the top (commit c48dce0), so detailed routing started at -217.7 ps.

Failing paths
-------------

In the top's own final database, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - WNS (ps)
     - TNS (ps)
   * - ``xbar_tx_valid`` to the intake registers
     - 604
     - -198.4
     - -51,723
   * - ``u_portN/xbar_rx_flit`` to the ``xbar_rx_flit`` outputs
     - 719
     - -117.6
     - -34,829
   * - ``u_gbnN.pcs_tx_flit`` to the ``pcs_tx_flit`` outputs
     - 83
     - -51.2
     - -1,303
   * - ``xbar_tx_flit`` to the intake registers
     - 17
     - -105.7
     - -888
   * - ``xbar_rx_valid``, ``xbar_rx_error``, ``xbar_tx_credit``,
       ``xbar_rx_credit``
     - 13
     - -112.9
     - -550
   * - inside the transmitters and the register bus, and ``test_mode``
     - 19
     - -48.7
     - -170

Flat, the worst paths are the same::

    Flat: func slow setup WNS -207.4 ps TNS -68779.7 ps, hold WNS 21.1 ps TNS 0.0 ps
    Flat: func fast setup WNS 110.8 ps TNS 0.0 ps, hold WNS -3.4 ps TNS -7.9 ps
    Flat: shift slow setup WNS 47.4 ps TNS 0.0 ps, hold WNS 13.6 ps TNS 0.0 ps
    Flat: shift fast setup WNS 479.1 ps TNS 0.0 ps, hold WNS -29.4 ps TNS -8553.3 ps

    -207.39 xbar_tx_valid[0] -> u_gbn0.intake_flit[251]        (func, SS, setup)
      -3.38 xbar_tx_flit[838] -> u_gbn3.intake_flit[70]        (func, FF, hold)
     -29.40 rx_lane_data[369] -> u_port2/u_lane3.lane_word[17] (shift, FF, hold)

Diagnosis
---------

* ``xbar_tx_valid`` enables all 256 intake registers of its transmitter, and
  its input budget leaves about 330 ps inside at SS. The same registers' D
  pins take ``xbar_tx_flit`` with ``-min 0`` at the mean arrival, and the
  intake registers arrived up to 70 ps after that mean at FF on 3f2c8fe,
  so hold repair
  pads each D pin behind the enable's multiplexer, where the enable's path
  passes too. Hold repair at global route then took setup from -160.5 to
  -217.7 ps, and most of the 12,043 hold buffers of that stage are on these
  inputs. A register on the valid bit before its fan-out, or hold padding on
  the flit inputs ahead of the multiplexer, would separate the two.
* The partition's port budgets give the whole 445 ps outside its own pins to
  the crossbar, so the top's 100 um from a partition's north edge to the
  die's north pins, through the trunk channel and the north band, has no
  budget left. The ``xbar_rx_*`` outputs miss by up to 117.6 ps and
  ``xbar_rx_credit`` by 30 ps. The budget must be split between the levels
  in the constraints.
* In shift the flow's own mode times only ``scan_in`` and ``scan_en``
  against the scan clock, so sign-off's shift budgets of the lane data and
  the AXI ports are never repaired (shift FF hold -29.4 ps on
  ``rx_lane_data``, -33.4 ps on the AXI outputs on 3f2c8fe).

The clock report of the same database meets every clock target (508.0 ps
of ``CORE_CLK`` insertion at SS, skew of 51.2 ps over both levels); its
figures are in the clock trunk plan, section Measured.

First routing
-------------

The same stages on commit 3f2c8fe, before the link protocol update, with
the route gate at 150 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3f2c8fe
     - 4be6d4f
   * - clock trees after repair, setup / hold (ps)
     - -61.4 / -15.7
     - -198.6 / +0.9
   * - global route after repair, setup / hold (ps)
     - -135.2 / +0.8
     - -217.7 / +0.8
   * - final, setup / hold (ps)
     - -117.0 / -12.6
     - -198.4 / -8.9
   * - flat func SS setup, func FF hold (ps)
     - -141.3 / +1.3
     - -207.4 / -3.4
   * - flat shift FF hold (ps)
     - -33.4
     - -29.4
   * - cell area (um2)
     - 8,676
     - 8,956

Flat timing seen to fail
------------------------

``make flat-timing`` with ``FLAT_SDC_DIR`` naming a scratch copy of the
constraints whose ``core_period`` was cut from 888.889 to 700 ps, and
``FLAT_RUNS=func_fast``. With the committed constraints that session passes
setup by 110.8 ps; with the scratch copy it fails it, and make exits 2:

.. code-block:: text

   Flat: func fast setup WNS -78.1 ps TNS -21666.4 ps, hold WNS -3.4 ps TNS -7.9 ps
   Flat: func fast misses timing
   make: *** [Makefile:202: flat-timing] Error 1

Not run: the sign-off command on the top, and DRC or LVS of the merged GDS
beyond the router's own check.
