Partial lane resets and the lane FIFO write clock
=================================================

Two checks around the lane FIFO were added on the frozen RTL. A unit bench
of the FIFO memory wrapper now catches the top's surviving mutant that
inverts the write clock, and a new run of the top bench resets only some
lanes of a port just before a periodic marker. The second one fails on the
frozen RTL. The RTL was not changed.

Runs: ``make lane-fifo-mutant`` and ``make bench-partial THREADS=4`` on
commit 0c8c636, both in the four-state simulator, and the same bench code
built with the sign-off's two-state simulator options for a second reading.

The lane FIFO write clock
-------------------------

The top's mutant check in its third whole run (run record ananke_pcs whole
sign-off 3) left survivor 20: ``sram_32x46_2clk.sv:13``, the macro's
``wclk`` inverted in port 1's lane 3. In zero-delay RTL the write pins come
from registers on the rising lane edge and do not move until the next one,
so a write on the falling edge takes the same address and data half a lane
cycle early. The read side only reads a word after its Gray pointer has
crossed, so no top-level run can tell the two apart.

The macro's Liberty view gives 50 ps of setup and hold on the rising
``wclk`` and ``rclk``, and the constraints time the write pins against the
full lane period. Between the hold time after an edge and the setup time
before the next, the pins may hold anything. ``tests/unit/lane_fifo_tb.sv``
drives the wrapper that way: noise on every write and read pin from 50 ps
after each rising edge, and the next value only 50 ps before the next edge,
the latest arrival that timing allows. A word is read two read edges after
its write, as the pointer synchronizer gives, and compared just before the
edge after the read.

.. code-block:: text

   RTL, phase 13%: pass
   mutant, phase 13%: caught, 3000 errors
   RTL, phase 37%: pass
   mutant, phase 37%: caught, 3000 errors
   RTL, phase 77%: pass
   mutant, phase 77%: caught, 3000 errors

The mutant copy is the wrapper with ``.wclk (~write_clk)``, made by the
target from ``rtl/sram_32x46_2clk.sv`` and checked to differ in that line
only. It writes noise on the falling edge, and every word reads back wrong.
The same bench built for the two-state simulator gave the same verdicts at
37%. As a control, a scratch copy of the bench that settles the pins at the
hold time, as the top bench's zero-delay registers do, passes with the
mutant (3000 words, 0 errors), so the kill rests on the late arrival that
the constraints allow.

The sign-off's mutant check runs only the top's bench, so its notes will
still list survivor 20. The kill was not repeated on the sign-off's own
mutant model, the flattened top, in which the wrapper no longer stands as a
module.

Partial lane resets
-------------------

The interface specification (section Lane and codeword format) says that a
lane reset lasts at least 8 lane cycles and that the lane takes a marker
that starts in any word after its reset ends, the first word included. The
design plan (sections Data flow in a partition and Resets) says that a lane
reset drops the port's alignment, flushes the FIFOs of the lanes that are
not in reset, and that the port realigns at the next marker. So when some
lanes are reset while the peer goes on sending, and every lane's next
periodic marker starts in word 1 or later after the reset ends, the port
must align on that marker. The bench allows 100 cycles from the release, as
the align run does.

The ``partial`` run has three rounds. In each, all four ports are aligned,
the peers send packets, and on each port some lanes are reset so that the
release comes just before the first periodic marker of the stream, 4096
codewords after its start. Then every lane is reset and every stream
restarts, which also brings back a port that missed its marker. A round
takes about 236,000 cycles, and the run about 45 s in the four-state
simulator. Marker words below count the word driven on the release edge as
word 1, by physical lane 0 to 3.

.. list-table::
   :header-rows: 1

   * - Round, port
     - Lanes reset, lane cycles
     - Marker words
     - First marker word on a lane not in reset
     - Frozen RTL
     - Proposed change
   * - 1, 0
     - 1000, 8
     - 3 1 2 1
     - 1
     - not aligned
     - aligned, 60 cycles
   * - 1, 1
     - 0010, 8
     - 1 1 2 3
     - 1
     - not aligned
     - aligned, 42
   * - 1, 2
     - 1100, 8
     - 2 3 1 1
     - 2
     - aligned, 30
     - aligned, 30
   * - 1, 3
     - 1000, 8
     - 2 4 2 1
     - 2
     - aligned, 42
     - aligned, 42
   * - 2, 0
     - 1000, 8
     - 4 2 3 2
     - 2
     - aligned, 58
     - aligned, 58
   * - 2, 1
     - 0011, 8
     - 2 2 3 4
     - 3
     - aligned, 41
     - aligned, 41
   * - 2, 2
     - 0100, 8
     - 4 5 3 3
     - 3
     - aligned, 29
     - aligned, 29
   * - 2, 3
     - 1101, 8
     - 2 4 2 1
     - 4
     - aligned, 39
     - aligned, 40
   * - 3, 0
     - 1000, 8
     - 8 6 7 6
     - 6
     - aligned, 60
     - aligned, 60
   * - 3, 1
     - 0010, 40
     - 1 1 2 3
     - 1
     - aligned, 35
     - aligned, 35
   * - 3, 2
     - 0001, 8
     - 2 3 1 1
     - 1
     - not aligned
     - aligned, 53
   * - 3, 3
     - 1000, 16
     - 2 4 2 1
     - 2
     - aligned, 35
     - aligned, 35

On the frozen RTL:

