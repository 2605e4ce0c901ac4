Interface limits on the repaired RTL
====================================

Three limits of the interface specification were measured or derived on the
RTL with its four repairs: the crossbar receive credit count of 8 bits, a
port reset that restarts on every enable, packets sent to ``pcs_tx_*`` only
once whole, and the cfg reset port changed only on edges that raise
``CFG_CLK``. They are the smallest transmit PCS buffer, the shortest lane
reset, and the largest lane skew. The runs were made on the repairs before
they were committed (commits cab0939 to 55bdea7, with the intake wait of
the replay start already in).

The bench changed in three places for this record. The peer model takes
``+pcs_depth=N``, the number of flits its transmit PCS buffers and grants
after a reset (8 by default). The ``workload`` run counts the flits on
``pcs_tx_valid`` of each port over the same 9,000-cycle window as the
receive figure, prints the lowest port's rate, and fails below 347 flits
per 1000 cycles. The partial run's 8-cycle lane resets became 16 cycles.

Transmit PCS buffer
-------------------

Runs: ``+test=workload +pcs_depth=N`` for N = 1, 2, 3, 4 and the default
8, in the four-state simulator on the repaired RTL, and again in a
Verilator build of the bench (the sign-off's simulator, two-state) on the
repaired RTL and on the RTL of commit 243f09e. The peer model's transmit
PCS takes one flit in 2.88 cycles and returns each credit in the cycle its
flit goes to the line.

.. code-block:: text

   port 0 sent 1041 flits to the transmit PCS in 9000 cycles
   transmit flits per 1000 cycles, lowest port: 115 (transmit PCS buffer of 1 flits)
   ERROR @11851: a port sent 115 flits per 1000 cycles to the transmit PCS, the line carries 347
   BENCH FAIL (1 errors)

.. list-table::
   :header-rows: 1

   * - Buffer (flits)
     - Repaired RTL, four-state (flits in 9,000 cycles, lowest port)
     - Repaired RTL, Verilator
     - Commit 243f09e, Verilator
   * - 1
     - 1,041 (115 per 1000), fail
     - 115, fail
     - 115, fail
   * - 2
     - 2,083 (231), fail
     - 231, fail
     - 231, fail
   * - 3
     - 3,125 (347), pass
     - 347, pass
     - 347, pass
   * - 4
     - 3,125 (347), pass
     - 347, pass
     - 347, pass
   * - 8
     - 3,125 (347), pass
     - 347, pass
     - 347, pass

A buffer of 3 flits is the smallest that sustains the line rate. With one
flit the credit loop took 8.64 cycles a flit, three periods of the line.
Reading ``gbn_tx`` gives seven of those cycles from a credit pulse at the
pin to the flit it allows on ``pcs_tx_valid`` (input register, credit count,
two SRAM read stages, two CRC-P cycles and the output register). This was
not measured on its own. The repair that sends a packet only once whole left
these figures unchanged, because under load every data flit was already read
back from the replay buffer. The receive figure stayed at 347 at every depth,
and the retry gate's clock-on fraction at 34.69%.

Partial lane resets
-------------------

Run: ``make bench-partial THREADS=4`` with ``PARTIAL_RTL_DIR`` naming the
repaired copy, 712,545 cycles in 37 s, and the same run with the 8-cycle resets of
commit 243f09e's bench as a control.

.. list-table::
   :header-rows: 1

   * - Round, port
     - Lanes reset
     - Marker words
     - 16-cycle resets (40 for round 3, port 1)
     - 8-cycle resets (40 and 16 as before)
   * - 1, 0
     - 1000
     - 3 1 2 1
     - aligned, 59 cycles
     - not aligned
   * - 1, 1
     - 0010
     - 1 1 2 3
     - aligned, 41
     - not aligned
   * - 1, 2
     - 1100
     - 2 3 1 1
     - aligned, 29
     - aligned, 29
   * - 1, 3
     - 1000
     - 2 4 2 1
     - aligned, 41
     - aligned, 41
   * - 2, 0
     - 1000
     - 4 2 3 2
     - aligned, 58
     - aligned, 58
   * - 2, 1
     - 0011
     - 2 2 3 4
     - aligned, 40
     - aligned, 40
   * - 2, 2
     - 0100
     - 4 5 3 3
     - aligned, 30
     - aligned, 30
   * - 2, 3
     - 1101
     - 2 4 2 1
     - aligned, 39
     - aligned, 38
   * - 3, 0
     - 1000
     - 8 6 7 6
     - aligned, 59
     - aligned, 59
   * - 3, 1
     - 0010
     - 1 1 2 3
     - aligned, 35
     - aligned, 35
   * - 3, 2
     - 0001
     - 2 3 1 1
     - aligned, 52
     - not aligned
   * - 3, 3
     - 1000
     - 2 4 2 1
     - aligned, 35
     - aligned, 35

The 16-cycle run ended in BENCH PASS. The control failed as on the frozen
RTL, with FIFO_OVERFLOWS of 3, 3 and 2 on the ports that missed their
marker, because the repairs do not touch the front end. The flush handshake
of the lanes that are not in reset held their writes from about 6 to 11
lane cycles after the reset lane's own reset began (trace in run record partial lane resets
and the lane FIFO write clock), so a reset of 16 lane cycles ends after it,
and the interface specification now gives 16 cycles as the shortest lane
reset.

