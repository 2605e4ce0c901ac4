rx_port whole sign-off
======================

Run: ``signoff run signoff/rx_port.toml --record`` on commit c821b14, on the
partition built by make at that commit (8 threads), 3,204 s. It is the
partition's first whole run with the bench passing; earlier runs left the
function checks out (run records rx_port sign-off 1 and 2).

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 430 s
   PASS  lvs          7 of 7 items passed, 765 s
   PASS  slack        36 of 36 items passed, 785 s
   PASS  equiv        6 of 6 items passed, 1431 s
   PASS  coverage     3 of 3 items passed, 2262 s
   FAIL  gatesim      0 of 24 items passed, 2357 s
         fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           %Error: gbn_tx.sv:865: Assertion failed in tb.dut.u_gbn2
   PASS  drc          3 of 3 items passed, 2471 s
   PASS  mutants      2 of 2 items passed, 2693 s
   PASS  power        7 of 7 items passed, 2816 s
   PASS  rtl          7 of 7 items passed, 2867 s
   FAIL  ir           0 of 2 items passed, 3204 s
         fail drop/VDD: 3.0304 % (at most 1), 21.2 mV at u_lane1.u_fifo.u_mem
         fail drop/VSS: 2.3377 % (at most 1), 16.4 mV at u_lane2.u_fifo.u_mem
   SIGNOFF FAIL rx_port (not signed off): 25 passed; failed: gatesim, ir

Figures: setup slack +12.3 ps, hold slack +7.9 ps (worst of both modes and
three corners), power 80.6 mW on the workload, cell area 9,484 um2 in a
core of 19,712 um2, 59,786 cells at synthesis. The figures are in
``runs/signoff.csv``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 2 (97d553b)
     - This run (c821b14)
   * - setup, hold (ps)
     - +50.9, +7.1
     - +12.3, +7.9
   * - structure, crossings, equiv, rtl
     - failed on configuration gaps
     - pass
   * - bench, coverage, mutants
     - not run (bench failing)
     - pass
   * - gatesim
     - not run
     - fail
   * - power, ir
     - not run
     - 80.6 mW; ir fails

Diagnosis
---------

* gatesim: the top's bench runs the partition's netlists under the top's
  RTL, from random starts and from all ones. ``gbn_tx``'s assertion at line
  865 (no send without a TX PCS credit) fires in the first cycles, while its
  synchronized reset is still a random value, before the reset has acted.
  The assertions of the top's units are disabled only by that reset. They
  must stay off until the reset has been seen once; until then every
  gatesim item stands open.
* ir: the worst drop sits at a lane FIFO SRAM on the south edge, 21.2 mV on
  VDD against 7 mV allowed. Each 32x46 SRAM draws 0.6 mW through its M4
  bars, which reach the grid only where the 0.12 um M5 straps cross them,
  and the partition is fed only where the top's M7 straps cross its M6
  straps (power sources committed in ``signoff/rx_port.sources.toml``).
  Wider M5 straps or a macro grid of M5 and M6 over the south band are the
  next step.

Not judged here: the top's use of this partition, which its own whole run
reads through the levels check.
