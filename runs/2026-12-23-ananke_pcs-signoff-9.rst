ananke_pcs whole sign-off 9 (path A's whole-copy record)
========================================================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 4``, started at 04:39
on a checkout of commit 2acc35f (the RTL of commit 65367d7 and the ECO of
commit d9c68c2, lock compared) with a copy of both levels built by make at
that content and the partition's sign-off folder of its tenth run (commit
a58ee8c, the same RTL and GDS). It took about 7,950 s. A CI run started
beside it was stopped after about two minutes, when its bench builds had
taken the machine's free memory down to 6 GB, and a second one, started
during its DRC, was stopped so as to run on a later commit; the sign-off
ran on untouched.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 297 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  equiv        6 of 6 items passed, 1044 s
   PASS  crossings    4 of 4 items passed, 1239 s
   PASS  coverage     3 of 3 items passed, 3203 s
   PASS  bench        32 of 32 items passed, 3426 s
   PASS  electrical   13 of 13 items passed, 3428 s
   PASS  slack        36 of 36 items passed, 3429 s
   PASS  power        19 of 19 items passed, 3466 s
   PASS  gatesim      24 of 24 items passed, 4244 s
   PASS  exceptions   3 of 3 items passed, 4568 s
   PASS  constrained  19 of 19 items passed, 4569 s
   PASS  ir           2 of 2 items passed, 4993 s
   PASS  routing      6 of 6 items passed, 5533 s
   PASS  mutants      2 of 2 items passed, 6709 s
         note: survivor 5 (all): rtl/link_merge.sv:754: u_port2.u_merge.commit inverted in 'commit && commit_in_order' ...
         note: survivor 20 (all): rtl/sram_32x46_2clk.sv:13: u_port1.u_lane3.u_lane_reset.u_sync.clk inverted at pin wclk ...
         note: survivor 99 (control): rtl/link_merge.sv:450: 'owner_next == OWN_B' inverted ... close_pending_next
   PASS  drc          3 of 3 items passed, 7944 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ananke_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top, and with it the design of two levels, is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (commit 55759d5)
     - Run 9 (commit 2acc35f)
   * - Setup, worst (func SS)
     - +3.7 ps
     - +1.6 ps, u_port1/xbar_rx_flit[136] to the output xbar_rx_flit[392]
       (+3.6 ps into a register, xbar_tx_flit[321] to
       u_gbn1.intake_flit[65])
   * - Hold, worst (shift FF)
     - +6.9 ps
     - +7.9 ps, xbar_tx_flit[630] to u_gbn2.intake_flit[118]
   * - Setup at TT and FF, func
     - +114.4 ps, +193.4 ps
     - +111.4 ps, +187.4 ps
   * - Die
     - 561.60 x 280.80 um, 157,697 um2
     - the same
   * - Utilization (macros included)
     - 69.4%
     - 69.4%
   * - Static IR drop (VDD)
     - 0.85%
     - 0.85%
   * - Power (bench workload)
     - 390.4 mW, of it 364.9 mW in the SRAMs
     - 390.8 mW, of it 365.7 mW in the SRAMs
   * - Line and branch coverage
     - 97.8%, 96.9%
     - 97.8%, 97.1%
   * - Mutants caught (all, control logic)
     - 96.7%, 95.0%
     - 93.3% (28 of 30), 95.0% (19 of 20)
   * - Cells of both levels
     - 277,194
     - 277,026

The rtl check (the synthesized netlist against the RTL) passed with the
note that 282 of its 30,221 compare points rest on 20,000 random cycles
rather than a proof (CRC registers of the transmitters among them).

The three survivors are answered outside the check: link_merge.sv:754 by
the link unit bench (make mutant-kill-link_merge_754, commit ece614d),
link_merge.sv:450 by make mutant-kill-link_merge_435 (the same mutant, its
line moved), and sram_32x46_2clk.sv:13 by make lane-fifo-mutant.

The project's own checks on the same layouts (2026-12-23): make
timing-ananke_pcs met every mode and corner (func SS setup +1.6 ps, shift
FF hold +9.2 ps); make clock-report-ananke_pcs met every clock target
(CORE_CLK insertion 544.2 ps at SS); make scan-shift-ananke_pcs on the
final netlist shifted 20 of 20 chains (42,433 scan flops); make
floorplan-check and final-floorplan-check passed; make flat-timing missed
(func SS setup -3.9 ps, shift hold -88.8 ps at FF and -115.8 ps at SS,
signoff/pending).
