Path A: whole copies in the bypass buffer and the decoder's fill
================================================================

The last open case of the slowly fed packet fault: with a crossbar that
holds its credits while a packet is open, path A gave up heads and the
sender replayed. Commit 65367d7 changes ``link_merge`` and ``rs_correct``;
commit a15b181 adds the sweep below.

What the give-ups were
----------------------

``link_pair_tb`` now counts path A's give-ups at the receiving port and
those made while path B's copy of the same packet is still arriving
(forwarded cut-through, read behind its writes, or being written into the
bypass buffer). For the figures before the change, the RTL of commit
e22b0c4 was copied to a scratch folder and given the same ``give_up``
signal in ``link_merge``, with nothing else changed.

On that RTL no give-up in the sweep was made while path B's copy was
arriving. The give-ups were of two kinds: heads that waited behind a copy
that the bypass buffer already held whole and good (which goes out in any
case, so the give-up cost nothing but decoder spare), and heads of which
path A held the only copy, waiting for credits once the spare had been used
up behind the first kind. Only the second kind cost replays. The spare was
also read from an estimate that counted a quarter of a cycle of catch-up for
each cycle that the decoder ran, against about 0.31 measured from the line
rate.

With the transmitter of before commit 7ed4dd6 (each crossbar flit sent as
it came), the slow-feed run made two give-ups while path B's copy was still
arriving (T-Seq 0 and 18) and failed on the new count, as well as on its
2 replays.

The change
----------

* ``link_merge`` records each packet whose tail commits in the bypass
  buffer, if it lies within 16 of R_Exp and above every packet committed
  since the buffer last held none. A path A head of a recorded packet is
  dropped at once as stale. The record is cleared as R_Exp passes each
  number and on a flush.
* ``rs_correct`` registers a flag when 6 or fewer of its 128 codeword
  buffer entries are free, and path A gives up on that flag in place of the
  estimate.

A first version recorded every commit. The link unit bench's
``bypass_stale_drop`` then never delivered: a replayed copy of R_Exp was
committed behind a higher packet, path A's copy was dropped against it, and
the buffer's front waited for R_Exp for ever. The order condition fixed it.

Runs
----

``make fault-sweep-link`` (45 runs, 40% of codewords with 1 to 7 symbol
errors, 30 packets of 15 flits). Only the runs with a replay or a give-up
on either RTL are listed; the other 36 had neither on both.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit e22b0c4 (replays, give-ups)
     - Commit 65367d7 (replays, give-ups)
   * - 16 held, full, seeds 1, 2, 3
     - 3, 14; 3, 9; 2, 9
     - 2, 2; 2, 2; 0, 0
   * - 20 held, full, seeds 1, 2, 3
     - 1, 13; 2, 13; 2, 11
     - 0, 0 in each
   * - 24 held, full, seeds 1, 2, 3
     - 0, 2; 0, 7; 0, 6
     - 0, 0 in each

No run on either RTL gave up a head while path B's copy of the same packet
was still arriving. The three runs with 20 credits held joined
``make fault-tests-link`` (in CI): they fail on commit e22b0c4 and pass.

The run with 16 credits held, seed 1, is ``make fault-test-held16``, which
still fails (signoff/pending): both give-ups are of heads that path A alone
held, waiting for the refill of 16 credits with the codeword buffer at 122
entries or more. A packet that path A forwards leaves at the decoder's rate
of one entry a cycle (about 32 cycles for 15 flits) and then waits for the
refill, so while path A forwards, the port takes fewer packets than the line
brings under this crossbar.

In the link unit bench, ``merge_tail_head`` had reached its case (path A's
head waiting for the bypass buffer's tail of the same packet) through a
whole copy in the buffer, which is now dropped at once, and it failed on
the flag that the case was reached. It now reaches the case through path
B's cut-through tail, with path A 8 slots behind; on a copy of
``link_merge`` that compares T-Seq with R_Exp one cycle late it fails
(packet 0 delivered twice), and it passes on commit 65367d7. The other 24
tests of the bench pass.
