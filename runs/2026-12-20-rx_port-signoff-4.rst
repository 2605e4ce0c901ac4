rx_port whole sign-off 4
========================

Run: ``signoff run signoff/rx_port.toml --record -j 8`` on commit ea481c0,
on the partition built by make at that content (8 threads), 3,872 s. A
first attempt without ``-j`` was killed by the kernel's out-of-memory killer
after 400 s, while the top's layout and a mutant run of another work tree
shared the machine, and gave no verdict.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 343 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  electrical   13 of 13 items passed, 1318 s
   PASS  slack        36 of 36 items passed, 1321 s
   PASS  power        7 of 7 items passed, 2491 s
   PASS  equiv        6 of 6 items passed, 2619 s
   PASS  bench        20 of 20 items passed, 2648 s
   FAIL  ir           2 of 3 items passed, 3096 s
         fail pending/*: nothing fails under the pending row rx_port:ir:*: remove the row
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  gatesim      24 of 24 items passed, 3327 s
   PASS  coverage     3 of 3 items passed, 3379 s
   PASS  rtl          7 of 7 items passed, 3538 s
   PASS  mutants      2 of 2 items passed, 3564 s
   PASS  clocks       25 of 25 items passed, 3871 s
   SIGNOFF FAIL rx_port (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed. The verdict is FAIL only because the pending list
still held the ir row, written before the new grid was judged, and the
command fails a row under which nothing fails. The row was removed after
the run. The run was not repeated before this landing, so the partition is
not signed off by this run, and the top's levels check reads its FAIL.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (c821b14)
     - This run (ea481c0)
   * - setup, hold (ps, worst of both modes and three corners)
     - +12.3, +7.9
     - +19.1, +7.6
   * - static IR drop
     - 3.03% (21.2 mV), fails
     - 0.80% (5.57 mV), passes
   * - gatesim
     - 0 of 24, assertion from random starts
     - 24 of 24
   * - power on the workload
     - 80.6 mW
     - 80.0 mW
   * - cells, cell area
     - 59,786, 9,484 um2
     - 59,462, 9,447 um2
   * - coverage, lines and branches
     - pass
     - 97.7% and 96.5%
   * - mutants caught, all and control
     - pass
     - 86.7% and 85.0%

The IR and gate-level fixes are in the run record rx_port static IR and
gate-level starts; the bypass buffer fix in ``link_merge`` (commit 9542067)
is the first RTL change that this partition's whole run has seen.

Survivors
---------

The mutant check passed its bars (26 of 30 and 14 of 20 must be caught). Its
notes list seven survivors of this draw, none of them examined in this pass:

.. code-block:: text

   survivor 0 (all): rtl/lane_rx.sv:305: bit 0 of a constant inverted in 'CLEAR: begin'
   survivor 14 (all): rtl/port_reset.sv:46: u_port_reset.state[0] inverted in 'if (hold_done) begin'
   survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_buffer_high.read_enable stuck at 1 at pin ren_in
   survivor 20 (all): rtl/clock_mux.sv:9: u_cfg_clock_mux.clk_test stuck at 0
   survivor 91 (control): rtl/link_merge.sv:555: u_merge.a_behind stuck at 1
   survivor 94 (control): rtl/link_check.sv:158: bit 0 of a constant inverted in 'if (rst) begin'
   survivor 100 (control): rtl/lane_deskew.sv:118: bit 0 of a constant inverted in 'if (rst) begin'

They stand in signoff/pending as ``rx_port_mutant_survivors``.
