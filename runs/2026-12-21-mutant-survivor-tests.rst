Mutant survivor tests and proof
===============================

Runs: ``make unit-tests`` and then ``make mutant-checks`` on commit de48496,
from an empty build folder, one make job. The first took 10.7 s and the
second 44.7 s. The RTL was not changed. Three survivors of the sign-off's
mutant check were open: 98 of the top's draw (``link_merge.sv:435``), and 0
(``lane_rx.sv:308``) and 16 (``sram_128x64_1r1w.sv:12``) of the partition's. Both targets ran again
with the same results on commit 1a99178, which changed only a comment in
the miter.

.. code-block:: text

   unit: 17 passed, 0 failed
   TEST lost_meets_close FAIL: delivered 26, from A 2, from B 24, error tails 2, ...
   BENCH FAIL: 1 tests failed
   link_merge_435: killed by link/all
   read enable held at 1: Networks are equivalent.  Time =     9.90 sec
   read enable held at 0: Networks are not equivalent. Output 0 of miter
     "build/formal/read_enable_held_0" was asserted in frame 47. Time =    13.91 sec

Lost block at a pending close
-----------------------------

Mutant 98 inverts ``owner_next == OWN_B`` at path B's lost block, but only
where it sets ``close_pending_next``. A lost block then sets a pending close
when path B forwards nothing and some other flit or an error tail goes out,
and sets none when it breaks a copy that path B forwards with a flit out.
The top bench never brings a lost block to a pending close.

The expected outcome comes from the link protocol specification, which the
interface specification names for the merge. A copy that the bypass buffer
reads behind path B's writes and that meets a new head is closed at the
crossbar with one error tail if its head has gone out (section Path B). An
alignment loss reaches path B as a lost block after the blocks already in
its pipeline (section Receiver). A packet is a head, bodies and a tail, so
no flit may leave outside one (interface specification, sections Flit format
and Credit interfaces).

The link unit bench gained the run ``lost_meets_close``. Path B's copy of
packet 0 is damaged, so later copies wait in the bypass buffer and are then
drained behind path B's writes. Path B never shows the tail of packet *cut*,
the next head ends that copy, and the lanes lose alignment one cycle after
that head. When the head comes in a cycle in which the buffer sends a flit,
the error tail waits a cycle and the lost block arrives in the cycle of the
pending close. The run sweeps the path A lag (60 and 80 cycles), the packet
length (3 to 15), the cut packet (2 to 20) and the head's cycle (two
phases), and fails if no trial reaches that cycle. In each trial that does,
packet *cut* must be closed with the error flag and then delivered whole, with
two error tails in all (the buffer's copy, and path A's copy of the next
packet that the loss cut short).

.. list-table::
   :header-rows: 1

   * - RTL
     - Trials
     - Lost block at a pending close
     - Failed trials
     - First error
   * - RTL of commit de48496
     - 988
     - 49
     - 0
     - 
   * - with ``tests/cases/mutants/link_merge_435.patch``
     - 988
     - 49
     - 49
     - ``body or tail outside a packet`` (a third error tail)

The other 24 scenarios of the link bench pass on the mutant. The run also
passes in Verilator on the RTL, with the same 49 trials.

Codeword buffer read enable
---------------------------

Survivor 16 holds ``ren_in`` of the low codeword buffer macro in
``rs_correct`` at 1. ``tests/formal/rs_correct_read_miter.sv`` compares two
copies of ``rs_correct``, the RTL and the mutant, on the same inputs. Yosys
cuts each copy at both macro instances (``expose -evert``), and the miter
models the macros at their pins. The proof is ABC's ``dprove`` on the
miter's AIGER, which found no failure in 46 frames of bounded model checking
and then proved the property with an inductive invariant of 965 clauses,
which it verified.

What was proved is that every output of ``rs_correct`` is equal in the two
copies in every cycle, with these assumptions:

* Every input is free in every cycle, the reset included. The unit's own
  assertions on its inputs were removed, so inputs that break them are
  included.
* All registers of both copies start at zero. Values that the reading
  leaves undefined are free inputs.
* A read returns one free word for each macro and cycle, the same in both
  copies. A macro's output after a cycle without a read is a free value for
  each copy and macro. The miter asserts, and the proof covers, that both
  copies write the same words to the same addresses and read the same
  address whenever either reads, so the common word stands for the same
  memory word. This holds for macros whose contents are the same at the
  start.

The same miter with the pin held at 0 instead is found to differ in frame
47. ``make mutant-proofs``
runs both and fails unless the first is proved and the second differs, so a
miter that can no longer fail is seen. An undecided result or a time-out
fails it.

Lane FIFO flush
---------------

Survivor 0 moves the fall of a lane FIFO flush request from CLEAR to
RELEASE, one core cycle later. A lane that is not in reset then resumes its
writes up to one lane cycle later after a flush that another lane started.
The interface specification states no cycle at which such a lane resumes,
and no bound on the words it loses (section Lane and codeword format speaks
only of the lane that was reset). We wrote no test for it.

A probe, not part of any bench, drove one ``lane_rx`` to lock and gave it a
one-cycle flush from the core side at 13 lane clock phases. The RTL held 5
lane words every time and resumed 10.8 to 12.0 ns after the flush. With the
mutant in a scratch copy, 8 of the 13 phases held 6 words and resumed
1.24 ns later. A specified bound of 5 words would make a test that kills the
mutant in most phases.

Unit benches in make
--------------------

``make unit-tests`` runs all 17 runs of the six benches in ``tests/unit`` and
ends with a ``unit: N passed, N failed`` line. It took 10.7 s on one job, and
3.8 s with ``make -j4``. CI runs it and ``make mutant-checks``.

The checks were seen to fail on bad inputs:

* the decoder's reference run pointed at a missing folder:
  ``unit: 16 passed, 1 failed``,
* a mutant patch that changes only a comment:
  ``comment_only: survives link/all``,
* a mutant patch that does not compile:
  ``broken: link/all did not run to its end``,
* the read enable held at 0, as above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - 98, ``link_merge.sv:435``
     - no run catches it
     - killed by the link unit bench's ``lost_meets_close`` (``make mutant-kills``)
   * - 16, ``sram_128x64_1r1w.sv:12``
     - argued equivalent by reading
     - proved equivalent at ``rs_correct``'s pins (``make mutant-proofs``)
   * - 0, ``lane_rx.sv:308``
     - no check
     - no check, the specification states no resume cycle

Not checked
-----------

* The sign-off's mutant check runs only the top's bench, so its notes will
  still list survivors 98, 0 and 16. It was not run again.
* The bench reaches the case at ``link_check``'s inputs, with the lost block
  one cycle after a head, off the line's 2.88-cycle slots. That stands for an
  alignment loss. Whether the post-FEC path can give that timing was not
  simulated.
* The mutant's other effect, no pending close when a lost block breaks a
  copy that path B forwards with a flit out, needs a flit and a lost block in
  one cycle. The bench's path driver gives one or the other, so it is not
  tested.
* The proof covers ``rs_correct`` alone, not the flattened partition that
  the sign-off mutates, and takes the macros' behaviour from the model above.
* The whole CI run was not timed with the new targets.
