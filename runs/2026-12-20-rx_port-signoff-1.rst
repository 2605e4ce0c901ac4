rx_port: first sign-off of the routed partition
===============================================

Run: a clean clone of commit 1d310c4, ``make final-rx_port views-rx_port
clock-report-rx_port`` (4 min 43 s on 8 threads), then ``signoff run
signoff/rx_port.toml --only logic,timing,layout,decks``. The function group
was left out, because the top-level bench did not pass yet.

The corrected port budgets let the flow close the partition: after the
clock tree, routing and extraction the flow reads setup WNS +92.0 ps at SS
and hold WNS +9.2 ps at FF, with no router violation.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  parasitics   0 of 3 items passed
         fail SS: 10 of 66435 loaded nets have no or partial parasitics (unrouted or open?):
              scan_lockup_0_0, scan_lockup_0_1, scan_lockup_0_2, scan_lockup_0_3, ...
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   ERROR rtl, structure, crossings, equiv, power, ir:
         final.v:91393: ERROR: Cannot add cell `\scan_lockup_0_0' because a signal
         with the same name was already created

Diagnosis
---------

The scan stitch named each lock-up latch and its output net alike. The
written netlist then declares a wire and a cell of one name, which the
sign-off command's netlist reader refuses, and the extracted parasitics of
those ten nets did not match their names. Every check that reads the netlist
stopped on it. The other checks passed, among them setup and hold in both
modes at SS, TT and FF with extracted parasitics.

Fix
---

The latch's output net is now named with a ``_q`` suffix (flow/scan/scan.tcl).
The checks that did not run are rerun on the next layout.

Clock figures of the same database
----------------------------------

From ``make clock-report-rx_port``, at SS with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured (ps)
     - Limit (ps)
   * - CORE_CLK insertion from the top's pin
     - 566.3
     - 560
   * - partition pin to latest leaf
     - 270.4
     -
   * - root gate from the top's pin, raw
     - 346.6
     - 284 (trunk plan)
   * - root gate to its latest leaf, raw
     - 192.7
     - 249
   * - root gate to correction gate, raw
     - 69.2
     - 50 (trunk plan)
   * - correction gate to its latest leaf, raw
     - 111.2
     - 199
   * - RX_LANE_CLK insertion, worst lane
     - 149.2
     - 350
   * - RX_LANE_CLK skew, worst lane
     - 8.5
     - 80
   * - CORE_CLK to CFG_CLK skew
     - 52.0
     - 100

The insertion misses the cap by 6.3 ps. The top's share (295.9 ps) is the
placed trunk's estimate, and the partition's own buffer and test mux at its
pin take 65 ps of the segment that the trunk plan gives 3 ps.
