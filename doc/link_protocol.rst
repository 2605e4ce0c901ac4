Link protocol specification
===========================

Each port runs a Go-back-N link with its peer, as in "FEC-ABP: An Adaptive
Method for Reducing Data Transmission Latency in HPC Interconnect Networks",
sections 3.2 and 3.3. ``gbn_tx`` numbers the crossbar's packets, keeps them in
the replay buffer until the peer acknowledges them, and resends them from the
oldest one when its timer expires. On the receive side every packet arrives
twice: path B bypasses the decoder and is early but may be damaged, and path A
is corrected by the decoder about 80 cycles later. ``link_check`` checks both
copies and ``link_merge`` forwards, for each packet, the first good copy with
the expected number. This document gives the rules that the RTL and the
testbench are built from. The flit layout, registers and ports are in the
interface specification.

The rules were checked with two Murphi models before the RTL was written. The
last sections list what they found, the rule each finding produced, what the
models leave out and the bench runs that repeat each finding.

Packets
-------

* A numbered packet is 3 to 15 flits: a head, bodies and a tail. The head
  carries T-Seq, Ack (the sender's R_Seq), VC, Type, Len and CRC-H. The tail
  carries CRC-P.
* A control packet is one flit that is both head and tail (HT = 11). Two types
  exist: ACK carries only Ack, and INIT starts the link. INIT carries two flags,
  Seen (bit 36) and Run (bit 37).
* Control packets are not numbered, never enter the replay buffer and are
  never forwarded to the crossbar.

Sequence numbers
----------------

* T-Seq is 12 bits. The receiver holds R_Exp, the number it expects next, and
  R_Seq = R_Exp - 1, the last packet accepted whole.
* A head is compared with R_Exp modulo 4096. It is *expected* when equal,
  *ahead* when (T-Seq - R_Exp) mod 4096 is 1 to 2047 and *stale* when it is
  2048 to 4095.
* Every copy and every acknowledgment that can still arrive must lie within
  2047 packets of the number it is compared with. The replay buffer holds at
  most 85 packets (256 flits of three-flit packets), and the wire, both
  receive paths and the bypass buffer hold far fewer, so the rule holds with a
  wide margin. The message model fails it with a space of 4 numbers and
  passes with 8.
* The compare is made in ``link_merge``'s own cycle against the R_Exp register.
  A good tail advances R_Exp at the end of its cycle, and no packet starts in
  the cycle in which another one ended.

Receiver
--------

``link_merge`` forwards at most one packet at a time to the crossbar. The copy
being forwarded *owns* R_Exp until its tail.

* **Forwarding.** A copy with a good head (CRC-H) and T-Seq = R_Exp may start
  when no copy owns R_Exp and the crossbar credits held cover 15 flits and a
  closing tail (16). Among copies ready in one cycle, the bypass buffer's
  packet R_Exp goes first, then path A's, then a new path B copy.
* **Good tail.** CRC-P good and no lost block in the packet. R_Exp advances,
  R_Seq is reported to ``gbn_tx``.
* **Error tail.** A forwarded copy that ends any other way (CRC-P fails, a
  lost block, a new head, HT out of order, loss of lane alignment) is closed
  at the crossbar with a tail carrying ``xbar_rx_error``. R_Exp stays, so
  another copy of the packet is forwarded whole later.
* **Stale copies** on either path are dropped and request an acknowledgment.
  In normal operation path A's copy of every packet is stale, which is
  harmless because R_Seq advanced and requested one anyway.
* **Lane alignment.** Its loss reaches both paths as a lost block after the
  blocks already in their pipelines, so an open packet is closed with an error
  tail.

Path B
~~~~~~

* A copy with T-Seq = R_Exp is forwarded cut-through when nothing owns R_Exp,
  the bypass buffer is empty and 16 credits are held.
* Otherwise a copy that is expected or ahead is written into the bypass buffer
  (64 flits), but only when the buffer has room for a 15-flit packet. If not,
  the whole copy is dropped, because path A still carries it.
* A copy being written that loses a block, meets a new head or fails CRC-P is
  taken out of the buffer again, because path A still carries it.
* The read side forwards the buffer's oldest packet when it is R_Exp, and drops
  it at once when it is stale.
* The read side may start packet R_Exp while path B is still writing it, and
  then reads behind the writes. Once the reads have caught up, the flit that
  path B shows goes out directly and path B forwards the rest of the copy
  cut-through. The buffer is then empty, so the next copy is forwarded
  cut-through as well. Without this, back-to-back traffic would keep every
  later packet in the buffer for its whole length after one damaged copy.
* A copy that is read behind its writes and then loses a block, meets a new
  head or fails CRC-P is closed at the crossbar with an error tail, as a
  cut-through copy is, if its head has gone out, and is dropped otherwise.
* While a packet drains, the reads run on from its tail into the next
  packet's head, which is decided in the cycle after the tail against the
  R_Exp that the tail left. If path B has given that packet up by then, or
  gives it up in that cycle, the head that was read is stale data and starts
  nothing.

Path A
~~~~~~

Path A is held by stalling the decoder output (``rs_correct``), whose
codeword buffer of 128 entries (44 to a codeword) held at most 57 entries
while path A was not held in the slow-feed fault run (``pair_slow``, commit
65367d7). Path B *has* R_Exp when it owns it or when the oldest packet in
the bypass buffer is R_Exp.

* A head whose packet the bypass buffer holds whole and good, with only lower
  numbers ahead of it, is dropped at once as stale: that copy goes out
  whatever happens to this one. ``link_merge`` records such a packet when its
  tail commits, if it lies within 16 of R_Exp and above every packet
  committed before it since the buffer last held none, and clears the record
  as R_Exp passes it and on a flush.
* A head with T-Seq = R_Exp waits while path B has R_Exp. It is dropped as
  stale once path B's copy ends with a good tail and is forwarded if path B's
  copy fails.
* A head with T-Seq = R_Exp that was waiting only for credits, with no
  earlier path B copy of R_Exp, is not overtaken by a path B copy that arrives
  later. The later copy is buffered and then dropped as stale.
* A head ahead of R_Exp that the first rule does not drop waits while path B
  has R_Exp. When path B does not, packet R_Exp was lost on both paths: path
  A's packet is dropped and the bypass buffer emptied, so that the replay is
  accepted.
* A head still waiting when the decoder's codeword buffer is all but full is
  dropped (the give-up). The sender's replay brings the packet again.

The give-up acts on a flag that ``rs_correct`` registers when 17 or fewer of
its 128 entries are free. A head that is not decided in a cycle in which the
flag shows is dropped in that cycle, whatever it waits for, and a head that
comes while the flag shows is dropped as it comes. Path A then holds the
decoder only until its front and skid entries have left. The line writes at
most one entry a cycle, and the 17 entries hold what it writes until the
reads run again:

.. list-table::
   :header-rows: 1

   * - Step
     - Entries
   * - The flag's register
     - 1
   * - Path A's front and three skid entries leave, one a cycle, or two for
       an entry that carries a loss marker with its flit
     - 8
   * - The stall register
     - 1
   * - The error list of an errored codeword next in line starts
     - 6
   * - The write in the cycle that the reads resume
     - 1

The pipeline model and the Python reference model give up in the cycle
that the spare fills, so this margin covers what they leave out. The ``backpressure`` runs of ``make fault-tests``
check it against crossbars that hold back their credit returns for up to
1,500 cycles.

Since the far end sends a packet only once it is
whole, path B's copy of a packet lasts at most 15 blocks (43 cycles) and has
ended, whole or failed, before path A's head of it has waited long. A head
then waits on a copy that may still fail only for that long; behind whole
copies it does not wait at all; and for the rest it waits for credits or for
path B's earlier packets to drain.

In the back-to-back runs of ``make fault-tests-link`` (40% of codewords with
1 to 7 symbol errors, full, random and slow feeds, crossbars that return
credits within 3 cycles or hold 20 or 32 while a packet is open) the give-up
does not act. ``link_pair_tb`` fails any run in which path A gives up a head
while path B's copy of the same packet is still arriving (forwarded
cut-through, read behind its writes or written into the buffer). With 16 credits
held while a packet is open and packets at full rate, the port takes fewer
packets than the line brings while path A forwards: each of path A's packets
leaves at the decoder's rate (one entry a cycle, about 32 cycles for 15
flits) and then waits for the refill of 16 credits, so the codeword buffer
fills and path A gives up heads of which it holds the only copy (2 replays
in 30 packets, ``make fault-test-held16``, an open item). The link layer's
unit bench (``decoder_backlog``) returns credits slowly and prints the
largest backlog.

