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
   PASS  power        19 of 19 items passed, 6010 s
   PASS  parasitics   3 of 3 items passed, 7113 s
   FAIL  electrical   11 of 13 items passed, 7113 s
         fail slew/func/SS: 12 pins over; worst hold65232/Y 0.4502 ns (at most 0.32), u_gbn0.ack_in[1]$_DFF_P_/D 0.3862 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; ...
   FAIL  slack        34 of 36 items passed, 7116 s
         fail hold/shift/TT: -0.000673 ns (at least 0), xbar_rx_credit[0] to u_port0/xbar_rx_credit; 2 of 19199 endpoints miss
         fail hold/shift/FF: -0.022446 ns (at least 0), xbar_rx_credit[0] to u_port0/xbar_rx_credit; 4 of 19199 endpoints miss
   PASS  corners      11 of 11 items passed, 7117 s
   PASS  mutants      2 of 2 items passed, 7378 s
         note: survivor 20 (all): rtl/sram_32x46_2clk.sv:13: ...
         note: survivor 98 (control): rtl/link_merge.sv:435: ...
   PASS  ir           2 of 2 items passed, 7491 s

Also passed: lock, size, structure and design. The placement item legal
stopped once more inside OpenROAD's check_placement (``621 >= 394`` in its
log), as in both earlier runs, and stays a ``tool:`` row. Crossings now
pass with the reset pins' entry of the second run, gatesim passes 24 of 24
in the whole run with six jobs, and power and IR pass at the top for the
first time in a whole run. The run was still in DRC, the clock and
constraint checks when this landing was made. Slack and electrical print
FAIL rather than OPEN because the pending list held no row for them when
the run started; both rows were added while it ran.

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
   * - shift TT
     -
     - -0.7 (``xbar_rx_credit[0]``)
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

* Electrical fails on slew, new in this run. The ECO stage's hold repair
  now keeps the setup margin, and it placed ``HB1xp67`` hold cells, the
  weakest drive, at the head of long wires from the partitions' outputs to
  the transmitters (``u_gbn0.ack_in[1]``), 386 to 450 ps at SS against
  320. The flow's own final report lists the same pins but does not fail
  the stage, and they were not read before the run. A ``repair_design``
  step after the hold repair, tried on a copy of the routed database
  outside the flow, cleared the 16 slew violations that it saw but left
  setup at -21.9 ps, so it was not taken. The next pass should keep hold
  cells off long wires or size their loads, and fail the final stage on a
  slew violation.
