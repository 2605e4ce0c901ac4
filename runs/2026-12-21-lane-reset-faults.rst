Two faults around a loss of lane alignment
==========================================

Runs: the top-level bench built from ``design.json`` in the simulator's
Verilator build, each of the twelve runs once, on the RTL of commit 88d5317
(the align run's new trials on the frozen RTL) and on the RTL of commit
b560e06 (both fixes). The sign-off's own bench, gate-level and mutant
checks on the fixed RTL are recorded in the whole sign-off runs that follow.

The align run gained two stimuli. The first cuts a bypass copy short: the
bypass head of packet k is lost, the tail of packet k + 2 becomes an idle
group that path B drops without a lost block, so its bypass copy meets the
good head of packet k + 3, and one lane is reset 8 cycles after that head
reaches the pins. Every packet open at the crossbar must be closed within
150 cycles. The second resets all four lanes of ports 0 and 3 for 8 or 40
lane cycles, timed on the port's own lane clock, and restarts the peer so
that the marker begins in the first or second word after the reset. The
port must align within 100 cycles.

.. code-block:: text

   ERROR @6834: port 2 packet left open while its lanes are down
   @13118: port 0 lanes reset for 8 lane cycles, marker in word 1: not aligned
   ERROR @15556: port 3 not aligned 100 cycles after a 8-cycle reset of its lanes, marker in word 1
   ERROR @17682: port 0 FIFO_OVERFLOWS (0x148) reads 2, expected 0
   BENCH FAIL (5 errors)

Path A's lost block
-------------------

On port 2 the alignment loss reached ``rs_correct`` between two codewords
(``write_active`` low), so no codeword was cut short and no lost event
started. Path A had just forwarded the head of T-Seq 97, which ended the
last whole codeword. The crossbar held that packet open from cycle 6764
until the port realigned, then took bodies of the restarted stream into it
and closed it with an error tail at cycle 7164. Path B was closed as the
link protocol asks. ``rs_correct`` now starts a lost event for an alignment
loss whether or not a codeword is being written. It is issued after the
codewords already stored, as before.

The lane flush
--------------

A lane reset drops the lane's lock, and the deskew answers the lock loss
with a flush of all four FIFOs. The flush handshake crosses to the lane
clock and back and takes about 16 lane cycles, so after an 8-cycle reset
``write_held`` was still high when the lanes locked. The marker's first
word, which carries the marker-start tag, was never written, while
``lane_locked`` was set. The other lanes waited at their markers until
their FIFOs overflowed, and the port stayed unaligned until the next marker,
168,960 lane words later. A lane in reset now starts no flush on the
request, because its reset clears both FIFO pointers already. A flush that
began before the reset still runs to its end.

A reading of the two changes afterwards (no simulation) found the fix to
``rs_correct`` sound, and one case that the ``lane_rx`` change leaves open
and that was there before it. The lanes of a port that are not in reset
still take the whole flush handshake, which holds their writes for about 6
to 9 lane cycles. If only some lanes are reset while the peer keeps sending,
and the reset ends within about two words of a periodic marker, those lanes
drop the marker's first word and the port waits a marker period. A model of
the synchronizer timing (arithmetic only) put it at about 96% of clock
phases with the marker in the first word and 32% in the second. The bench
resets all four lanes and restarts the peer, so it does not reach this case.
It stands in signoff/pending.

The earlier report of a 40-cycle miss on port 3, seen once in a probe
outside the bench, did not recur in 192 trials of the new stimulus on all
four ports. A marker that starts three words before the reset ends gives the
same symptom, so the probe's timing is the likely cause, but its code was not
kept and this was not proved.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - align run
     - other eleven runs
     - align cycles
   * - commit 88d5317
     - FAIL, 5 errors
     - pass
     - 17,980
   * - commit b560e06
     - pass, all ten reset trials aligned
     - pass
     - 18,252

The align run grew from 7,662 cycles to 18,252. The workload run still
reports 36,162 cycles and 347 flits per 1000 cycles on every port.

Not checked here: gate-level runs and the mutant check with the longer
align run, and the bench's total time under the sign-off's 40-second
bound. The earlier argument for the partition's surviving flush mutant
(run record rx_port mutant survivors) rested on the flush always ending
inside an 8-cycle reset, which this run shows to be wrong. With the fix the
flush no longer starts in a lane that is in reset, so that argument does
not carry over and the survivor is judged again in the next runs.
