rx_port whole sign-off 8 (2:1 outline, RTL as frozen)
=====================================================

Run: ``signoff run signoff/rx_port.toml --record -j 8``, started at 23:45
on a checkout of commit 3529993 (the core-side lane flush taken back, lock
compared) with a copy of the partition built by make at that content (8
threads). It took 1,599 s, for part of the time beside the top's build and
a CI run that was stopped for memory.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  crossings    6 of 6 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 653 s
   PASS  slack        36 of 36 items passed, 655 s
   PASS  equiv        6 of 6 items passed, 1127 s
   PASS  clocks       25 of 25 items passed, 1306 s
   PASS  bench        20 of 20 items passed, 1442 s
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1540 s
         note: survivor 0 (all): rtl/lane_rx.sv:308: bit 0 of a constant inverted in 'CLEAR: begin', in the logic of u_lane0.flush_request
         note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_decoder.u_correct.u_buffer_high.read_enable stuck at 1 ...
   PASS  ir           2 of 2 items passed, 1599 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off at this content: the 2:1 outline with the RTL
as frozen. It replaces run 7, whose RTL carried the core-side flush that
was taken back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (core-side flush, commit 931338c)
     - Run 8 (commit 3529993)
   * - Die
     - 129.60 x 166.32 um, 21,555 um2
     - same
   * - Cell area, utilization with SRAMs over the core
     - 9,451.3 um2, 54.12%
     - 9,487.1 um2, 54.30%
   * - Setup, worst (func SS)
     - +36.2 ps
     - +38.5 ps (inside the Chien/Forney unit)
   * - Hold, worst
     - +9.4 ps (shift FF)
     - +6.5 ps (shift FF, ``cfg_valid`` into ``u_regs.cfg_ready``)
   * - IR drop (limit 1%)
     - 0.90%
     - 0.90%
   * - Power
     - 79.9 mW
     - 79.8 mW
   * - Mutants caught
     - 28 of 30
     - 28 of 30
