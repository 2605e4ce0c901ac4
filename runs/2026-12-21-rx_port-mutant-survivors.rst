rx_port mutant survivors
========================

The partition's whole sign-off run 4 passed its mutant bars with seven
survivors. We applied each one by hand to a scratch copy of the RTL, switched
on by a plusarg, built the bench on it with the sign-off's simulator options
and ran all twelve runs with each mutant on. With the bench of commit bfbc3f7
every run passed on every one of the seven, so they survive there as they did
in the sign-off. The RTL was not changed.

Checks added
------------

Commit 993227c sharpens the bench. With it, five of the seven mutants fail
at least one run, and the bench without a mutant passes.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What the mutant does at the pins
     - Check added (``tb/ananke_pcs_tb.sv``)
     - Runs that fail with it
   * - 91, ``link_merge.sv:555``, ``a_behind`` stuck at 1 in the logic of
       ``stale_a``
     - every good numbered head on path A counts as a stale discard, also one
       that is forwarded or waits ahead of R_Exp, so STALE_DISCARDS runs high
       and ``link_ack_request`` pulses too often
     - ``latency`` expects PACKETS_B and STALE_DISCARDS equal to the heads the
       crossbar took from the bypass path, and PACKETS_A equal to those from
       the corrected path, since each packet is sent once
     - ``latency``: STALE_DISCARDS reads 40 on every port, expected 20
   * - 94, ``link_check.sv:158``, path B's ``tail_pending`` resets to 1
     - a phantom tail leaves path B's checker in the first cycle after a reset,
       with the flit left over from before it, and counts a CRC-P error when
       that flit is not a good tail
     - ``resets`` takes the core reset while port 3 forwards a 15-flit packet
       from the bypass path and expects every counter at 0 afterwards;
       ``credits`` and ``replay``, whose line is clean, expect no path B errors
     - ``resets``: CRCP_ERRORS_B reads 1 on every port after the core reset;
       ``credits`` and ``replay``: 1 after the power-on reset from an
       all-ones start
   * - 100, ``lane_deskew.sv:118``, ``align_state`` resets to ALIGNED
     - after every reset the deskew starts aligned with no marker seen, then
       drops alignment on an unlocked lane or on lane numbers read from words
       that hold no marker, and counts a loss that never happened
     - every run that ends in ``check_counters`` expects ALIGN_LOSSES to be the
       losses it caused (one a port in ``align``, none elsewhere); ``resets``
       expects every counter at 0 and no alignment after the core reset
     - nine runs (all but ``registers``, ``vectors`` and ``init``):
       ALIGN_LOSSES reads 1 more than expected
   * - 14, ``port_reset.sv:46``, the STOPPING item matches STOPPED
     - a port disabled while its start hold runs stops and never starts again;
       a port disabled while running keeps its root gate open
     - ``resets`` enables port 0 and disables it again within the start hold,
       expects it stopped, enables it and expects PORT_STATUS to show all four
       ports enabled
     - ``resets``: PORT_STATUS shows ports 1110 enabled
   * - 20, ``clock_mux.sv:9``, lane 1's test clock input stuck at 0
     - in test mode lane 1 of every port gets no clock
     - at the end of ``resets`` the neighbours are held aside, ``test_mode``
       is set with the bench's scan clock running and every lane reset; each
       port's STATUS must then show no lane locked
     - ``resets``: every port shows lane 1 locked (0010) in lane reset

The bench was also built on the sign-off's own mutant model of this RTL (the
flattened partition with every drawn mutant behind ``+signoff_mutant``, from
the partition's mutant check on the same RTL) and run with each survivor's
number. The outcome was the same run for run: with no mutant all twelve runs
pass, survivors 91, 94, 100, 14 and 20 fail the runs listed above on the
same counters and status bits, and survivors 0 and 16 pass all twelve.

The test-mode check needs no scan chain, so the RTL bench reaches the lane
clock muxes. It runs with ``scan_en`` low, in which the clock gates follow
their enables.

