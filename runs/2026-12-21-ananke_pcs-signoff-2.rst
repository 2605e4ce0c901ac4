ananke_pcs whole sign-off 2
===========================

Run: ``signoff run signoff/ananke_pcs.toml --record``, started on commit
9f9f8b2 with the top built by make at the content of commit 930cf24 (8
threads) and the partition of the fourth partition run. It is the top's
second whole run; the first (commit 32ed68f) had not finished its
constraint checks either.

What had reported when this was written
---------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 465 s
   FAIL  crossings    2 of 4 items passed, 845 s
         fail reset/core_rst_n: core_rst_n reaches u_port0.core_rst_n, which is no flip-flop, ...
         fail reset/rx_lane_rst_n: rx_lane_rst_n[0] reaches u_port0.rx_lane_rst_n[0], which is no flip-flop, ...
   PASS  bench        32 of 32 items passed, 1150 s
   PASS  rtl          7 of 7 items passed, 1164 s
   ERROR gatesim      12 of 13 items passed, 1449 s
         error synth/build: the bench does not build: %Error: Verilator threw signal 9. ...
   PASS  mutants      2 of 2 items passed, 1710 s
   PASS  coverage     3 of 3 items passed, 1776 s
   PASS  lvs          7 of 7 items passed, 2027 s
   PASS  grid         7 of 7 items passed, 3491 s
   PASS  parasitics   3 of 3 items passed, 4991 s
   PASS  electrical   13 of 13 items passed, 4992 s
   OPEN  slack        34 of 36 items passed, 4996 s
         fail setup/func/SS: -0.001516 ns (at least 0), xbar_tx_flit[235] to u_gbn0.intake_flit[235]$_DFF_P_/D; 1 of 19205 endpoints miss
         fail hold/shift/FF: -0.006794 ns (at least 0), xbar_rx_credit[3] to u_port3/xbar_rx_credit; 4 of 19199 endpoints miss
   PASS  corners      11 of 11 items passed, 4998 s
   PASS  drc          3 of 3 items passed, 5192 s
   OPEN  placement    3 of 4 items passed, 7796 s
         error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]

Also passed: lock, size, structure and design. The placement item legal
stopped again inside OpenROAD's check_placement (``vector::_M_range_check:
__n (which is 622) >= this->size() (which is 394)`` in its log), as in the
first run, and stays a ``tool:`` row. The run was still in the constraint
audit when this landing was made; power, ir, routing, macros, clocks, sdc,
constrained, exceptions and levels had not reported.

Diagnosis
---------

* electrical passes: the port buffer on ``core_clk`` and the input port nets
  kept from repair removed both of the first run's failures.
* slack is down from -7.4 ps setup and -24.8 ps shift hold to -1.5 ps setup
  (one intake register behind two ``HB1xp67`` hold cells) and -6.8 ps shift
  hold on ``xbar_rx_credit``, whose func setup slack at SS is +7.6 to
  +15.9 ps on the four ports. Padding those four pins for shift hold would
  take most of that, so the window is not closed by padding alone.
* gatesim: the build of the synthesized netlist's bench was killed by the
  kernel for lack of memory while the run built four benches at once
  (``dmesg``: verilator_bin killed at 6.1 GB). The item is an error of the
  machine, not of the design. The same check run alone
  (``--only gatesim,crossings -j 3``, own output folder) passed all 24
  runs on both netlists.
* crossings: the reset scheme wants a flip-flop at the end of each reset
  crossing, and the reset pins of the partitions are macro pins. The
  configuration now gives them an entry judged on its reason (commit
  48e0612); the same separate run passed crossings, 4 of 4.
* The mutant check's notes list two survivors of the top's draw:
  ``link_merge.sv:435`` (pending as mutant_98) and ``sram_32x46_2clk.sv:13``
  (the lane FIFO's write clock inverted in port 1's lane 3).

DRC ran on 328 of the die's 1,638 windows, as the command draws them.

Not done
--------

The run did not finish before the landing, so the top has no verdict.
Neither the partition's nor the top's whole run was repeated after the
pending list and the crossing entries were corrected.