Control packets
~~~~~~~~~~~~~~~

* Acknowledgments are taken from every good ACK packet and every head with a
  good CRC-H, on either path, whatever its T-Seq.
* INIT is acted on only from path A, where it is in order with the numbered
  packets before it. Path B's copy is dropped.
* Numbered packets and acknowledgments are dropped, without an acknowledgment
  request, while the link is not running.

Transmitter
-----------

* ``gbn_tx`` numbers each crossbar packet, writes every flit into the 256-flit
  replay buffer and gives the crossbar one credit per free entry. The crossbar
  starts a packet only with 15 credits and sends at most one flit in any two
  cycles, so a started packet can always finish.
* T-Seq, Ack (R_Seq) and both CRCs are inserted at the output stage after the
  replay buffer, so a resent packet carries a fresh acknowledgment.
* An acknowledgment frees the packets up to its number when the number lies
  between the oldest unacknowledged packet and the last one sent. Any other
  number is ignored, and all of them are ignored while the link is not
  running.
* Replay reads are at least two cycles apart. Flits granted before a replay
  still arrive and are written through a one-flit holding register in cycles
  the replay does not read.

Timers
------

.. list-table::
   :header-rows: 1

   * - Timer
     - Register
     - Rule
   * - replay timer
     - ``REPLAY_TIMEOUT``
     - Starts when a head is sent with no packet outstanding (at its read
       from the replay buffer, four cycles before it is on ``pcs_tx_*``) and
       at the end of each replay, restarts on each acknowledgment that frees
       a packet, stops when no packet is outstanding. It is longer than path
       A's lag, so two replays of one packet never both reach ``link_merge``
       within that lag.
   * - acknowledgment and INIT interval
     - ``ACK_INTERVAL``
     - Counts from the head of the last packet sent, a control packet
       included. Longer than a full replay (about 740 cycles) plus the round
       trip. The INIT repeat and the hold after a reset use the same
       interval, and only need it to exceed the round trip from sending an
       INIT to acting on its answer.

