rx_port whole sign-off 13 and 14 (partition core and CFG_CLK lead)
=================================================================

Run 13: ``signoff run signoff/rx_port.toml --record -j 7`` on a checkout
of commit 4ee6285 with the partition built by make at that content (core
129.60 x 157.68 um, ``CFG_CLK`` lead of 136.9 ps), beside the top's flow.
It failed the slack check and was stopped after the corners check, so it
wrote no figures:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 763 s
         fail hold/shift/FF: -0.001782 ns (at least 0), cfg_addr[1] to u_regs.clear_index[2]$_DFFE_PP_/D; 2 of 17328 endpoints miss, by 0.002215 ns in all

In shift the scan clock reaches the ``CFG_CLK`` registers at 211.0 ps (FF),
later than the reference register of the tester's budget (173.9 ps), and
the flow's constraints had given the tester's budgets to the scan ports
alone, so hold repair had never seen ``cfg_addr``. The flow's mode now
carries the shift budgets on every port, and the lead is 130.0 ps (commit
8a7cdbb; run record partition core and CFG_CLK lead).

Run 14: the same command on a checkout of commit 8a7cdbb with the
partition rebuilt by make at that content, started at 22:46 beside the
top's flow, 2,445 s:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
           note: latches that are listed: 10
           note: unread inputs that are listed: 31
   PASS  placement    4 of 4 items passed, 36 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  crossings    6 of 6 items passed, 117 s
           note: declared related, and left to timing where the SDC times them together: CFG_CLK, CORE_CLK
           note: crossings inside fakeregfile_32x46, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 222 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 969 s
   PASS  electrical   13 of 13 items passed, 969 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 970 s
           note: paths that touch fakeregfile_128x64, fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 970 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  equiv        6 of 6 items passed, 1010 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  routing      6 of 6 items passed, 1543 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        20 of 20 items passed, 1642 s
           note: tested through a level above, as tb.dut.u_port0, tb.dut.u_port1, tb.dut.u_port2, tb.dut.u_port3
   PASS  macros       11 of 11 items passed, 1760 s
           note: fakeram_256x128 is not placed at this level, so its views were not compared
   PASS  constrained  19 of 19 items passed, 1973 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, rx_lane_rst_n[0], rx_lane_rst_n[1], rx_lane_rst_n[2] and 1 more
   PASS  clocks       25 of 25 items passed, 1974 s
   PASS  exceptions   3 of 3 items passed, 1974 s
   PASS  sdc          25 of 25 items passed, 1974 s
           note: the design's flow.sdc names constraints/rx_port/flow.sdc, which the main [[mode]] does not list
   PASS  drc          3 of 3 items passed, 2045 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_32x46
           note: the deck ran on 48 of the die's 238 windows; --seed draws others
           note: 33405 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  coverage     3 of 3 items passed, 2058 s
   PASS  gatesim      24 of 24 items passed, 2127 s
   PASS  mutants      2 of 2 items passed, 2246 s
           note: survivor 0 (all): rtl/lane_rx.sv:308: bit 0 of a constant inverted in 'CLEAR: begin', in the logic of u_lane0.flush_request (Yosys's $eq, pin B, bit 0 of 2)
           note: survivor 14 (all): rtl/port_reset.sv:70: u_port_reset.hold_count[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 7)
           note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_decoder.u_correct.u_buffer_high.read_enable stuck at 1 at pin ren_in of u_decoder.u_correct.u_buffer_low.u_mem
           note: survivor 25 (all): rtl/link_merge.sv:360: 'commit_pointer == read_pointer' stuck at 1 in 'commit_pointer == read_pointer || (commit_rise != '0 && !commit_rise[SEQ_W-1])', in the logic of u_merge.commit_in_order
   PASS  power        7 of 7 items passed, 2264 s
           note: no period was compared at cfg_clk: these clocks stand still in the workload or start inside the block
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 2345 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 1175 of 26595 compare points rest on 20000 random cycles (u_decoder.u_chien_forney.entry_inverse[0][0], u_decoder.u_chien_forney.entry_inverse[0][1], u_decoder.u_chien_forney.entry_inverse[0][2] and 1172 more)
   PASS  ir           2 of 2 items passed, 2445 s
           note: static, with ideal supplies: VDD at the 576 points of power.sources; VSS at the 555 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (commit 8052df6)
     - Run 14 (commit 8a7cdbb)
   * - Setup, worst
     - +45.9 ps (func SS)
     - +16.9 ps (func SS)
   * - Hold, worst
     - +1.9 ps (shift FF)
     - +15.4 ps (func and shift FF)
   * - Die
     - 129.60 x 168.48 um, 21,835 um2
     - 133.92 x 162.00 um, 21,695 um2
   * - Utilization, final layout
     - 54.21%
     - 54.64% (54.27% in make final-floorplan-check)
   * - Cell area
     - 9,537.9 um2
     - 9,558.3 um2
   * - Static IR drop (VDD)
     - 0.90%
     - 0.82%
   * - Power
     - 80.0 mW
     - 80.1 mW
   * - Mutants, all and control
     - 86.7% and 100%
     - 86.7% and 100%, the same four survivors

The partition's own timing (``make timing-rx_port``, OpenROAD, one mode and
corner a session) reads the same figures: func setup at SS +16.9 ps, hold
+15.4 ps at FF in both modes, and the 14.6 ps gap in shift hold at FF that
run 12 showed between the two is gone. ``make clock-report-rx_port`` meets
every target; from the root gate to its latest leaf it reads 191.0 ps raw
against the trunk plan's 200 ps.
