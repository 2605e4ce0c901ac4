rx_port whole sign-off 9 (repaired RTL)
=======================================

Run: ``signoff run signoff/rx_port.toml --record -j 8``, started at 22:53
on a checkout of commit 849a89e (the four RTL repairs, lock compared) with
a copy of the partition built by make at that content (8 threads). It took
2,492 s beside the top's build. An earlier start at the same content was
stopped after 188 s, when its coverage build ran out of memory beside a CI
run; its verdict was not used.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  crossings    6 of 6 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 1300 s
   PASS  bench        20 of 20 items passed, 1540 s
   PASS  electrical   13 of 13 items passed, 1788 s
   PASS  slack        36 of 36 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  coverage     3 of 3 items passed, 2050 s
   PASS  gatesim      24 of 24 items passed, 2132 s
   PASS  mutants      2 of 2 items passed, 2253 s
         note: survivor 0 (all): rtl/lane_rx.sv:308: bit 0 of a constant inverted in 'CLEAR: begin', in the logic of u_lane0.flush_request
         note: survivor 14 (all): rtl/port_reset.sv:70: u_port_reset.hold_count[2] stuck at 1
         note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_decoder.u_correct.u_buffer_high.read_enable stuck at 1 ...
   PASS  ir           2 of 2 items passed, 2440 s
   PASS  clocks       25 of 25 items passed, 2492 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off on the repaired RTL. Its layout changed with
the 8-bit credit count and the port sequencer; the rest of the
partition's RTL is as in run 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (commit 3529993)
     - Run 9 (commit 849a89e)
   * - Setup, func SS
     - +38.5 ps
     - +27.7 ps
   * - Hold, worst (shift FF)
     - +6.5 ps
     - +6.7 ps
   * - Utilization, final layout
     - 54.30%
     - 54.68%
   * - Static IR drop
     - 0.90%
     - 0.90%
   * - Power
     - 79.8 mW
     - 79.9 mW
   * - Mutants caught (all, control logic)
     - 28 of 30
     - 90%, 100%
   * - Line and branch coverage
     - 
     - 97.3%, 96.3%

The new survivor, port_reset.sv:70, is killed by the port sequencer's unit
bench (make mutant-kill-port_reset_70, commit 436fdec), which the
sign-off's mutant check does not run. The other two are as in run 8
(signoff/pending).

After this run the top's clock_ctrl changed (commit 05660d2, a copy of the
divider's phase on the ordinary tree), which the partition's bench reads
as a file of the top. The partition's own RTL and layout did not change;
the run was not repeated on that content.
