ananke_pcs whole sign-off 4
===========================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 6``, started at
09:16 on commit e100a52 with the top built by make at the content of
commit 9a0a024 (8 threads) and the partition that passed its fifth whole
run (run record rx_port whole sign-off 5). It is the top's fourth whole
run. The top's clock report, scan shift and flat timing ran beside it; three
CI runs started beside it were stopped by the memory guard that keeps the
sign-off alive.

What it reported
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  crossings    4 of 4 items passed, 656 s
   OPEN  placement    3 of 4 items passed, 671 s
         error legal: check_placement gave no verdict; ... [open: tool: ...]
   PASS  rtl          7 of 7 items passed, 1107 s
   PASS  grid         7 of 7 items passed, 1356 s
   PASS  lvs          7 of 7 items passed, 1615 s
   PASS  bench        32 of 32 items passed, 3170 s
   PASS  coverage     3 of 3 items passed, 3768 s
   PASS  gatesim      24 of 24 items passed, 3845 s
   PASS  macros       11 of 11 items passed, 5128 s
   PASS  power        19 of 19 items passed, 5479 s
   PASS  mutants      2 of 2 items passed, 7363 s
         note: survivor 20 (all): rtl/sram_32x46_2clk.sv:13: ...
         note: survivor 98 (control): rtl/link_merge.sv:435: ...
   PASS  parasitics   3 of 3 items passed, 7401 s
   PASS  electrical   13 of 13 items passed, 7408 s
   PASS  slack        36 of 36 items passed, 7411 s
   PASS  corners      11 of 11 items passed, 7411 s
   PASS  ir           2 of 2 items passed, 7699 s
   PASS  drc          3 of 3 items passed, 9962 s
   PASS  exceptions   3 of 3 items passed, 12870 s
   FAIL  clocks       5 of 13 items passed, 12870 s
         fail port_skew/func/SS/CORE_CLK: 0.092654 ns (at most 0.044444), u_gbn0.intake_flit[47]$_DFF_P_/CLK at 0.3739, mean 0.4666; 1032 of 2065 port registers over
         fail slew/func/TT: 92.718 ps (at most 60), u_gbn0.holding_flit[254]$_DFF_P_/CLK; 720 of 8765 pins over
         fail port_skew/func/TT/CORE_CLK: 0.073069 ns (at most 0.044444), ...; 935 of 2065 port registers over
         fail port_skew/func/FF/CORE_CLK: 0.063237 ns (at most 0.044444), ...; 604 of 2065 port registers over
         fail port_skew/shift/SS/SCAN_CLK: 0.405 ns (at most 0.2), u_clock_ctrl.cfg_clk_divided$_DFF_P_/CLK at 0.1408, mean 0.5458; 1 of 2163 port registers over
         fail slew/shift/TT: 92.718 ps (at most 60), u_gbn0.holding_flit[254]$_DFF_P_/CLK; 720 of 8765 pins over
         fail port_skew/shift/TT/SCAN_CLK: 0.32933 ns (at most 0.2), ...; 1 of 2163 port registers over
         fail port_skew/shift/FF/SCAN_CLK: 0.29081 ns (at most 0.2), ...; 1 of 2163 port registers over
   PASS  constrained  19 of 19 items passed, 12874 s
   PASS  sdc          37 of 37 items passed, 12878 s
   PASS  routing      6 of 6 items passed, 13524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ananke_pcs (not signed off): 26 passed; failed: clocks; open: placement; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 13,524 s. It is the first whole run of the top that finished, and
the first in which the clocks, constraint and routing checks reported.

The placement item legal stopped once more inside OpenROAD's
check_placement (``624 >= 394`` in its log), as in all three earlier runs;
it stays a ``tool:`` row. The flow's own ``check_placement`` after fill in
the ECO stage passed on the same database.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +4.7 (``xbar_tx_flit[996]`` into ``u_gbn3.intake_flit[228]``)
     - +33.4
   * - func TT
     - +113.3
     - +22.3
   * - func FF
     - +198.2
     - +7.1 (``u_gbn1.intake_flit[244]`` to ``holding_flit[244]``)
   * - shift SS
     - +248.5
     - +33.4
   * - shift TT
     - +474.6
     - +20.5
   * - shift FF
     - +602.7
     - +2.5 (``xbar_rx_credit[1]`` into ``u_port1``)

Static IR drop: 1.06% on VDD and 0.96% on VSS against the top's 2.0% share
(third run: 0.98% on VDD).

Against the third run
---------------------

* Shift hold at FF on ``xbar_rx_credit`` went from -22.4 ps to +2.5 ps:
  the top's registers now take the scan clock through a chain of six
  buffers on the scan leg of the test muxes, balanced to the partitions'
  mean ``SCAN_CLK`` arrival plus 5 ps (run record ananke_pcs shift
  balance).
* Electrical passes: the ECO stage moved the delay cells that drove long
  wires to their loads, or gave them a buffer, and fails on any violation;
  it found none on this layout.
* Func setup at SS went from +5.8 ps to +4.7 ps, now on the crossbar's
  inputs into the intake registers.
* The margins are thin: +2.5 ps of shift hold into port 1 at FF, +4.7 ps of
  func setup at SS.

Clocks, read for the first time at the top
------------------------------------------

* Clock pin slew at TT: 720 of 8,765 clock pins of the top's own trees are
  over 60 ps, worst 92.7 ps at ``u_gbn0.holding_flit[254]``. The flow
  builds the top's trees to 80 ps of slew at SS (flow/ananke_pcs/setup.tcl,
  ``cts_args``), on the reading that this would stay under 60 ps at TT;
  on the routed wires it does not. Which trees and leaves carry the 720
  pins was not read. This needs the trees rebuilt, so it stays open.
* Port skew in func: 1,032 of the 2,065 port registers are more than 5% of
  the period from the mean. The count is that of the intake registers
  (258 a port), which the clock step clocks ahead of the balance chain on
  purpose, so that the crossbar's inputs meet hold without padding that
  costs setup (flow/ananke_pcs/clock.tcl, early intake clock). The
  sign-off lists such registers under ``[[timing.offset]]`` with a reason;
  the configuration has no such entry yet, and none was added after the
  run, since it has not been run.
* Port skew in shift: one register, the ``CFG_CLK`` divider flop, which is
  clocked at the trunk root by design and drives ``cfg_clk_out``; the same
  listing applies.
* Levels is N/A: the check found no hardened block with a GDS and no
  netlist, although the partition's run passed (run record rx_port whole
  sign-off 5). This was not looked into.
