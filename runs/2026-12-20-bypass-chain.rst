Bypass buffer reads chained into an abandoned packet
====================================================

Runs: a probe of the top-level bench, not committed, that adds 100
seven-symbol bursts a port, four codewords apart, to back-to-back traffic,
in the simulator with the design's assertions on; then
``signoff run signoff/ananke_pcs.toml --only bench`` on commit 425f109 (the
errors run's new trials on the RTL as frozen) and on commit 3915197 (the
fix), and ``--only mutants`` and ``--only coverage`` on both levels at
commit 3915197.

The probe repeated the fault that the bench pass record had left open: 18
crossbar errors on all four ports and four counter mismatches, while the
decoder counters matched what was injected and path A showed no CRC error.
No assertion fired after reset.

.. code-block:: text

   ERROR port 3 crossbar @3311: packet 74 ended after 4 of 9 flits without the error flag
   ERROR port 3 crossbar @3382: head inside open packet 66
   ERROR port 1 crossbar @8347: forwarded head with a bad CRC-H
   ERROR port 2 crossbar @11321: good packet 140 delivered, expected 371
   ERROR @26822: port 0 PACKETS_A 778 + PACKETS_B 175, the crossbar took 952 good packets

Diagnosis
---------

The fault is in ``link_merge``, not in the peer or crossbar models. A trace
of port 3's merge state shows the sequence.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 3292
     - Packet 73's tail is committed. The reads drain 73 right behind path
       B's writes.
   * - 3294
     - Packet 74's head arrives on path B and is written at buffer entry 95.
   * - 3299
     - The last read of 73 runs on into 74's head (``chain_next``).
   * - 3300
     - A burst has turned 74's third flit into a head with a bad CRC-H. Path
       B gives 74 up and the write pointer returns to 95.
   * - 3302
     - ``chain_decide`` reads T-Seq 74 = R_Exp from the SRAM and starts the
       packet with eight flits to read, of which two were ever written.
   * - 3311
     - An old tail in the buffer ends packet 74 after four flits without the
       error flag.
   * - 3320
     - The read pointer passes the write pointer. The buffer then reads as
       full and every later bypass copy is dropped.

``chain_decide`` (``link_merge.sv`` line 511 before the fix) checked a
packet still being written only for its number (``chain_seq ==
b_write_seq``) and never checked that the chained packet was still in the
buffer. A cancelled chain (line 896) also left the stale head as the known
buffer front, which ``drain_start`` would read out a cycle later. The same
fault follows when path B gives the packet up in the ``chain_decide`` cycle
itself.

Fix and check
-------------

Commit 9542067 adds ``chain_present``: the chained packet is committed, or
still being written and not rewound in this cycle. ``chain_decide`` starts
nothing without it, and a cancelled chain without it leaves the front empty.

Commit 425f109 makes the errors run, once its line errors are applied, lose
the bypass copy of a head on every port and then lose or turn into a head the
second or third flit of a packet eight to eleven packets later, eight trials
a port. With the fix in place, three trials meet a packet given up before
the decision and one a packet given up in the decision cycle, one on each
port; without the fix the run fails on all four ports. Run in the simulator
on copies of the RTL, the fix without its front-state half fails the run on
ports 0, 2 and 3, and the fix without its same-cycle terms fails it on
port 1.

.. list-table::
   :header-rows: 1

   * - Run
     - 425f109 (before the fix)
     - 3915197 (fix)
   * - ``errors``
     - FAIL, 14 errors on all four ports
     - PASS
   * - bench runs passed
     - 11 of 12
     - 12 of 12
   * - ``errors`` run, CPU seconds
     - 2.2 (1.8 on commit a3f78fb)
     - 2.4
   * - all runs, CPU seconds (``rtl_simulation_s``)
     - 31.6
     - 28.2 (34.6 on commit a3f78fb)

The totals moved with the machine's load, which other work shared; the
errors run itself grew by about 0.6 s.

.. code-block:: text

   FAIL  bench        31 of 32 items passed, 808 s
           fail run/test=errors: BENCH FAIL (14 errors), after: ERROR port 0 crossbar @5564:
           packet 160 ended after 4 of 8 flits without the error flag

With the fix the probe passes at bursts two, three, four and five codewords
apart and with 150 bursts. At five codewords apart it first failed on
``ACKS_SENT``: an ACK-only packet left in the cycle in which the counters
were read. Commit 3915197 takes the peer's count on both sides of the read;
the check still fails on all four ports with the ACK-only count also
counting INIT packets.

Mutants and coverage on commit 3915197:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``ananke_pcs``
     - 29 of 30 (85% needed)
     - 19 of 20 (70% needed)
     - 98.0%
     - 97.0%
   * - ``rx_port``
     - 26 of 30
     - 17 of 20
     - 97.7%
     - 96.5%

The top's two survivors are a lane FIFO's write clock inverted (20, numbered
19 in the bench pass record) and ``mutant_98``, now at
``link_merge.sv:435``. The partition's seven survivors are not answered
here: 0 (``lane_rx.sv:305``), 14
(``port_reset.sv:46``), 16 (a codeword buffer read enable stuck at 1), 20 (a
lane clock test mux), 91 (``a_behind`` stuck at 1 in the logic of
``stale_a`` at ``link_merge.sv:555``), 94 (``link_check.sv:158``) and 100
(``lane_deskew.sv:118``). With 26 of 30 the partition meets its bar exactly.

Left open
---------

* The link unit bench (``tests/unit/link_tb.sv``) passes with and without the
  fix. It does not reach the chained read of a packet that path B then gives
  up.
* The merge pipeline model still reads the buffer for whole packets only, so
  the chained read is covered by the bench alone.
* The partition's mutant survivors above.
* Within this record's runs, synthesis, layout, gatesim and equivalence were
  not run on the fixed RTL. The partition was then rebuilt with the fix and
  passed them in its fourth whole sign-off run (run record rx_port whole
  sign-off 4).