* On expiry, credits to the crossbar continue to the tail of its current
  packet and then stop. The replay starts at that boundary and resends every
  unacknowledged packet. Credits resume at the end of the replay.
* An ACK packet is sent when R_Seq advanced or a stale copy was dropped and no
  packet went out for one interval, and is repeated every interval while the
  port sends nothing.
* A write to ``REPLAY_TIMEOUT`` or ``ACK_INTERVAL`` acts on the next core
  cycle, before the write's response, also on a running timer. A timer
  already past the new value expires at once.

Link start
----------

Each end is in one of four states. Its INIT packets carry the state in Seen
and Run, with hold and wait both sent as Seen 0.

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Sends
   * - hold
     - on its own core or port reset
     - INIT(Seen 0, Run 0) as its start reset ends and every interval, and no
       numbered packet
   * - wait
     - one interval after the reset
     - INIT(Seen 0, Run 0) every interval
   * - seen
     - on the peer's INIT(Seen 0) while waiting
     - INIT(Seen 1, Run 0) every interval
   * - run
     - as in the table below
     - numbered packets, ACKs, and INIT(Seen 1, Run 1) only as an answer

In hold an end ignores everything it receives. The hold is as long as the
interval, so every packet that the peer sent before it saw the reset, and
every answer to an INIT sent before the reset, has arrived and been ignored.