.. code-block:: text

   ERROR @236258: port 0 not aligned 100 cycles after a 8-cycle reset of lanes 1000, markers in words 3 1 2 1
   ERROR @236288: port 1 not aligned 100 cycles after a 8-cycle reset of lanes 0010, markers in words 1 1 2 3
   ERROR @709746: port 2 not aligned 100 cycles after a 8-cycle reset of lanes 0001, markers in words 2 3 1 1
   ERROR @712658: port 0 FIFO_OVERFLOWS (0x148) reads 3, expected 0
   ERROR @712834: port 1 FIFO_OVERFLOWS (0x248) reads 3, expected 0
   ERROR @713010: port 2 FIFO_OVERFLOWS (0x348) reads 2, expected 0
   BENCH FAIL (6 errors)

Every 8-cycle trial in which a lane that is not in reset had its marker in
word 1 missed it. Trials where that marker came in word 2 or later aligned,
and so did the 40-cycle reset with a marker in word 1. The overflow counts
follow from the misses. The twelve runs listed in ``design.json`` pass with
the changed bench in both simulators, with their cycle counts unchanged.

Cause
~~~~~

A scratch copy of ``lane_rx`` with print statements (not kept) showed the
sequence for round 1 on port 0 (times in ns):

.. code-block:: text

   209892.40 u_lane3: lane reset starts (lane side)
   209895.58 u_lane0, u_lane1, u_lane2: flush taken
   209899.85 u_lane0, u_lane1, u_lane2: write_held 1
   209902.33 u_lane3: lane reset ends (lane side)
   209904.81 u_lane1: marker word not written, writes held
   209904.81 u_lane3: marker word written
   209906.05 u_lane0, u_lane1, u_lane2: write_held 0

The reset lane's lock loss drops alignment, and the deskew flushes every
lane that is not in reset. Those lanes take the whole handshake, which here
held their writes for five lane cycles, from about the time the reset ended
at the pin. The first word after the release reached the write stage inside
that window, and the second one in the cycle the window closed. Lane 1
drops the word with the marker-start tag while it keeps its lock, so the
deskew never sees its marker. The other lanes wait at theirs until their
FIFOs overflow, and the port waits for the next marker, 168,960 lane words
later.

Proposed change
~~~~~~~~~~~~~~~

A lane that is neither in reset nor overflowed is flushed on the core side
alone: its reads in flight are dropped and it reads again from its oldest
word not consumed, while its writes go on. The hunt after the alignment loss
discards the older words, as it does now. An overflowed lane and a core
reset still take the handshake. The change adds no crossing. It uses the
lane's overflow flag as the core side already synchronizes it, and it moves
only the read pointer, so the Gray release pointer still steps by one. With
it the partial run passes all twelve trials, and the twelve listed runs pass
with the same cycle counts, 347 flits per 1000 cycles and the same latency
figures, in both simulators. The change and the matching lines of the plan
are not in the repository, because the RTL is frozen.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL
     - With the proposed ``lane_rx`` change
   * - ``make lane-fifo-mutant``
     - RTL passes, mutant caught at 3 phases
     - not run
   * - ``partial`` run
     - FAIL, 3 of 12 trials unaligned, 6 errors, 713,308 cycles
     - pass, 12 of 12, 712,610 cycles
   * - twelve listed bench runs
     - pass
     - pass

The sign-off's own design and bench checks on the changed bench,
``signoff run signoff/ananke_pcs.toml --only lock,design,bench -j 2`` on
commit c575100 (the twelve runs took 14.8 s together):

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        32 of 32 items passed, 404 s

Fix taken back
--------------

The failing run was taken as a reason for an RTL change after the freeze,
and the proposed change was made in ``rtl/lane_rx.sv`` (commit 8f21431): a
lane that is neither in reset nor overflowed was flushed on the core side
alone, its read pointer returned to the oldest word not consumed while its
writes went on. ``make bench-partial`` passed 12 of 12 trials on it, and
both levels' whole sign-off bench checks (the twelve listed runs) passed.

The front end's unit bench then failed four of its runs in CI on a clean
clone (main, overflow, lockloss and duplicate):

.. code-block:: text

   aligned at codeword 4096, time 182667000
   BENCH ERROR at 184445000: codeword 4096 group 2 data differs
   BENCH ERROR at 194222000: path 0 lost block where flit 44 was due
   BENCH FAIL

The unit bench puts decoy markers on two lanes just before the first real
one, which make the deskew flush the lanes during its hunt. The changed
flush read the lanes' unconsumed words again instead of dropping them, and
the port aligned on words that the old flush had dropped. The change was
taken back in the next commit, so the RTL stands as frozen, the partial
run fails on it again, and the case stays in signoff/pending. A fix that
empties the FIFO on the core side by moving the read pointer to the
synchronized write pointer, which would drop the buffered words and keep
the writes going, was not tried.

Not checked
-----------

* The partial run is not in the sign-off's bench check, whose list of runs
  in ``design.json`` is full at twelve, so the sign-off does not see this
  failure.
* The proposed change was run only in the benches above. Its overflow
  branch, where one lane takes the handshake while the others flush on the
  core side, is reached by no run. Crossings, synthesis, equivalence,
  gate-level runs and the mutant checks were not run on it.
* Ports 0 and 2 share one lane clock in the bench, and so do ports 1 and 3,
  so the twelve trials sample few phases between the lane and core clocks.
  The earlier arithmetic model put a miss at about 32% of phases with the
  marker in the second word. None of the four trials here with that marker
  in word 2 (three after 8-cycle resets, one after 16) missed.
* Resets that end after a lane's marker has started were not tried, because
  the specification promises no marker to a lane that is still in reset
  when its marker starts.