Lane skew
---------

Runs: the front end's unit bench, ``+test=overflow +trail=T +seed=S`` for
T = 20 to 25 and S = 1 to 4, in the four-state simulator on the repaired
RTL (the front end is unchanged). In that run lane 3 first trails by 45
words, which must overflow, and is then set to trail by T words. Each lane
also starts with a random delay of 0 to 31 bits, so the skew is T words
plus or minus those bits.

.. list-table::
   :header-rows: 1

   * - T (words)
     - Seeds passed
     - Failing skews
   * - 20, 21, 22
     - 4 of 4
     -
   * - 23
     - 2 of 4
     - 23 words and 28 bits, 23 words and 30 bits
   * - 24, 25
     - 0 of 4
     - every seed

Each failure is an overflow of the earliest lane's FIFO just after the port
aligns (``1 align_lost pulses, expected 0``). A skew of exactly 23 words
passed at the bench's clock phases. The bound in the interface
specification, 22 words, comes from reading ``lane_rx`` and
``lane_deskew``: the earliest lane's 32-word FIFO must hold every word
until its write side sees the first release, at most 8.5 lane cycles after
the latest lane's marker is written, and the lane clocks' phase adds up to
one word. The 8.5 cycles were derived, not measured at every phase.

What failed or was not checked
------------------------------

* The ``credits`` run of the bench fails on the repaired RTL in the Verilator
  build (four errors, every port not drained after 12,000 cycles, no flit
  reached the crossbar model) and passes on commit 243f09e in the same
  build, and on both in the four-state simulator. The run grants exactly 16
  crossbar credits after reset. ``CONTROL`` bit 0 lives on ``CFG_CLK`` and
  takes its reset value only once the cfg reset acts on running ``CFG_CLK``
  edges, several core cycles after ``core_rst_n`` rises. A port whose enable
  starts at 0 goes from its start reset to its stop state and holds the
  credit count in reset, so the first grants are lost and a head never has
  16. With random start values (``+verilator+rand+reset+2``) seeds 1, 3 and 4
  failed and 2, 5 and 6 passed, and with all ones the run passed. This breaks
  the rule in the interface specification that a port counts the crossbar's
  grants from the fourth core cycle after the core reset. Commit 5b9d2dd
  repairs it: the start reset reads the enable from its 12th cycle on. The
  run then passed from 4 of 4 random start values in the four-state
  simulator (``--two-state=random`` on the top), where the RTL before that
  commit failed 4 of 4; the Verilator build was not run again here.
* The other eleven listed runs pass on the repaired RTL in the Verilator
  build, with 347 flits per 1000 cycles and latencies of 17 and 94 cycles.
* No sign-off check, gate-level run or mutant run was made on the repaired
  RTL or on the changed bench.
