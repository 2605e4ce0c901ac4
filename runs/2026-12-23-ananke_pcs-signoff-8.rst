ananke_pcs whole sign-off 8 (repaired RTL, 2:1 outline)
========================================================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 4``, started at 00:25
on a checkout of commit 55759d5 (the four RTL repairs, lock compared) with
a copy of both levels built by make at that content and the partition's
sign-off folder of its ninth run (commit 849a89e). It took 6,939 s. A first
start at -j 8 was killed by the kernel for memory after about four
minutes; its verdict was not used.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 857 s
   PASS  crossings    4 of 4 items passed, 1409 s
   PASS  bench        32 of 32 items passed, 2507 s
   PASS  electrical   13 of 13 items passed, 3246 s
   PASS  slack        36 of 36 items passed, 3247 s
   PASS  ir           2 of 2 items passed, 3277 s
   PASS  gatesim      24 of 24 items passed, 3280 s
   PASS  exceptions   3 of 3 items passed, 4207 s
   PASS  constrained  19 of 19 items passed, 4209 s
   PASS  mutants      2 of 2 items passed, 5797 s
   PASS  drc          3 of 3 items passed, 6939 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rx_port: build/signoff/rx_port/report.json says PASS, but changed since: rtl/clock_ctrl.sv
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL ananke_pcs (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passed but levels. The partition's run 9 was made
at commit 849a89e, and the top's clock_ctrl, a file of the partition's
bench, changed after it (commit 05660d2), so the levels check does not
take that run for this content. A tenth run of the partition at commit
55759d5 (-j 4) was started at 02:28 and stopped unfinished at the end of
the session, after lock, crossings, LVS, equivalence and placement had
passed; the top's whole run was not repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, run 8
   * - Setup, worst (func SS)
     - +3.7 ps
   * - Hold, worst (shift FF)
     - +6.9 ps
   * - Setup at TT and FF, func
     - +114.4 ps, +193.4 ps
   * - Die
     - 561.60 x 280.80 um, 157,697 um2
   * - Utilization (macros included)
     - 69.4%
   * - Static IR drop
     - 0.85%
   * - Power (bench workload)
     - 390.4 mW, of it 364.9 mW in the SRAMs
   * - Line and branch coverage
     - 97.8%, 96.9%
   * - Mutants caught (all, control logic)
     - 96.7%, 95.0%
   * - Cells of both levels
     - 277,194

The AXI handshake outputs, timed over a multicycle path from the cfg
port since commit 55bdea7, passed the exceptions and constrained checks.
The two mutant survivors that the run notes (sram_32x46_2clk.sv:13 and
link_merge.sv:435) are answered by make lane-fifo-mutant and make
mutant-checks.

The project's own checks on the same layouts (2026-12-23): make
timing-ananke_pcs met every mode and corner (func SS setup +3.7 ps, shift
FF hold +7.9 ps); make clock-report-ananke_pcs met every clock target
(CORE_CLK insertion 544.6 ps at SS); make scan-shift-ananke_pcs on the
final netlist shifted 20 of 20 chains; make floorplan-check passed; make
flat-timing missed (func SS setup -2.4 ps, shift hold -60.9 ps at FF and
-77.3 ps at SS, signoff/pending).