.. list-table::
   :header-rows: 1

   * - State
     - INIT(Seen 0)
     - INIT(Seen 1, Run 0)
     - INIT(Seen 1, Run 1)
   * - hold
     - ignored
     - ignored
     - ignored
   * - wait
     - restart receive, go to seen
     - go to run, answer INIT(Run 1)
     - go to run
   * - seen
     - restart receive
     - go to run, answer INIT(Run 1)
     - go to run
   * - run
     - restart receive, renumber, answer INIT(Run 1)
     - answer INIT(Run 1)
     - nothing

* *Restart receive* sets R_Exp to 0, closes an open packet with an error tail
  and empties the bypass buffer.
* *Renumber* gives the oldest unacknowledged packet the number 0 and the rest
  the numbers after it, and replays them all as on an expiry. With none
  unacknowledged, the next new packet gets the number 0.
* An INIT sent by a running end is never answered, so two running ends
  exchange no INIT at all.

What a reset loses
~~~~~~~~~~~~~~~~~~

* The packets in the reset end's replay buffer are lost. Its crossbar port is
  reset with it.
* Nothing the peer sent is lost: the peer replays every unacknowledged packet
  with new numbers. Packets that the reset end had delivered but not yet
  acknowledged are delivered a second time after the restart.
* Every packet given to an end after its reset is delivered exactly once and
  in order.

Models
------

``make model`` (``model/model.mk``) builds each model with rumur, compiles the
generated verifier with ``-O2 -mcx16`` and runs it with 4 threads and a limit of
300 seconds, in ``build/model/``. Each design rule is a constant in its model.
Besides the runs of the specified design, the target runs each model once with
each rule switched off and requires the failure that produced the rule, so
every check is seen to fail on a bad design. A time-out fails the target.

* ``model/gbn_link.m`` is the message model. End X sends numbered packets to end
  Y, which sends back ACK and INIT packets. Both ends run the link start. Every
  packet in flight has a path B copy and a later path A copy, each of which can
  be lost or damaged. Y holds ``link_merge``'s ownership, R_Exp and the bypass
  buffer. X holds the replay buffer, the timer (an expiry can happen at any
  time while it runs) and the crossbar's open packet. Either end can be reset.
  A message that the receiving state does not expect is an error.
* ``model/merge_pipeline.m`` is ``link_merge`` cycle by cycle: one rule is one
  core cycle. A Go-back-N sender puts a block on the line every third cycle.
  Path B sees it at once, path A three blocks later through the decoder's
  spare buffer. The model holds both ``link_check`` registers, R_Exp, the
  ownership, the bypass buffer flit by flit with its read rate of one flit per
  two cycles, the crossbar credits and the lane alignment.

The models check these properties.

* Ownership. One copy is forwarded at a time (message model). No head arrives
  inside an open packet and no flit is sent without a credit (pipeline model).
* Data. Only whole, undamaged packets are delivered without the error flag
  (both), and an acknowledgment frees only packets that the receiver accepted
  (message model).
* Order. Packets are delivered in order and exactly once, apart from the
  duplicates that a reset of the receiving end allows (both).
* Progress. From every reachable state the link can deliver and acknowledge
  everything it holds (rumur's ``liveness``, checked over the whole state
  space), and no state is without a next step (both).
* The review cases. Path A never drops a good copy of R_Exp (both). Path A
  waits only while path B has R_Exp (message model). The decoder's spare
  buffer never overflows, and an open packet is closed once the lanes are down
  (pipeline model).

.. list-table:: Runs of the specified design
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
   * - ``link_main``
     - one reset, bypass buffer of one packet, with liveness
     - 7,791,765
     - 135
   * - ``link_two_resets``
     - two resets, without liveness
     - 27,292,814
     - 109
   * - ``link_bypass_two``
     - no reset, bypass buffer of two packets, with liveness
     - 1,874,300
     - 27
   * - ``pipe_main``
     - spare of 2 blocks with the give-up rule, with liveness
     - 832,159
     - 58
   * - ``pipe_stall_bound``
     - spare of 4 blocks without the give-up rule, with liveness
     - 1,146,199
     - 81

