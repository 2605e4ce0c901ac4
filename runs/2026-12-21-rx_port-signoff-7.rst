rx_port whole sign-off 7 (2:1 outline)
======================================

Run: ``signoff run signoff/rx_port.toml --record -j 8``, started at 21:51
on a checkout of commit 931338c (limits with the die area goals copied in,
lock compared) with a copy of the partition built by make at that content
(8 threads): the 129.60 x 166.32 um outline, the RTL with the core-side
lane flush, routed stages extracted and timed as the sign-off does (run
record ananke_pcs outline at 2:1). It took 1,688 s, beside builds of the
top.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  slack        36 of 36 items passed, 344 s
   PASS  crossings    6 of 6 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 1127 s
   PASS  bench        20 of 20 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  gatesim      24 of 24 items passed, 1398 s
   PASS  clocks       25 of 25 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 1465 s
         note: survivor 0 (all): rtl/lane_rx.sv:315: bit 0 of a constant inverted in 'CLEAR: begin', in the logic of u_lane0.flush_request
         note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_decoder.u_correct.u_buffer_high.read_enable stuck at 1 ...
   PASS  ir           2 of 2 items passed, 1688 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition is signed off at this content, with the die area goal of
the new limits (21,555 um2 against 21,300 to 22,000) and the lock
compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (square, commit cfe5257)
     - Run 7 (2:1)
   * - Die
     - 144.72 x 144.72 um, 20,943.9 um2
     - 129.60 x 166.32 um, 21,555 um2
   * - Cell area, utilization with SRAMs over the core
     - 9,494.4 um2, 55.9%
     - 9,451.3 um2, 54.12%
   * - Setup, worst (func SS)
     - +34.3 ps
     - +36.2 ps (``xbar_rx_credit`` into ``u_merge.credit_return``)
   * - Hold, worst
     - +2.6 ps
     - +9.4 ps (shift FF, same input)
   * - IR drop (limit 1%)
     - 0.80%
     - 0.90%
   * - Power
     -
     - 79.9 mW
   * - Mutants caught
     - 28 of 30
     - 28 of 30

The flow's own timing of this layout in OpenROAD (``make timing-rx_port``)
read func setup at SS +36.2 ps and func hold at FF +12.1 ps, both the
sign-off's figures. It read shift hold at FF +16.7 ps where the sign-off
read +9.4 ps on the same input: the two sessions took different reference
registers for the scan budgets (``u_lane1.u_release_sync.stage1[4]`` and
``u_merge.stall_debt[6]``), which was not traced further.

The mutant survivor at ``lane_rx.sv:315`` is the one that stood at line
308 before the core-side flush; its line moved with the change.
