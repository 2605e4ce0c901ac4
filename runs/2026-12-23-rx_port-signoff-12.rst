rx_port whole sign-off 12 (decoder buffer margin)
================================================

Run: ``signoff run signoff/rx_port.toml --record -j 7``, started at about 14:26
on a checkout of commit 8052df6 (the RTL of commit 4eceaee, lock compared)
with a copy of the partition built by make at that content (8 threads). It
took 2,272 s. A CI run on a clean clone went on beside it from about its
sixth minute for about nine minutes, until the memory watch stopped it; CI
was run again after the top's sign-off.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 157 s
   PASS  crossings    6 of 6 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  slack        36 of 36 items passed, 467 s
   PASS  power        7 of 7 items passed, 1734 s
   PASS  coverage     3 of 3 items passed, 1922 s
   PASS  bench        20 of 20 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 1959 s
   PASS  gatesim      24 of 24 items passed, 2029 s
   PASS  ir           2 of 2 items passed, 2104 s
   PASS  mutants      2 of 2 items passed, 2143 s
         note: survivor 0 (all): rtl/lane_rx.sv:308: bit 0 of a constant inverted in 'CLEAR: begin', in the logic of u_lane0.flush_request
         note: survivor 14 (all): rtl/port_reset.sv:70: u_port_reset.hold_count[2] stuck at 1
         note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_decoder.u_correct.u_buffer_high.read_enable stuck at 1 ...
         note: survivor 25 (all): rtl/link_merge.sv:360: 'commit_pointer == read_pointer' stuck at 1 ... u_merge.commit_in_order
   PASS  rtl          7 of 7 items passed, 2272 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (commit a58ee8c)
     - Run 12 (commit 8052df6)
   * - Setup, worst
     - +12.9 ps
     - +45.9 ps (func SS)
   * - Hold, worst
     - +10.3 ps
     - +1.9 ps (shift FF)
   * - Die
     - 129.60 x 166.32 um, 21,555 um2
     - 129.60 x 168.48 um, 21,835 um2
   * - Utilization, final layout
     - 54.60%
     - 54.21%
   * - Cell area
     - 9,472.4 um2
     - 9,537.9 um2
   * - Static IR drop (VDD)
     - 0.89%
     - 0.90%
   * - Power
     - 80.1 mW
     - 80.0 mW
   * - Mutants caught (all, control logic)
     - 86.7% (26 of 30), 100% (20 of 20)
     - 86.7% (26 of 30), 100% (20 of 20)
   * - Line and branch coverage
     - 97.3%, 96.6%
     - 97.3%, 96.6%

The four mutant survivors are those of run 10, answered or listed as
before (signoff/pending).

The worst hold path is the shift mode's input cfg_addr[4] into
u_regs.clear_index[4] at FF. The sign-off sets the input's delay to the
arrival of SCAN_CLK at a reference register in u_pfec_a (184 ps), while the
capture register sits behind the cfg_clk branch of the scan clock mux (221
ps). The project's own timing of the same layout (make timing-rx_port)
reads shift FF hold +16.5 ps and func FF hold +13.8 ps with its own input
budgets. The 14.6 ps between the two at shift FF was not traced further. The worst setup path runs from a scan lockup latch
into u_lane2.lane_word[27]; make timing-rx_port reads func SS setup +45.9
ps as well.

The rtl check passed with the note that 1,175 of its 26,595 compare points
rest on 20,000 random cycles rather than a proof (lane FIFO write data and
the Chien search's inverse table among them).
