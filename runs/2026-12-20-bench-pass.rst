Top-level bench passes
======================

Run: ``signoff run signoff/ananke_pcs.toml --only lock,design,bench`` on
commit 2046056, then ``--only coverage,mutants`` on commit c33a768 (the
same RTL and bench). Every one of the twelve runs passes at the bench's default
timing, with the crossbar's first credit four core cycles after the core
reset.

.. code-block:: text

   PASS  design       14 of 14 items passed, 80 s
   figures: bench_port_flits_per_kcycle=347 bench_bypass_latency_cycles=17
            bench_corrected_latency_cycles=94 bench_corr_gate_on_pct_port0=2.71
            bench_retry_gate_on_pct_port0=34.69 bench_root_gate_on_pct_port0=100
            bench_cycles=13666
   PASS  mutants      2 of 2 items passed, 1611 s
   PASS  coverage     3 of 3 items passed, 2156 s

Faults and fixes
----------------

The first bench runs (run record first runs of the top-level bench) failed
every run. Five faults stood behind that:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix (commit)
   * - no flit reaches the crossbar
     - credits granted during the port's 128-cycle start hold were lost
     - the credit count has its own reset, core reset or a stopped port
       (9ee546c)
   * - a marker in a lane's first words after a lane reset is missed
     - the FIFO's write side waited for a flush handshake after its reset
     - the write side follows the flush request, also in its own reset
       (cde8c15)
   * - 345 flits per 1000 cycles
     - the bypass buffer drained whole packets only, so a port never
       returned to the bypass path under load
     - the buffer also drains the packet still being written and hands over
       to cut-through (2fdbcc7)
   * - retry gate open 99.9% with no replay
     - its enable followed the transmitter's backlog
     - the gate opens for each replay-buffer read (47dc6d5)
   * - ``replay`` and ``resets`` failed
     - the bench wanted ACK-only packets at 128 cycles where the register's
       floor is 1024, and an error tail on a packet whose blocks had all
       reached the pins before the lane reset
     - the bench follows the interface specification (2046056)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First runs (a570b2b)
     - ``+grant_delay=200`` (0de1728)
     - This run
     - Limit
   * - runs passed
     - 0 of 12
     - 10 of 12
     - 12 of 12
     -
   * - lowest port, flits per 1000 cycles
     - none delivered
     - 345
     - 347
     - 347 or more
   * - bypass latency (cycles)
     -
     - 17
     - 17
     - 21
   * - corrected latency (cycles)
     -
     - 94
     - 94
     - 100
   * - retry gate clock-on fraction
     -
     - 99.9%
     - 34.7%
     -

The mutant check left six survivors within its bars. Four sharper bench
checks followed (commits c01655c to 1390e55, rebased here as the four
commits before 6271db9), each seen to fail with its survivor switched on in
the sign-off's own mutant model and to pass without it:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run saw it
     - Check added
   * - 22, the partition's cfg reset synchronizer output inverted
     - no run disabled port 0
     - the ``resets`` run disables ports 0 and 2 together
   * - 30, a counter read address bit
     - no run read BYPASS_DROPS
     - the ``align`` run expects BYPASS_DROPS = 0 at each loss of alignment
   * - 110, ``owner == OWN_NONE`` stuck at 0 in ``b_live``
     - only latency changed, and the bench only printed it
     - ``latency`` and ``workload`` fail beyond the plan's limits (22 cycles
       against 21 with the mutant)
   * - 25, one comparison in the Chien search's inverse table
     - port 3 saw about three seven-error codewords
     - the ``workload`` run adds 128 seven-symbol bursts a port on the idle
       line

Survivor 19 (a lane FIFO's write clock inverted) stores the same word at the
same address half a lane cycle early, which the core side reads only after
the next rising edge and the pointer synchronizer, so it changes no output.
Survivor 98 (``link_merge.sv:429``) needs a peer that sends a packet without
a tail and stays open. The twelve runs then took 36.7 s together, against
the 40 s budget. While working on survivor 25 a heavier error load (100
seven-symbol codewords a port, four codewords apart) gave 49 crossbar
errors; that stimulus is not in the bench and the fault is listed as open.
Not run here: the bench on the netlists (gatesim), which the whole sign-off
runs, and the mutant check again on the sharper bench.