Survivor 16
-----------

Survivor 16 holds ``ren_in`` of the low codeword buffer macro in ``rs_correct``
at 1, so the macro reads ``read_address`` in every cycle. It changes no output.
``read_word`` is taken only into ``hold_data``, and only when ``fetch_valid``
is set, one cycle after ``issue_read``, ``issue_head_lost`` or
``issue_tail_lost``. These three are exclusive. After ``issue_read`` the read
enable is 1 with or without the mutant, on the same address and contents, so
the word is the same. After the other two the entry is marked lost
(``fetch_lost``), and a lost entry never loads ``cor_data`` (only
``depart && !out_lost`` does) and never enters ``out_ready``,
``list_release`` or any counter event. The unmutated macro model returns
unknown data there anyway. The mutant is a read that no output uses, the
case that the sign-off's mutant check sets aside for kit RAM pins when its
analysis finishes on the design. It did not finish on this partition. With
the sharper bench all twelve runs still pass with this mutant on, as they
must.

Survivor 0
----------

Survivor 0 makes a lane's flush request fall in RELEASE instead of CLEAR, so
every flush of the lane FIFOs ends one core cycle later. The lane's writes
resume one core cycle later, and the only words lost are ones that arrive in
that cycle. The bench starts the peer's stream 200 cycles after each reset,
long after any flush has ended.

We looked for a case that the interface specification fixes and that the
later release would break. Its lane format section says a lane takes a
marker that starts in any word after its reset ends, the first word
included, for a reset of at least 8 lane cycles. A probe (not part of the
bench) reset all four lanes of an aligned port for 8, 9, 10, 11, 12, 13, 14,
16, 20, 24, 30 and 40 lane cycles and restarted the peer's stream so that the
marker began in the first or the second word after the reset. The design
with and without the mutant gave the same result in all 24 trials: the flush
that the lock loss starts ends while the lane is still in reset, so the extra
cycle costs no word. A flush started by another lane or by an overflow can
lose one more word with the mutant, but for that case the specification
says only that the port realigns at the next marker. We found no check that
the specification supports, and the survivor stays listed.

The same probe left port 3 unaligned 500 cycles after its 40-cycle lane
reset, in both trials and with or without the mutant, while every shorter
reset on port 3 and every reset on the other ports realigned. We did not
find the cause, and it is not in the bench. It is listed as open.

Bench time
----------

``signoff run signoff/ananke_pcs.toml --only bench -j 3`` on commit 993227c:

.. code-block:: text

   PASS  bench        32 of 32 items passed, 1037 s
   figures: bench_port_flits_per_kcycle=347 bench_bypass_latency_cycles=17
            bench_corrected_latency_cycles=94 bench_cycles=36162

The twelve runs took 35.5 s together (sum of their wall times), on a machine
loaded by other jobs, against the 40 s budget. The new checks add simulated
time only to ``resets`` (5,859 to 7,587 cycles) and ``latency`` (8,668 to
8,956 cycles), and a few register reads to the other runs.

Not done
--------

* The sign-off's mutant check was not run again on this bench, so its
  figures and its list of survivors still come from run 4.
* The bench did not run on the netlists (gatesim) with the new checks. The
  test-mode check relies on ``test_mode`` reaching the lane clock muxes
  there, as it does in the RTL.
* The CRC-P check after the power-on reset (``credits``, ``replay``) catches
  survivor 94 only when the registers start at nonzero values, as in the
  sign-off's runs from all ones. From a start of zeros the phantom tail
  would match its CRC (by reasoning, not run). The check after the core
  reset in ``resets`` does not depend on the start.

Mutant check after the change
-----------------------------

The partition's mutant check ran in CI on a clean clone of commit d532aa0,
which carries this bench: 28 of 30 mutants caught over all modules and 20
of 20 in control logic (93.3% and 100%), with survivors 0 and 16 left, as
above.
