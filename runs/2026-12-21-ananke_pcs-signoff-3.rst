ananke_pcs whole sign-off 3
===========================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 6``, started on
commit 71e7661 with the top built by make at the content of commit 703bbed
(8 threads) and the partition that passed its fifth whole run. It is the
top's third whole run. A CI run and the own checks (scan shift, reset
four-state, flat timing) ran beside it.

What had reported when this was written
---------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    4 of 4 items passed, 540 s
   PASS  rtl          7 of 7 items passed, 740 s
   OPEN  placement    3 of 4 items passed, 1501 s
         error legal: check_placement gave no verdict; ... [open: tool: ...]
   PASS  bench        32 of 32 items passed, 2783 s
   PASS  coverage     3 of 3 items passed, 3232 s
   PASS  gatesim      24 of 24 items passed, 3822 s
   PASS  lvs          7 of 7 items passed, 4190 s
   PASS  grid         7 of 7 items passed, 4236 s

Also passed: lock, size, structure and design. The placement item legal
stopped once more inside OpenROAD's check_placement (``621 >= 394`` in its
log), as in both earlier runs, and stays a ``tool:`` row. Crossings now
pass with the reset pins' entry of the second run, and gatesim passes 24
of 24 in the whole run, with six jobs.

Timing, read from the run's reports before the slack check printed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +5.8 (``xbar_rx_credit[3]``)
     - +32.8
   * - func FF
     - +203.0
     - +10.6
   * - shift SS
     - +313.9
     - +28.2
   * - shift FF
     - +629.2
     - -22.4 (``xbar_rx_credit[0]``)

Diagnosis
---------

* The func setup miss of the second run is gone: the ECO stage's hold repair
  now keeps the setup margin, and the worst func setup end is an input into
  a partition at +5.8 ps.
* Shift hold on ``xbar_rx_credit`` got worse, from -6.8 ps to -22.4 ps.
  The scan trunk lost its root buffer, but its pair stage drove the longer
  first feed more slowly, so the partitions' ``scan_clk`` pins are reached at
  196 ps at FF, as before. The rebuilt partition's timing view asks 159.7 ps
  of hold against ``scan_clk`` (153.0 ps before), 43 ps more than against
  ``core_clk``, because its scan test mux stands ahead of the core tree and
  the capturing register (``u_merge.credit_return``) sits late in that
  tree. The input's own path is also 9 ps shorter than in the second run,
  with one buffer where there were two.
* Padding the four inputs would need about 25 ps at FF, some 35 ps at SS,
  against +5.8 ps of func setup, so it cannot close the window.
* In shift ``scan_en`` selects every partition register's scan input, so
  the arc from ``xbar_rx_credit`` to ``scan_clk`` exists only in the
  partition's timing view; flat timing in shift, which reads the
  partition's netlist, finds no such path. The sign-off's check keeps a
  clocked port's hold check, so the arc stays judged.
* A scan clock that reaches the partitions about 30 ps earlier would close
  it. The top's ``scan_clk`` pin sits at the west end, so the scan trunk
  runs the whole stem before it splits; a pin near the middle of the die's
  north edge would take the stem out of the partitions' path and put the
  top's own registers later in shift. This was not tried in this pass.

The slack row of the pending list was taken off before the run and put
back during it, with these figures.
