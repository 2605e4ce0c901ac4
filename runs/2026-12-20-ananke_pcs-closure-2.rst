ananke_pcs closure, second pass
===============================

The top's first whole sign-off run (commit 32ed68f) failed electrical on
port buffers, slack on ``xbar_rx_credit`` into the partitions (-7.4 ps setup
at SS in func, -24.8 ps hold at FF in shift) and crossings on the lane reset
pins. This pass rebuilt both levels by make at 8 threads, after the
partition's own fixes (run record rx_port static IR and gate-level starts)
and the bypass buffer fix in ``link_merge``.

Causes and fixes
----------------

* ``core_clk`` met its test mux with no buffer. A ``BUFx16f`` now stands in
  the mux's row between the pin and the mux (commit b17e498). It adds about
  20 ps ahead of the trunk root (65.4 ps raw from the pin to the root's
  input, against 45.7), which the trunk plan's budget still holds.
* Four ``xbar_tx_flit`` bits had a delay cell between the pin and the port
  buffer. Each input port's net to its buffer is now kept from repairs
  (commit 28d6c2b). Doing the same on outputs made hold repair in the
  partition resize 125 output buffers into delay cells, and the top then
  read up to 446 ps from the partition's clock pin to ``xbar_rx_flit`` and
  missed setup by 31.2 ps; outputs are left free, and the partition's flow
  constraints keep 60 ps edges at its outputs (commit 64c8fb9).
* In shift the partitions clock every register from their ``scan_clk`` pin,
  which the tree builder's tree reached 16 ps after the ``CORE_CLK`` taps at
  FF. ``SCAN_CLK`` now reaches the partitions on a third trunk built like the
  other two (commit b17e498). Flat shift timing no longer shows the
  partitions' synchronizer inputs, which had missed hold by 45.8 ps.
* ``pcs_tx_credit`` missed setup by 8.8 ps: its register stands at its pin on
  the south edge, its clock came 70 ps after the mean at FF, and hold repair
  laid 110 ps of delay cells on its input, 328 ps at SS. Freeing only the
  shortest delay cell for hold was tried first and failed, because the
  replay SRAMs' inputs then could not be padded (hold -216.5 ps at the clock
  tree stage, commit 8229661). The register now hangs on its port's early
  intake clock (commit 930cf24), and the path left the list of misses.
* ``rx_lane_rst_n`` got a crossing entry at the top (commit bf10f3a).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 32ed68f
     - This pass
   * - routed top, setup at SS (flow, after the ECO stage)
     - -5.1 ps, TNS -57.5 ps
     - -5.8 ps, TNS -31.3 ps
   * - routed top, hold at FF
     - +2.0 ps
     - +5.6 ps
   * - router violations
     - 0
     - 0
   * - flat func setup at SS
     - -27.9 ps
     - -36.8 ps, TNS -677.5 ps
   * - flat func hold at FF
     - +7.0 ps
     - +11.6 ps
   * - flat shift hold at FF, without the CFG_CLK mux's gating check
     - -45.8 ps (partition synchronizers)
     - -42.6 ps (``axi_rdata`` outputs)
   * - ``CORE_CLK`` insertion, SS
     - 517.2 ps
     - 522.5 ps
   * - ``CORE_CLK`` skew across the partitions, SS
     - 34.2 ps
     - 28.3 ps
   * - ``CORE_CLK`` to ``CFG_CLK`` skew across the partitions, SS
     - 48.5 ps
     - 53.5 ps
   * - top's own cell area
     - 8,869 um2
     - 9,271 um2
   * - SLVT share of the top's cells at the clock tree stage
     - 24.0%
     - 10.9%

The routed top's last setup misses are ``xbar_tx_flit`` into the intake
registers (-5.8 ps) and ``xbar_rx_flit`` out of ports 2 and 3 (-5.5 ps);
each path carries two ``HB1xp67`` hold cells and a slew buffer, laid by the
ECO stage's hold repair, and the repair's setup pass stopped at its area
price without gaining. Flat, the intake paths read worse (-36.8 ps) because
flat timing counts the port budgets from the mean arrival over both levels,
about 57 ps later than the top's own mean. The clock report passes every
target (``make clock-report-ananke_pcs``).

Flat shift timing still reads -1,938 ps on the clock gating check that the
timer infers at the ``CFG_CLK`` test mux (see signoff/pending, flat_timing),
and -42.6 ps on ``axi_rdata`` in shift, where the flat reference is the
mean over both levels.

Not done
--------

The ECO stage's area price was not raised, because the only setting for it
is the layout tool's own. The partition's ``trunk_latency`` (261.2 ps) is
now about 19 ps below the routed top's partition pin arrival; the partition
budgets that use it are the more pessimistic for that, and it was not
renewed.

Own checks on the routed netlists
---------------------------------

``make scan-shift-rx_port scan-shift-ananke_pcs reset-four-state
SCAN_STAGE=final RESET_STAGE=final`` on the layouts of this pass:

.. code-block:: text

   Scan shift: 4 of 4 chains pass, 0 listed chains not found, 8399 of 8399 scan flops on a chain
   Scan shift: 20 of 20 chains pass, 0 listed chains not found, 42360 of 42360 scan flops on a chain
   Reset four-state: pass, 1000 core cycles after the release   (top RTL, partition RTL, partition netlist)
