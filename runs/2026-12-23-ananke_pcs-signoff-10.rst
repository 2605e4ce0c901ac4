ananke_pcs whole sign-off 10 (decoder buffer margin)
====================================================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 4``, started at about
15:05 on a checkout of commit 8052df6 (the RTL of commit 4eceaee, lock
compared) with a copy of both levels built by make at that content and the
partition's sign-off folder of its twelfth run, on the same checkout. It
took about 7,310 s beside the project's own timing, clock, floorplan, scan
and flat timing runs on the same layouts.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  crossings    4 of 4 items passed, 508 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  placement    4 of 4 items passed, 1493 s
   PASS  rtl          7 of 7 items passed, 2011 s
   PASS  bench        32 of 32 items passed, 2842 s
   PASS  slack        36 of 36 items passed, 3266 s
   PASS  coverage     3 of 3 items passed, 3426 s
   PASS  power        19 of 19 items passed, 3529 s
   PASS  gatesim      24 of 24 items passed, 3950 s
   PASS  ir           2 of 2 items passed, 4580 s
   PASS  clocks       13 of 13 items passed, 4876 s
   PASS  routing      6 of 6 items passed, 5342 s
   PASS  mutants      2 of 2 items passed, 6241 s
         note: survivor 5 (all): rtl/link_merge.sv:759: u_port2.u_merge.commit inverted in 'commit && commit_in_order' ...
         note: survivor 20 (all): rtl/sram_32x46_2clk.sv:13: u_port1.u_lane3.u_lane_reset.u_sync.clk inverted at pin wclk ...
         note: survivor 99 (control): rtl/link_merge.sv:450: 'owner_next == OWN_B' inverted ... close_pending_next
   PASS  drc          3 of 3 items passed, 7306 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ananke_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (commit 2acc35f)
     - Run 10 (commit 8052df6)
   * - Setup, worst
     - +1.6 ps
     - +11.0 ps (func SS, xbar_tx_flit[488] into u_gbn1.intake_flit[232])
   * - Hold, worst
     - +7.9 ps
     - +7.6 ps (shift FF, xbar_rx_credit[3] into u_port3)
   * - Outline
     - 561.60 x 280.80 um, 157,697 um2
     - 561.60 x 282.96 um, 158,910 um2
   * - Static IR drop (VDD)
     - 0.85%
     - 0.83%
   * - Power
     - 390.8 mW
     - 390.1 mW
   * - Mutants caught (all, control logic)
     - 93.3%, 95%
     - 93.3%, 95%
   * - Line and branch coverage
     - 
     - 97.8%, 97.1%

The three survivors are those of run 9. link_merge.sv:759 is the mutant
that run 9 reported at line 754 before commit 4eceaee moved it down by five
lines, and make mutant-kill-link_merge_754 still kills it (its patch
applies with that offset). link_merge.sv:450 is the mutant that make
mutant-kill-link_merge_435 kills, and sram_32x46_2clk.sv:13 is caught by
make lane-fifo-mutant. The rtl check passed with the note that 283 of its
30,221 compare points rest on 20,000 random cycles rather than a proof.

The ECO stage found nothing to repair on this layout: its timing before and
after was setup +9.5 ps and hold +4.7 ps in the flow's own report.

Own checks on the same layouts
------------------------------

* make timing-ananke_pcs: every mode and corner met, func SS setup +11.0
  ps, shift FF hold +9.2 ps.
* make scan-shift-ananke_pcs (final netlist): 20 of 20 chains, 42,433
  scan flops.
* make floorplan-check and make final-floorplan-check passed.
* make clock-report-ananke_pcs: 11 targets missed, the CORE_CLK insertion
  cap among them (signoff/pending, clock_targets). Excerpt::

      CORE_CLK insertion from the top's pin, 39066 flops and SRAMs, SS    571.6    560.0  MISSED
        latest at u_port0/u_decoder.u_correct.hold_data[0][33]$_DFFE_PP_/CLK 571.6
      CORE_CLK skew over 30528 registers of the four partitions, SS        46.7    100.0  met
      port 0 root gate from the top's pin, raw                             333.2    333.0  MISSED
      port 0 root gate to its latest leaf, raw                             211.2    200.0  MISSED
      port 0 root region's latest leaf, raw                                544.4    533.0  MISSED
      port 2 retry gate from the top's pin, raw                            402.2    385.0  MISSED
      11 clock targets missed

* make flat-timing: func SS setup -60.5 ps and shift hold -76.7 ps at SS
  (signoff/pending, flat_timing). Its shift runs first stopped with no test
  mux found behind cfg_clk, because the scan clock tree reaches that mux
  through nine levels on this layout. Commit 14d6434 lets the search reach
  16 levels.