The figures are from one run of ``make model`` with 4 threads on the
project's 15-core machine. Each run with a rule switched off fails within 12
seconds. With the compiles, the whole target takes about nine minutes. Every
run's line is written to ``build/model/summary.txt``.

What the models found and decided
---------------------------------

Each row is a counterexample that a model found, the rule it produced and the
``make model`` run that shows the counterexample again with the rule switched
off. Rows M are from the message model, rows P from the pipeline model.

.. list-table::
   :header-rows: 1
   :widths: 5 45 35 15

   * - Id
     - Counterexample
     - Rule
     - Run
   * - M1
     - Both ends running: INIT(Seen 1) from one is answered by INIT(Seen 1),
       which the other answers in turn, for ever.
     - INIT carries Run, and an INIT from a running end is never answered.
     - ``link_init_no_run_flag``
   * - M2
     - X is reset while Y's answer to X's earlier INIT is on the way. X takes
       the old answer before its new INIT(Seen 0) has reached Y, runs and
       numbers from 0 while Y's R_Exp still counts X's packets from before.
       Y's ACK for the old packet 0 frees X's new packet 0, which Y never
       accepted.
     - After a reset an end ignores everything it receives for one interval
       (the hold).
     - ``link_reset_no_hold``
   * - M3
     - X repeats INIT(Seen 0) before the answer to the previous one has
       arrived, runs on that answer and sends packet 0. Y forwards packet 0
       from path B, then acts on the repeated INIT from path A, restarts R_Exp
       and forwards packet 0 again from path A.
     - INIT repeats only after an interval longer than the round trip. The
       same rule lets acknowledgments be taken from path B, ahead of an INIT
       still on path A.
     - ``link_init_short_interval``
   * - M4
     - INIT acted on from both copies: the path B copy starts the link and
       packet 0 is forwarded, then the path A copy of the same INIT restarts
       R_Exp and packet 0 is forwarded twice.
     - INIT is acted on from path A only, and restarting R_Exp empties the
       bypass buffer.
     - ``link_init_path_b``
   * - M5
     - Y, not yet running, accepts packet 0 from path B, then acts on a later
       INIT from path A, restarts R_Exp and accepts packet 0 again.
     - Numbered packets and acknowledgments are taken only while running.
     - ``link_accept_before_run``
   * - M6
     - One-way traffic, the last ACK is lost: the replays are stale, R_Seq
       never advances again and no ACK is sent (review R8).
     - A stale drop requests an ACK, and ACKs repeat while idle.
     - ``link_ack_no_repeat``
   * - M7
     - Path A holds a head ahead of R_Exp while path B has nothing for R_Exp,
       until a replay comes (review S1).
     - Path A drops such a packet and the bypass buffer is emptied.
     - ``link_a_holds_ahead``
   * - M8
     - Path A drops its good copy of R_Exp while path B forwards one, and
       path B's copy then fails (review S4).
     - Path A waits and forwards its copy if path B fails.
     - ``link_a_drops_rexp``
   * - M9
     - The timer expires inside a crossbar packet and credits stop at once:
       the replay waits for a tail that never comes (review R7).
     - Credits continue to the tail, the replay starts at that boundary.
     - ``link_credits_stop_at_expiry``
   * - M10
     - With 4 sequence numbers, a stale copy or a late acknowledgment still on
       path A aliases after a wrap. The wrong packet is delivered, or an
       acknowledgment frees packets that Y never accepted.
     - Every copy that can reach ``link_merge`` lies within half the number
       space of R_Exp (85 packets against 2047 in the design).
     - ``link_seq_four``
   * - M11
     - A stale packet left in the bypass buffer while R_Exp wraps round is
       forwarded as a new one.
     - The read side drops a stale packet at once.
     - model assumption, no run
   * - P1
     - ``link_check`` compares T-Seq in the cycle in which a good tail from
       the bypass buffer advances R_Exp. Path A's head of the same packet
       keeps the old result and is forwarded a second time.
     - The compare is made in ``link_merge`` against the current R_Exp, and a
       packet starts only in a cycle that began with nothing open.
     - ``pipe_seq_in_check``
   * - P2
     - A head sent with one credit: the crossbar holds its credits while the
       packet is open and path B's tail finds none (review R2).
     - Every head, from any source, waits for 16 credits.
     - ``pipe_head_one_credit``
   * - P3
     - Lanes lose alignment while a path B packet is forwarded. Nothing
       closes it while the lanes are down (review S6).
     - Alignment loss reaches both paths as a lost block.
     - ``pipe_align_silent``
   * - P4
     - As M7, cycle by cycle: the decoder output overflows.
     - As M7.
     - ``pipe_a_holds_ahead``
   * - P5
     - As M8, cycle by cycle.
     - As M8.
     - ``pipe_a_drops_rexp``
   * - P6
     - Path B starts writing a packet into a bypass buffer with room for part
       of it. The rest is dropped, and the next packet's head follows the
       part, so the read side finds a head inside a packet.
     - A copy is written only when the buffer has room for a 15-flit packet.
     - ``pipe_store_part``
   * - P7
     - Path A's head R_Exp waits for credits, a replayed path B copy of the
       same packet arrives and is buffered, and path A then waits for the whole
       copy at line rate. Repeated, the decoder output overflows.
     - A waiting path A head is not overtaken by later path B copies.
     - ``pipe_b_first``
   * - P8
     - With the crossbar holding credits while a packet is open, path A waits
       for one path B packet at line rate plus the credit refill: 3 blocks of
       spare overflow, 4 suffice.
     - A head still waiting with the spare full is dropped, and the design's
       spare is checked against about 21 blocks on the bench.
     - ``pipe_spare_three``

