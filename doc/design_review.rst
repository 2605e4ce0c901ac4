Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. A second review of the
plan reported six further cases (S1 to S6). The unit benches of the link
layer and of the transmitter pass every case named below, and so do the
top-level bench runs named. Each row gives the failing case,
its severity, the fix that the plan now carries, and the bench run or flow run
that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The corrected-path latency was undercounted. The FIFO synchronizer and
       read take four cycles, block 0 spans three 12-symbol groups, the latest
       lane still has 40 words to deliver, and the fan-out register had no
       row. Recounted, the path took 99 to 100 of its 100 cycles.
     - serious
     - The read register is deskew stage 1, the fan-out register is the
       post-FEC path's last stage, the merge is the output register, and
       Forney handles every root of a group in one cycle. Planned 93 and 14.
     - ``latency`` (worst head per path, heads in every block position, a
       seven-symbol burst in block 0, the latest lane varied)
   * - R2
     - A bypass copy forwarded cut-through loses its tail (a bit error in the
       tail block's header, its HT field or the descrambler taps) or runs out
       of crossbar credits, so the crossbar's packet stays open and the
       corrected copy opens a second head inside it.
     - serious
     - ``post_fec`` signals a lost block, ``link_merge`` closes a forwarded
       copy that ends without a good tail with an error tail, and a head
       needs credits for 15 flits plus that tail.
     - ``errors``, ``credits``, message model
   * - R3
     - While the bypass buffer drains after one correctable error, the
       corrected copy of the next packet is forwarded beside the buffered copy,
       and after a second error the only good copy of a later packet is
       dropped.
     - serious
     - A copy that has started owns R_Exp until its tail. Corrected copies
       ahead of R_Exp are held by stalling ``rs_correct``.
     - merge pipeline model, ``errors``
   * - R4
     - An uncorrectable codeword is only known when the Chien search ends, so
       holding every codeword until then breaks the 100-cycle limit.
     - serious
     - Correction is streamed. Degree above seven flags the codeword after the
       key equation, a root-count mismatch flags its last block and is
       counted, and the CRCs reject damaged packets.
     - ``errors`` (8 and 9 errors, CRC rejection, counter values)
   * - R5
     - Synchronous resets never reach registers behind a closed gate, and a
       cfg reset or port disable that closed the root gate froze the partition
       mid-packet.
     - serious
     - Every gate is forced open during its domain's reset and the region's
       depth after it. The root gate closes only in port reset. Enables sit on
       ungated branches.
     - four-state reset simulation, ``resets``
   * - R6
     - A core reset alone while the neighbours keep their credit counts leaves
       both sides with wrong credits.
     - serious
     - The neighbours' credit endpoints share ``core_rst_n``, every credit loop
       restarts from its full grant, and a port is disabled only with the
       crossbar port quiesced.
     - ``resets``
   * - R7
     - The replay timer expires mid-packet or while the crossbar holds
       credits, so the replay waits for a tail for ever or granted flits
       arrive during replay reads of the single-port SRAM.
     - serious
     - Credits continue to the current packet's tail and then stop, the
       replay starts at that boundary, and granted flits go through a holding
       register in cycles that the replay does not read.
     - ``replay`` (expiry at each flit of a 15-flit packet)
   * - R8
     - In one-way traffic the last acknowledgment-only packet is lost, the
       sender replays, the receiver discards the stale copies and never
       acknowledges again. The timer also had no start rule.
     - serious
     - Acknowledgment-only packets are unnumbered, sent after a stale discard
       too, and repeated while idle. The timer starts on a send into an empty
       buffer and after each replay.
     - message model, ``replay``
   * - R9
     - Port budgets against our own mean arrival leave about 80 ps of real
       skew against neighbours built to 560 ps uncovered.
     - serious
     - The constraints tighten each core-side budget by 560 ps minus our mean
       arrival, and the integration notes publish that mean.
     - sign-off timing at both corners, own arrival script
   * - R10
     - The correction gate, driven per codeword, closed while the previous
       codeword was still in the Chien search, and the next key equation
       overwrote the locator.
     - serious
     - The enable is set on a nonzero syndrome and cleared only when both
       stages are idle. The locator passes through a holding register.
     - ``errors`` (an errored codeword followed by a clean one, errors in
       blocks 18 and 19), clock-on fraction in ``workload``
   * - R11
     - ``pcs_tx_*`` on M7 could not turn over a partition into a 12 um channel,
       and the lane clock muxes had no top-level area.
     - serious
     - ``pcs_tx_*`` pins on M7 on the south edge within their partition's
       width. Lane clock test muxes inside ``rx_port``.
     - floorplan check script, top global route
   * - R12
     - Clock insertion added raw delays against 560 ps although the cap holds
       with the 5% late derate, and an ICGx1 root could not reach the lane
       FIFOs in 230 ps.
     - serious
     - Budget against 533 ps raw with about 280 ps in the partition, ICGx4
       roots, trunk on M6 and M7, partition tree built first.
     - own insertion script at SS with derate
   * - R13
     - The cell and area budgets did not close with 256-bit CRC-32 checkers and
       buffer chains for SRAM hold.
     - serious
     - CRC-32 at 128 bits a cycle, SRAM hold met by clock skew, 105 x 105 um
       partitions, and a per-unit cell table at first synthesis.
     - first synthesis cell table, utilization in the floorplan check
   * - R14
     - One lane in reset stalls the deskew and the other FIFOs overflow.
     - minor
     - Any lane reset, lock loss or overflow drops alignment and flushes all
       four FIFOs.
     - ``resets`` (one lane reset alone in mid-traffic)
   * - R15
     - In shift mode the divider gave ``CFG_CLK`` registers half the scan
       clock.
     - minor
     - A second test mux after the divider.
     - scan shift simulation through every chain
   * - R16
     - A 128-bit buffer entry can't hold 13 to 16 symbols.
     - minor
     - The entry is fixed at 12 symbols and correction works by position.
     - decoder unit bench at two ``DEC_SYMBOLS`` values
   * - R17
     - The descramble order differs between the requirements and the
       reference document.
     - minor
     - Descramble after un-transcoding, stated in the interface
       specification for the transmit PCS.
     - ``vectors`` (reference model vectors)
   * - R18
     - At the fast corner the 60 ps minimum input delay misses hold on every
       lane bit.
     - minor
     - Delay cells on the lane data, budgeted against 700 ps of setup slack.
     - sign-off hold at FF
   * - R19
     - The flow's constraints with the test enable held at 1 leave the
       registers behind the gates untimed, and the platform bars scan flops
       and ICGs.
     - minor
     - The flow's constraints leave the test controls free, and the flow names
       its own don't-use list.
     - early sign-off, CI placement check for unconstrained endpoints
   * - R20
     - A partition fed over its whole M6 pins counts no drop between the top's
       M7 straps, and the north band was too low for the replay SRAMs' halo.
     - minor
     - The partition is fed at the top's M7 crossings. The band is about
       100 um with an explicit halo.
     - sign-off IR at both levels, floorplan script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A packet destroyed on both paths stalls the port for good: the bypass
       buffer fills with later packets and drops the replay, and the corrected
       path stalls on a head ahead of R_Exp in front of the replay.
     - serious
     - When path A reaches a head ahead of R_Exp and path B neither holds nor
       forwards packet R_Exp, the path A packet is discarded and the bypass
       buffer emptied, so the replay is accepted.
     - merge pipeline model, ``dualloss``, unit bench of the link layer (``test_rule_a``)
   * - S2
     - Under full load with one lost packet the replay buffer fills before the
       timer expires and the replay waits for a tail that has no free entry.
     - serious
     - One crossbar credit per free replay entry, and the crossbar starts a
       packet only with 15 credits, so every started packet can finish.
     - ``replay``, bench assertion on the crossbar model, the transmitter's unit bench (``test_overwrite``, ``test_expiry``)
   * - S3
     - Flits granted before a replay arrive back to back during replay reads,
       one is lost, and the CRC inserted after the buffer hides it.
     - serious
     - The crossbar sends at most one flit in any two cycles and replay reads
       are at least two cycles apart.
     - ``replay``, RTL assertion in ``gbn_tx``, the transmitter's unit bench (``test_expiry`` at each flit position)
   * - S4
     - The corrected copy is discarded as stale while the buffered bypass copy
       of the same packet still owns R_Exp and then fails CRC-P.
     - serious
     - While path B owns R_Exp, path A stalls at a head with the same number
       and forwards it if path B fails.
     - merge pipeline model, ``dualloss``, unit bench of the link layer (``test_rule_b_buffer``, ``test_rule_b_fail``)
   * - S5
     - A reset of one end loses packets silently or blocks the link, because
       nothing realigns the sequence numbers with the peer.
     - serious
     - A link-start exchange of INIT packets after every core or port reset,
       with renumbering of the replay buffer on a peer restart.
     - message model, ``init``, the transmitter's unit bench (``test_restart``, ``test_init_stale_answer``), unit bench of the link layer (``test_init_restart``)
   * - S6
     - Loss of lane alignment leaves a forwarded packet open at the crossbar.
     - serious
     - Loss of alignment reaches the link layer as a lost block after the flits
       in the pipeline, so the packet is closed with an error tail. After the
       freeze the align run showed that a loss between two codewords gave
       path A no lost block, so ``rs_correct`` now starts a lost event for a
       loss in either case.
     - ``resets``, ``align`` (a loss right behind a head that cuts a bypass
       copy short), unit bench of the link layer (``test_align_loss``)

Changes after the first layout
------------------------------

The top-level bench, the first routed top and the sign-off runs forced five
changes to the plan. They are listed here with the case behind each and its
test. They have not been through a review by engineers outside the work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Under sustained load the retry gate stood open 99.9% of the time with
       no replay, because its enable followed the transmitter's backlog. The
       same read register also serves first sends read back from the replay
       buffer, so a gate open only during a replay would lose those reads.
     - minor
     - The retry gate opens for exactly the edge that takes each replay-buffer
       read, and stays forced open in reset and for three cycles after it.
     - ``workload`` (retry gate clock-on fraction 34.7%), the transmitter's
       unit bench (gate cycles against reads)
   * - C2
     - After one correctable codeword under back-to-back load a port never
       returned to the bypass path, because the bypass buffer drained only
       whole packets and each head arrived while the one before was still
       draining (345 flits per 1000 cycles against 347).
     - serious
     - The bypass buffer also drains the packet that path B is still writing,
       reading just behind the writes; once it has caught up, path B forwards
       the rest cut-through. The merge pipeline model does not cover this
       rule.
     - ``workload`` (347), unit bench of the link layer (``bypass_catch_up``,
       ``bypass_return``)
   * - C3
     - A marker in a lane's first words after a lane reset was missed, since
       the FIFO's write side waited for a flush handshake first, so the port
       waited 4096 codewords for the next marker.
     - serious
     - The write side follows the flush request, also during its own reset,
       so the lane writes from its first locked word. A lane in reset starts
       no flush, since its reset clears both FIFO pointers. The lanes that
       are not in reset take the flush, and a lane reset lasts at least 16
       lane-clock cycles, so that their flush has ended when a marker starts
       in the first word after the reset.
     - ``vectors``, ``resets``, ``align`` (8- and 40-cycle resets of all four
       lanes of ports 0 and 3, marker in the first or second word),
       ``partial`` (``make bench-partial``, 16- and 40-cycle resets of some
       lanes), the front end's unit bench
   * - C4
     - In shift every partition register is clocked from the partition's
       ``scan_clk`` pin, which the top's tree reached 16 ps after the
       ``CORE_CLK`` taps at FF. Paths from the top's registers into the
       partitions (``xbar_rx_credit``) missed shift hold by 24.8 ps, and flat
       shift timing showed the partitions' synchronizer inputs 45.8 ps short.
     - serious
     - ``SCAN_CLK`` reaches the partitions on a third trunk of the same
       pattern as ``CORE_CLK``'s and ``CFG_CLK``'s (clock trunk plan), and
       ``core_clk`` gets a port buffer ahead of its test mux.
     - ``make flat-timing`` (shift), the top's sign-off slack check
   * - C5
     - A bypass packet that the buffer's reads had chained into could be
       started after path B gave it up, from stale buffer words, so the
       crossbar saw early ends without the error flag, heads inside open
       packets and old contents under a new T-Seq (49 errors in a probe of
       100 seven-symbol bursts a port).
     - serious
     - ``link_merge`` starts a chained packet only while it is still in the
       buffer, and a cancelled chain leaves the buffer front empty.
     - ``errors`` (eight chained-abandonment trials a port)

Outline at RTL freeze
---------------------

Four cases about the outline were found when the RTL froze. Each row names the
test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A rectangular partition sized at 54% of the synthesized cells ends
       under 54% on the final layout, and a placed bar of 54% less a point
       cannot tell a right outline from a wrong one.
     - serious
     - The flow sizes the core from the cells that the final layout will
       have (the measured growth of 1.058 over the synthesized cells and
       their scan twins), and CI's floorplan check projects the placed
       cells to the final layout by the measured growth of 1.023.
     - ``make floorplan-check`` (placed 53.16%, 54.20% projected) and
       ``make final-floorplan-check`` (54.12% to 54.30% on the routed
       partitions of the 2:1 outline), run record ananke_pcs outline at 2:1
   * - O2
     - The die-area goals alone let through outlines whose top is far from
       2:1 or whose partition sits far from 54%.
     - serious
     - The sign-off's goals bound both dies, and the floorplan check holds
       the top's aspect to 2:1 within 0.1 with equal channels.
     - ``die_area_um2`` goals in both levels' whole sign-off runs; the
       floorplan check fails on the square top (2.42:1) and its partition
       (55.9% projected)
   * - O3
     - The taller partition moves its lane FIFOs' clock sinks away from the
       root gate, where the segment had little left, and the trunk's
       figures were those of the square top.
     - minor
     - The segments are measured again on the new top.
     - The clock report on the routed top of the 2:1 outline, at SS and
       FF (``make clock-report-ananke_pcs``)
   * - O4
     - Constants taken from the square top make the partition's crossbar
       budgets wrong when the trunk changes: the trunk to the partition's
       ``core_clk`` pin took 278.3 ps at SS on the new top, not 261.2.
     - minor
     - The partition's constraints, the clock report and the trunk plan
       take the new top's figures, each naming the run that measured it.
     - The partition's and the top's sign-off slack checks and
       ``make flat-timing``
