rx_port: second sign-off of the routed partition
================================================

Run: a clean clone of commit 97d553b (the settled link protocol in the RTL,
the lock-up latch nets renamed), ``make final-rx_port views-rx_port
clock-report-rx_port``, then ``signoff run signoff/rx_port.toml --only
logic,timing,layout,decks``. The function group was left out.

.. code-block:: text

   PASS  placement    4 of 4      PASS  grid         7 of 7
   PASS  size         2 of 2      PASS  macros      11 of 11
   PASS  lvs          7 of 7      PASS  electrical  13 of 13
   PASS  parasitics   3 of 3      PASS  corners     11 of 11
   PASS  slack       36 of 36     PASS  drc          3 of 3
   PASS  routing      6 of 6      PASS  exceptions   3 of 3
   PASS  clocks      25 of 25     PASS  sdc         25 of 25
   FAIL  structure    4 of 6   latches and unread inputs not listed
   FAIL  crossings    1 of 2   728 crossings with no entry
   FAIL  equiv        4 of 6   scan_out and every register differ (scan not listed as inserted)
   FAIL  constrained 18 of 19  link_running has no input delay in shift
   ERROR rtl          read_slang: unroll limit of 200000 exhausted (rtl/rs_gf_pkg.sv)
   ERROR power, ir    the workload run fails on the final netlist
   figures: setup_slack_ns=0.050864 hold_slack_ns=0.007119 clock_skew_ns=0.026
            utilisation_pct=56.2 synth_cells=59847 placed_cells=66096

Setup and hold are met in both modes at SS, TT and FF with extracted
parasitics: setup by 50.9 ps (func, SS) and hold by 7.1 ps (shift, FF).
The clock report of the same database gives 559.8 ps of ``CORE_CLK``
insertion from the top's pin (263.9 ps in the partition and the trunk's
295.9 ps estimate), inside the 560 ps cap.

Diagnosis and fixes
-------------------

* Structure and equivalence: the configuration did not yet list the scan
  chains as inserted after placement, the ten lock-up latches, or the 31
  write-data bits that no partition register keeps. They are listed now,
  each with its reason.
* Crossings: the lane FIFO synchronizers, the reset pins, and the fixed
  phase of ``CFG_CLK`` to ``CORE_CLK`` are listed now.
* Constrained: ``link_running`` gets its shift budget.
* RTL check: the GF(2^10) power used at elaboration took up to 1,022 steps,
  which exhausted the RTL reader's unroll limit. It now takes at most ten.
* Power and IR need the workload run to pass on the final netlist, which
  waits for the top-level bench.
