rx_port after the clock tree: port budgets
==========================================

The new stages, run from a clean export of ``b012226``, close every path
inside the partition but none of the core-side port paths, and stop at
global routing on their setup gate. A first run of ``a9f3060`` ended the
same way.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cell area (um2)
   * - clock tree, before repair
     - 37 for both sessions
     - -229.6 / -5,357
     - -390.2 / -238,557
     - 9,289
   * - clock tree, after repair
     -
     - -101.3 / -28,601
     - -275.3 / -53,064
     - 9,465
   * - global route, after repair
     - 41
     - -108.2 / -30,807
     - -280.8 / -51,885
     - 9,535

Slacks are the worst over both corners, which for setup is SS and for hold
FF. The stage stopped with "setup misses by 108.2 ps at global route, more
than 20 ps", so nothing was routed in detail.

Failing paths
-------------

Every failing endpoint is a port: ``xbar_rx_flit`` (256), ``link_*`` (30),
``cfg_rdata`` and ``cfg_ready`` (33), ``scan_out`` (4), ``xbar_rx_valid`` and
``xbar_rx_error``, and the first register behind ``scan_in`` and
``xbar_rx_credit``. Hold repair added 4,400 buffers over the two stages,
about a dozen on each output, and the worst output still misses hold by
178 ps at FF while the padded outputs miss setup at SS::

    Startpoint: u_merge.xbar_rx_flit[12]$_DFFE_PP_
    Endpoint: xbar_rx_flit[12] (output port clocked by CORE_CLK)
                                    302.97   data arrival time
                            334.95  480.79   output external delay
                                   -177.81   slack (VIOLATED)

Diagnosis
---------

The constraints give each core-side port budget the lead of the
neighbours' 560 ps over our mean arrival, ``560 - mean_clock_arrival``. In
the partition's own run that mean counts from the partition's ``core_clk``
pin, 225 ps at SS, while the neighbours' 560 ps count from the top's pin.
The lead comes out at 335 ps, where the partition's registers are really
about 40 ps ahead of the neighbours: the trunk's 295.9 ps to the partition
pin is counted on neither side. With it:

* inputs get 445 + 335 = 780 ps of their cycle outside, so
  ``xbar_rx_credit`` and ``scan_in`` have about 50 ps left inside at SS;
* outputs must hold for 335 ps after our mean clock edge while reaching the
  crossbar 445 ps before the next one, a window of about 70 ps at SS that
  closes at FF, where the delay cells are worth about half as much;
* in a sign-off session of the fast corner alone the lead is taken from
  that corner's mean, 560 - 139 = 421 ps, so an input arrives after the
  capturing edge whatever the logic, and no layout meets it.

Three more points about the constraints came up:

* ``port_lead`` calls ``mean_clock_arrival`` without a corner, which stops
  with an error in a session that holds two corners. The flow therefore
  reads the constraints again with the slow corner alone and hands the
  written budgets to the sessions with both corners, which then time FF
  with the slow corner's lead.
* Even with the trunk counted, the lead of a single-corner session at FF
  (264 - 139 = 125 ps) is larger than the slow corner's (40 ps) that the
  flow repairs to, so sign-off finds output hold misses at FF that the flow
  does not see (below).
* The shift budgets of ``scan_in``, ``rx_lane_data``, ``cfg_*`` and
  ``xbar_rx_credit`` take SCAN_CLK at the pin with ``-min 0`` and no
  reference to the tree, whose SCAN_CLK reaches the registers 240 to 320 ps
  after the pin. Only ``scan_in`` and ``scan_en`` carry that budget in the
  flow mode, so the flow never repairs the others, and ``scan_in`` also has
  a core-side setup budget that leaves no room for the 240 ps of delay.

The flow does not change the constraints; they are for their owner.

What-if: the lead with the trunk's share
----------------------------------------

To see what the stages give once the lead counts from the same pin on both
sides, the same export was run with ``port_lead`` taking the trunk's share
at the partition pin (the patch below, not committed). Everything else is
the committed flow.

.. code-block:: diff

   -  return [expr {max(0.0, $::neighbour_latency - $arrival)}]
   +  set trunk [dict get {CORE_CLK 295.9 CFG_CLK 441.0} [get_name [get_clocks $clock]]]
   +  return [expr {max(0.0, $::neighbour_latency - $trunk - $arrival)}]

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cell area (um2)
     - Other
   * - clock tree, after repair
     - 38 for both sessions
     - +15.7 / 0
     - -125.4 / -454
     - 9,350
     - 535 hold buffers
   * - global route, after repair
     - 21
     - +3.1 / 0
     - -115.2 / -439
     - 9,407
     - 5 gcell edges over the 25% reserve, none over the tracks;
       1,130 hold buffers
   * - detailed route, fill
     - 11
     - +3.3 / 0 (global route estimate)
     - -116.0 / -440
     - 9,407
     - 0 router violations, 0 antenna violations
   * - final, extracted
     - 59 with the GDS merge
     - +27.3 / 0
     - -127.0 / -441
     - 9,407
     - utilization 56%
   * - views, three corners
     - 73
     -
     -
     -
     - LEF, Liberty at SS, TT and FF with clock tree paths

The four remaining hold misses of the flow are the ``scan_in`` paths
(-127 ps at FF). The clock report of that database is in the clock tree
record; the partition's mean arrival, which the port budgets take, is
215.2 ps at SS and 138.7 ps at FF for ``CORE_CLK``, and 108.5 and 67.4 ps
for ``CFG_CLK``.

``signoff run --only slack,electrical`` on that export, with the patched
constraints, in 250 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 250 s
   FAIL  slack        32 of 36 items passed, 251 s
         fail output_hold/func/FF: -0.051683 ns (at least 0), u_merge.xbar_rx_flit[27]$_DFFE_PP_/QN
              to xbar_rx_flit[27]; 292 of 325 endpoints miss, by 12.37 ns in all
         fail hold/shift/SS: -0.21737 ns (at least 0), rx_lane_data[57] to u_lane1.lane_word[25]$_DFF_P_/D;
              173 of 17256 endpoints miss, by 29.25 ns in all
         fail hold/shift/TT: -0.1813 ns ...; 173 of 17256 endpoints miss
         fail hold/shift/FF: -0.16715 ns ...; 173 of 17256 endpoints miss
   figures: period_ns=0.88889 setup_slack_ns=0.036087 hold_slack_ns=-0.21737

Setup is met in every mode and corner by 36 ps. The output hold misses are
the second point above; the shift hold misses are the third, all 173 on
input ports (128 lane bits, the register bus and the credit input). An
earlier sign-off of ``a9f3060`` failed ``electrical`` too, because the clock
ports met their muxes with no buffer once the tree builder's buffers
ahead of the muxes were all removed; ``b012226`` keeps the port's own
buffer.

Fix and next steps
------------------

* The constraints' owner counts the neighbours' latency from the same pin
  as ours in ``port_lead``, gives it a corner or a value per corner so that
  a session of both corners can read it, and lets the fast corner's lead
  follow the neighbours' own fast latency.
* The shift budgets of the input ports follow the SCAN_CLK tree, or the
  flow mode carries them, so that the flow repairs what sign-off checks;
  ``scan_in`` loses its core-side setup check, as in the top's constraints.
* Then ``make final-rx_port`` reruns from the clock tree stage, whose stamp
  holds the constraints.

Not run: the whole sign-off; sign-off on the committed constraints, whose
flow stops before a final database; flat timing across both levels.
