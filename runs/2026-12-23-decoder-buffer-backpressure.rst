Decoder buffer overflow under crossbar backpressure
===================================================

With a crossbar that held back its credit returns, ``rs_correct`` dropped
codewords on a full codeword buffer. On a clean line the dropped codeword
showed on path A as CRC-H errors that were never on the line, and with
correctable errors CW_CORRECTED came out one short. Commits 87f9892,
297e740 and 80a38d0 add the ``backpressure`` runs to the top bench and
``make fault-tests``. Commit 4eceaee changes ``link_merge`` and
``rs_correct``.

Cause
-----

The give-up flag was set at 6 free entries of 128, about 8 cycles of line
writes at 0.76 entries a cycle. ``link_merge`` gave a waiting head up only
in a cycle in which path B and the bypass buffer showed nothing
(``a_quiet``), so while they forwarded R_Exp the head went on waiting and
the line went on writing. Once the flag was set for long, each head that
came in a busy cycle stalled the decoder again for its wait and for the
skid entries behind it, and the fill crept up to 128.

Fix
---

* A head left undecided in a cycle in which the flag shows is dropped in
  that cycle, whatever it waits for. The pipeline model of the link protocol
  and the Python reference model already gave up in that way.
* ``BACKLOG_MARGIN`` is 17, derived in the link protocol specification
  (Path A) from one entry a cycle over the flag register, path A's four
  front and skid entries (two cycles for one with a loss marker), the stall
  register and the start of the next errored codeword's error list, plus
  the write in the cycle that the reads resume.

Runs
----

The eight ``backpressure`` runs (300 packets back to back on every port,
REPLAY_TIMEOUT 1024, each kind on all four ports). Largest codeword buffer
fill of the four ports, and the ports with dropped codewords:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit 80a38d0: CW_DROPPED by port, largest fill
     - Commit 4eceaee: CW_DROPPED, largest fill
   * - stall_1 (16 to 24 credits, returns 1 to 20 cycles late, stalls of 100 to 1,500 cycles)
     - 1, 0, 0, 0; 128
     - 0; 114
   * - stall_3
     - 0, 2, 2, 0; 128
     - 0; 114
   * - tail_3 (returns only after the tail)
     - 0, 5, 1, 0; 128
     - 0; 114
   * - clear_3 (stalls of 50 to 400 cycles while the counters are cleared)
     - 0, 1, 2, 0; 128
     - 0; 114
   * - errors_2 (1 to 7 symbol errors in one codeword of every 1 to 4)
     - 0, 2, 0, 0; 128 (CW_CORRECTED 652 for 653)
     - 0; 115
   * - errors_3
     - 0, 2, 1, 0; 128
     - 0; 114
   * - steady_2 (16 credits, returns 3 to 12 cycles late, no stall)
     - 0, 2, 0, 0; 128
     - 0; 114
   * - steady_3
     - 0, 0, 1, 0; 128
     - 0; 114

Failing lines on commit 80a38d0::

    ERROR @98257: port 0 CW_DROPPED (0x114) reads 1, expected 0
    ERROR @98293: port 0 CRCH_ERRORS_A (0x120) reads 1, expected 0
    ERROR @109965: port 1 CW_DROPPED (0x214) reads 5, expected 0
    ERROR @135687: port 1 CW_CORRECTED (0x208) reads 652, expected 653

The fill stays 4 entries above the flag's threshold of 111 at most, well
inside the derived 17. On commit 4eceaee:

* ``make fault-tests``: 17 of 17 pass.
* ``make fault-tests-link``: 11 of 11 pass, with no give-up.
* ``make fault-sweep-link``: 45 runs. No give-up is made while path B's
  copy of the same packet is arriving. The three runs with 16 credits held
  and a full feed replay 2, 2 and 1 times (2, 2 and 0 on commit 65367d7,
  run record path A whole copies), and no other run replays.
* ``make fault-test-held16`` still fails with 2 replays (300 flits) in 30
  packets (signoff/pending).

What is left
------------

The steady runs pass, but ports replay 0 to 12 times in 300 packets. Every
head needs 16 credits, and short packets come faster than a window of 16
credits returned 3 to 12 cycles late comes back, so path A gives heads up.
This is the 16-credit limit of signoff/pending (path_a_held_credits), not a
loss of data. The stall, tail and errors runs replay 15 to 65 times a port
on both commits, since a crossbar that returns nothing for 1,500 cycles
fills the bypass buffer and the codeword buffer in turn.

The counters in ``clear_3`` are read and then cleared about 12 cycles
later. An event between the two is not counted by the bench, which can hide
a fault but not fail a good design.
