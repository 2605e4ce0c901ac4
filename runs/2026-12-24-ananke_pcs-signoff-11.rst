ananke_pcs whole sign-off 11 (partition core and CFG_CLK lead)
=============================================================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 4``, started at
23:41 on a checkout of commit 3e39296 (lock compared) with a copy of both
levels built by make at that content and the partition's sign-off folder
of its fourteenth run, on the same checkout (the partition's inputs are
the same at commits 8a7cdbb and 3e39296). It took about 7,940 s beside the
project's own clock, flat timing, timing and scan runs on the same
layouts, and CI for its last 15 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
           note: cells inside rx_port are not counted
   PASS  structure    7 of 7 items passed, 47 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 4
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    4 of 4 items passed, 543 s
           note: declared related, and left to timing where the SDC times them together: CFG_CLK, CORE_CLK
           note: crossings inside rx_port, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 867 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rx_port
   PASS  placement    4 of 4 items passed, 1130 s
   PASS  equiv        6 of 6 items passed, 1560 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
   PASS  grid         7 of 7 items passed, 1627 s
   PASS  rtl          7 of 7 items passed, 1797 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
           note: not a full proof: 283 of 30221 compare points rest on 20000 random cycles (u_gbn0.crc_flit[53], u_gbn0.crc_flit[54], u_gbn0.crc_flit[55] and 280 more)
   PASS  coverage     3 of 3 items passed, 3038 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        32 of 32 items passed, 3169 s
   PASS  power        19 of 19 items passed, 3170 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rx_port counts with the 80.12 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 3445 s
   PASS  electrical   13 of 13 items passed, 3446 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 3447 s
   PASS  corners      11 of 11 items passed, 3447 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      24 of 24 items passed, 3550 s
   PASS  ir           2 of 2 items passed, 4694 s
           note: static, with ideal supplies: VDD at the 1076 points of power.sources; VSS at the 1040 points of power.sources
   PASS  macros       11 of 11 items passed, 4824 s
           note: fakeregfile_32x46 is not placed at this level, so its views were not compared
           note: fakeregfile_128x64 is not placed at this level, so its views were not compared
   PASS  clocks       13 of 13 items passed, 4824 s
           note: 1033 listed registers are not held to the mean arrival
   PASS  exceptions   3 of 3 items passed, 4824 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/ananke_pcs/ananke_pcs.sdc:176, constraints/ananke_pcs/ananke_pcs.sdc:177
   PASS  constrained  19 of 19 items passed, 4826 s
   PASS  sdc          37 of 37 items passed, 4828 s
           note: the design's flow.sdc names constraints/ananke_pcs/flow.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 5465 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 6384 s
           note: survivor 5 (all): rtl/link_merge.sv:759: u_port2.u_merge.commit inverted in 'commit && commit_in_order', in the logic of u_port2.u_merge.commit_top
           note: survivor 20 (all): rtl/sram_32x46_2clk.sv:13: u_port1.u_lane3.u_lane_reset.u_sync.clk inverted at pin wclk of u_port1.u_lane3.u_fifo.u_mem
           note: survivor 99 (control): rtl/link_merge.sv:450: 'owner_next == OWN_B' inverted in 'if (owner_next == OWN_B) begin', in the logic of u_port3.u_merge.close_pending_next
   PASS  drc          3 of 3 items passed, 7617 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 320 of the die's 1596 windows; --seed draws others
           note: 181027 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ananke_pcs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (commit 8052df6)
     - Run 11 (commit 3e39296)
   * - Setup, worst
     - +11.0 ps (func SS)
     - +0.2 ps (func SS, a crossbar input into an intake register)
   * - Hold, worst
     - +7.6 ps (shift FF)
     - +9.4 ps (shift FF, ``u_gbn3.intake_flit[241]``)
   * - Outline
     - 561.60 x 282.96 um, 158,910 um2
     - 565.92 x 276.48 um, 156,466 um2
   * - Utilization (as the sign-off counts it)
     - 69.46%
     - 70.35%
   * - Cell area
     - 9,054 um2
     - 9,277 um2
   * - Static IR drop
     - 0.83%
     - 0.94%
   * - Power
     - 390.1 mW
     - 391.0 mW
   * - Mutants, all and control
     - 93.3% and 95%
     - 93.3% and 95%, the same three survivors

The top's own timing (``make timing-ananke_pcs``) reads func setup at SS
+0.2 ps and shift hold at FF +10.6 ps, 1.2 ps from the sign-off's hold.
The margin at func SS is what the ECO's trim of the delay cells on the
crossbar's inputs left (run record partition core and CFG_CLK lead).