Changes to the first rules
--------------------------

The first version of these rules held in most cases. These parts did not, and
the rules above replace them.

* "INIT(Seen 1) received while running is answered by one INIT(Seen 1)" makes
  two running ends answer each other for ever (M1). The Run flag fixes it.
* "An end starts numbered traffic when it receives INIT(Seen 1)" is unsafe
  alone, because the Seen flag cannot tell which of the receiver's resets the
  sender had seen (M2). The hold after a reset and the interval rule (M3) fix
  it.
* The INIT rules did not say which path an INIT is taken from, nor what an end
  does with numbered packets before it runs (M4, M5).
* The decoder's spare of about one codeword does not cover every wait of path
  A (P8), so path A can give up a packet.

What the models leave out
-------------------------

The message model leaves out the following.

* Data flows one way. The Ack field of a data head is covered only through ACK
  packets, which carry the same field.
* Packets are whole messages. Flit timing, the crossbar's rate, the holding
  register and the replay reads are left to the bench (``replay``).
* It is small. The replay window holds 2 packets, 3 packets can be on the way
  to Y and 2 back, the bypass buffer holds one packet (two in
  ``link_bypass_two``) and there are 8 sequence numbers.
* Liveness is checked with at most one reset. ``link_two_resets`` allows two
  but checks safety only, because liveness there takes longer than five
  minutes.
* A timer expiry can happen at any time while the timer runs. The intervals
  longer than a round trip are modeled as "no INIT, or answer to it, still on
  the way", and the hold by marking what was on the way at the reset.

The pipeline model leaves out the following.

* It holds one port's ``link_merge`` and ``link_check`` registers, fed by a
  sender without INIT, ACK packets or resets. The sender's replays are
  separated by more than path A's lag, as the replay timer guarantees.
* Packets are exactly 3 flits, a line block comes every 3 cycles (2.88 in the
  design), path A lags by 3 blocks (about 28 in the design), the bypass buffer
  holds 3 flits, the crossbar grants 4 credits and there are 4 sequence
  numbers.
