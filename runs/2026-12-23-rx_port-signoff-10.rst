rx_port whole sign-off 10 (path A's whole-copy record)
======================================================

Run: ``signoff run signoff/rx_port.toml --record -j 7``, started at about 03:54
on a checkout of commit a58ee8c (the RTL of commit 65367d7, lock compared)
with a copy of the partition built by make at that content (8 threads). It
took 2,542 s beside the top's build and its own checks. A run at commit
e22b0c4 was started at 03:24 and stopped after its first checks, when the
RTL change of commit 65367d7 made it moot; its verdict was not used.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  crossings    6 of 6 items passed, 650 s
   PASS  electrical   13 of 13 items passed, 1080 s
   PASS  slack        36 of 36 items passed, 1081 s
   PASS  bench        20 of 20 items passed, 1824 s
   PASS  coverage     3 of 3 items passed, 2001 s
   PASS  equiv        6 of 6 items passed, 2097 s
   PASS  power        7 of 7 items passed, 2301 s
   PASS  gatesim      24 of 24 items passed, 2341 s
   PASS  drc          3 of 3 items passed, 2343 s
   PASS  mutants      2 of 2 items passed, 2460 s
         note: survivor 0 (all): rtl/lane_rx.sv:308: bit 0 of a constant inverted in 'CLEAR: begin', in the logic of u_lane0.flush_request
         note: survivor 14 (all): rtl/port_reset.sv:70: u_port_reset.hold_count[2] stuck at 1
         note: survivor 16 (all): rtl/sram_128x64_1r1w.sv:12: u_decoder.u_correct.u_buffer_high.read_enable stuck at 1 ...
         note: survivor 25 (all): rtl/link_merge.sv:360: 'commit_pointer == read_pointer' stuck at 1 ... u_merge.commit_in_order
   PASS  ir           2 of 2 items passed, 2542 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rx_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (commit 849a89e)
     - Run 10 (commit a58ee8c)
   * - Setup, worst
     - +27.7 ps
     - +12.9 ps
   * - Hold, worst
     - +6.7 ps
     - +10.3 ps
   * - Utilization, final layout
     - 54.68%
     - 54.60%
   * - Cell area
     - 
     - 9,472.4 um2
   * - Static IR drop (VDD)
     - 0.90%
     - 0.89%
   * - Power
     - 79.9 mW
     - 80.1 mW
   * - Mutants caught (all, control logic)
     - 90%, 100%
     - 86.7% (26 of 30, bar 85%), 100% (20 of 20)
   * - Line and branch coverage
     - 97.3%, 96.3%
     - 97.3%, 96.6%

The new survivor, link_merge.sv:360, lies in the new record of whole
copies: with the test stuck at 1, a copy committed behind a higher number
is recorded, which the top bench never brings about. The link unit bench's
``bypass_stale_drop`` does, and fails on a copy with the mutant (make
mutant-kill-link_merge_360, commit e13efe7). The other three are as in run 9
(signoff/pending).

The rtl check (the synthesized netlist against the RTL) passed with the
note that 1,177 of its 26,595 compare points rest on 20,000 random cycles
rather than a proof (lane FIFO write data and the Chien search's inverse
table among them).

The figures that this run wrote to runs/signoff.csv were lost: the
checkout's files were reset to its commit before they were copied. The run
was therefore repeated on the same content, after the top's ninth run had
read this one (run 11, ``signoff run signoff/rx_port.toml --record -j 8``
on a checkout of commit 87a0fd5, the same RTL and GDS, 2,200 s beside the
partition's own timing runs). It passed the same 28 checks with the same figures: setup +12.9
ps (func SS, xbar_rx_credit into u_merge.credit_return), hold +10.3 ps
(shift FF, cfg_wdata[0] into u_regs.port_enable), mutants 26 of 30 and 20
of 20 with the same four survivors, lines 97.3% and branches 96.6%. Its
figures are the partition's rows of runs/signoff.csv.

The project's own timing of the same layout (make timing-rx_port): func SS
setup +12.9 ps, hold +12.7 ps at func FF and +16.5 ps at shift FF.
