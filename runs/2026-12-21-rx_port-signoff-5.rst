rx_port whole sign-off 5
========================

Run: ``signoff run signoff/rx_port.toml --record -j 8`` on commit fa35912,
with the partition built by make at the content of commit 703bbed (8
threads). The top's clock report, flat timing and layout pictures ran
beside it, and a CI run that a memory guard stopped to keep it alive. It
took 4,722 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1006 s
   PASS  bench        20 of 20 items passed, 3232 s
   PASS  coverage     3 of 3 items passed, 3927 s
   PASS  gatesim      24 of 24 items passed, 4335 s
   PASS  power        7 of 7 items passed, 4374 s
   PASS  mutants      2 of 2 items passed, 4465 s
         note: survivor 0 (all): rtl/lane_rx.sv:308: bit 0 of a constant inverted in 'CLEAR: begin', ...
         note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: ... read_enable stuck at 1 ...
   PASS  ir           2 of 2 items passed, 4722 s
   SIGNOFF PASS rx_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off at this content. Every check passed: lock,
size, placement, structure, design, grid, crossings, LVS, parasitics,
electrical, slack, corners, equivalence, the bench, exceptions,
constrained, clocks, sdc, rtl, coverage, macros, routing, gatesim, DRC,
power, mutants and IR.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (commit ea481c0)
     - Run 5 (commit fa35912)
   * - setup, worst of both modes and three corners (ps)
     - +19.1
     - +34.3 (func SS)
   * - hold, worst (ps)
     - +7.6
     - +2.6 (shift FF)
   * - static IR drop
     - 0.80%
     - 0.80% (5.57 mV)
   * - power on the workload
     - 80.0 mW
     - 80.1 mW
   * - mutants caught
     - 23 of 30
     - 28 of 30
   * - cell area
     - 9,447 um2
     - 9,494 um2
   * - verdict
     - FAIL (a stale pending row)
     - PASS

Between the two runs the RTL gained the two fixes of the run record lane
reset faults, the bench gained the align run's new trials, and the
partition was placed and routed again from synthesis. The first attempt
at this run, on commit f7fd1da, gave errors in the
bench, gatesim, mutants, coverage, power and IR checks, because the
sign-off's simulator build stopped on the C++ generated for a ``wait
fork`` in the new trials; commit fa35912 replaced it.

Not checked here: the hold margin of +2.6 ps at FF in shift is small, and
the flow's own final timing of the same layout read -0.3 ps hold at FF on
``xbar_rx_credit`` into ``u_merge.credit_return``, where the sign-off reads
a pass. The two survivors are the same as in the CI runs after run 4
(run record rx_port mutant survivors); the argument there for the flush
survivor no longer holds (run record lane reset faults), and it has no
sharper test yet.