* The crossbar holds credits only while a packet is open at its input.
* Damage is a lost body block or a failed CRC-H or CRC-P on either path.
* Path A's heads wait behind whole copies in the bypass buffer: the record of
  whole copies by which the design drops them at once is in neither model.
  The link unit bench (``credits_hold_open``, ``bypass_stale_drop``,
  ``decoder_backlog``, ``random``) and the fault runs exercise it.
* The buffer is read only for whole packets. Reading a packet behind its
  writes and handing it back to path B (Path B above) is not in the model.
  The link unit bench exercises it (``bypass_catch_up``, ``bypass_return``,
  ``random``), and the top bench's ``workload`` and ``errors`` runs pass with
  it. The ``errors`` run also makes path B give up packets that the reads have
  already run on into.

Cases for the testbench
-----------------------

Each finding becomes a bench run, named by its ``+test=`` argument. The runs
below are to be written from this specification.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Bench run
     - Case
     - From
   * - ``init_no_pingpong``
     - Both ends running. The peer sends INIT(Seen 1, Run 1): no INIT comes
       back. It sends INIT(Seen 1, Run 0): exactly one INIT(Seen 1, Run 1)
       comes back.
     - M1
   * - ``init_stale_answer``
     - Core reset of the DUT while the peer model's INIT answer is in flight,
       the DUT's first INIT after the reset dropped. The DUT does not start
       numbered traffic before a fresh exchange, and no packet is lost.
     - M2
   * - ``init_repeat_interval``
     - The peer model answers only the DUT's second INIT(Seen 0). The DUT sends
       no INIT within one interval of the last, and every packet arrives once.
     - M3
   * - ``init_path_a_only``
     - INIT(Seen 0) whose path A copy is uncorrectable and whose path B copy is
       good: it is not acted on. A following good INIT is, after the numbered
       packets before it.
     - M4
   * - ``init_numbered_before_run``
     - The peer sends numbered packets while the DUT is in hold, wait and seen:
       none reaches the crossbar, none is acknowledged.
     - M5
   * - ``ack_lost_one_way``
     - One-way traffic, the last ACK dropped: the replays are acknowledged and
       the replay buffer empties.
     - M6
   * - ``dualloss_ahead``
     - One packet damaged on both paths with traffic behind it: path A drops
       the packet ahead, the bypass buffer is emptied, the replay is accepted.
     - M7, P4
   * - ``dualloss_rexp_wait``
     - Path B's buffered copy of R_Exp fails CRC-P while path A's good copy
       waits: path A's copy is forwarded, the packet is delivered once.
     - M8, P5
   * - ``replay_expiry_open``
     - Timer expiry at each flit position of a 15-flit crossbar packet: the
       packet finishes, the replay starts after it, nothing is lost.
     - M9
   * - ``seq_wrap``
     - More than 4096 packets with replays across the wrap of T-Seq: every
       packet delivered once and in order.
     - M10
   * - ``bypass_stale_drop``
     - A path B copy buffered and then made stale by path A: it is dropped and
       never forwarded.
     - M11
   * - ``merge_tail_head``
     - A good tail from path B, forwarded cut-through, and path A's head of the
       same packet in the same cycle: the packet is delivered once.
     - P1
   * - ``credits_hold_open``
     - The crossbar model holds credits while a packet is open and grants
       exactly 16: no head leaves with fewer, no flit without a credit.
     - P2
   * - ``align_open_packet``
     - Lane alignment lost while a path B packet is forwarded: the packet is
       closed with the error flag while the lanes are down.
     - P3
   * - ``bypass_full_partial``
     - The bypass buffer filled to less than 15 free flits: the next path B
       copy is dropped whole, and the crossbar never sees a head inside a
       packet.
     - P6
   * - ``merge_a_first``
     - Path A's head R_Exp waiting for credits and a replayed path B copy of
       the same packet arriving: path A's copy goes first.
     - P7
   * - ``decoder_backlog``
     - The largest backlog at the decoder output over the ``dualloss`` and
       ``errors`` traffic with a crossbar that holds credits, printed as a
       figure, and path A's give-up counted.
     - P8
