RTL repairs: credit count, port enable, slowly fed packets, AXI outputs
=======================================================================

Four faults were found against the interface and link protocol
specifications, each with a test that fails on the RTL of commit 243f09e
and passes after its repair. The repairs are commits cab0939 and 5b9d2dd
(credit count and port sequencer), 7ed4dd6 (store-and-forward transmit),
55bdea7 and 05660d2 (AXI handshake outputs). One case of the third fault
is not mended.

Credit count and port enable
----------------------------

The crossbar receive credit count was 6 bits, so 64 or more granted
credits wrapped it. The port sequencer ignored the enable in STOPPING
until its 128-cycle hold was over, clearing the grants made after a quick
enable, and STARTING with the enable cleared went straight to STOPPED,
where ``link_merge``, behind the closed root gate, never saw
``credit_rst``. The count is now 8 bits (255 credits at most), STOPPING
goes to STARTING when the enable returns, and STARTING with the enable
cleared goes to STOPPING.

The first version of the sequencer also held ``credit_rst`` while the
enable was clear. From a random power-up state the enable, a ``CFG_CLK``
register, read 0 for the first ten or so core cycles, so the port cleared
the crossbar's first grants and the bench's ``credits`` run delivered
nothing (4 of 4 random starts). Commit 5b9d2dd reads the enable from the
12th cycle of the start reset on.

``make fault-tests`` (top bench, outside the sign-off's list):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of commit 243f09e
     - Repaired RTL
   * - ``grant_16`` (control)
     - pass
     - pass
   * - ``grant_64``
     - fail: 0 of 20 packets forwarded, R_EXP 0
     - pass
   * - ``grant_100``
     - fail: 2 of 6 packets with 100 credits held and none returned
     - pass
   * - ``grant_128``, ``grant_255``
     - fail: the count's assertion at all ones
     - pass
   * - ``reenable``, ``reenable_hold``
     - fail: 0 packets forwarded after a quick enable, or the new stream's
       marker missed (STATUS 0x3E)
     - pass
   * - ``restart_enable``, ``restart_reset``
     - fail: heads sent with 13 to 15 credits granted since the enable
     - pass

Slowly fed packets
------------------

``gbn_tx`` sent each crossbar flit on to ``pcs_tx`` as it arrived, so a
packet fed one flit every 20 to 30 cycles was spread over about 120 line
blocks. At the far end path A's good corrected copy waited behind path
B's copy until the decoder's spare filled, and was dropped; when path B's
copy then failed CRC-P, the packet cost a replay. A packet now goes out
only once its tail is in the replay SRAM. A replay still waits for the
tail of the crossbar's packet in intake, as the link protocol's timer rule
states.

The gbn_tx unit bench's new ``store_forward`` test fails on the old RTL
(head on ``pcs_tx`` before its tail was taken, 30 cycles between flits)
and passes. Its ``expiry`` tests had expected a packet in intake at expiry
to have gone out in part and to be replayed; they now expect only the
packets sent and not acknowledged to be resent, and check that no replay
starts before the crossbar's tail.

``make fault-tests-link`` (ports 0 and 1 back to back, 30 packets of 15
flits, 40% of codewords into port 1 with 1 to 7 symbol errors):

.. list-table::
   :header-rows: 1

   * - Run
     - Port 0's crossbar feed
     - Port 1's crossbar
     - RTL of commit 243f09e
     - Repaired RTL
   * - ``pair_slow``
     - a flit every 20 to 30 cycles
     - 48 credits, back within 3 cycles
     - 2 replays, 435 flits
     - no replay
   * - ``pair_slow_held``
     - a flit every 20 to 30 cycles
     - 16 credits held while a packet is open
     - 4 replays, 705 flits
     - no replay
   * - ``pair_random``
     - random gaps of 2 to 60 cycles
     - 48 credits, back within 3 cycles
     - 2 replays, 375 flits
     - no replay
   * - ``pair_random_held``
     - random gaps of 2 to 60 cycles
     - 16 credits held
     - 4 replays, 900 flits
     - no replay
   * - ``pair_full``
     - a flit every 2 cycles
     - 48 credits, back within 3 cycles
     - no replay
     - no replay
   * - ``pair_full_held32``
     - a flit every 2 cycles
     - 32 credits held
     - no replay
     - no replay
   * - ``pair_full_held`` (``make fault-test-held16``)
     - a flit every 2 cycles
     - 16 credits held
     - 3 replays, 495 flits
     - 3 replays, 495 flits

The last run is not mended. With 16 credits held while a packet is open,
path A waits for path B's copy and for the refill behind several packets
in a row, the decoder's backlog estimate reaches its limit, and path A
drops good copies while path B's copy of the same packet can still fail.
It stays as a failing run outside CI and a row in signoff/pending. The
commit message of 55bdea7 says that every run but ``pair_full`` fails on
the old RTL; ``pair_full_held32`` passes there too.

AXI handshake outputs
---------------------

``cfg_rst_n_port``, a ``CORE_CLK`` register that gates the slave's
handshake outputs, could change on a core edge that is a ``CFG_CLK``
falling edge, and a false path hid the 260 ps by which those paths missed
the 980 ps output budget. The register now changes only on the core edges
that raise ``CFG_CLK`` or while ``CFG_CLK`` stands still, keeps a request
for the next such edge, and stays low for three more ``CFG_CLK`` edges
after the last request. An assertion checks that the next core edge after
a change never raises ``CFG_CLK``, and the constraints time the paths over
a whole ``CFG_CLK`` period (multicycle setup 2, hold 1) instead of cutting
them.

``axi_reset_tb`` (500 cfg resets each, at random core phases, with a
master in flight):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of commit 243f09e
     - First repair (55bdea7 without the three-edge stretch)
     - Repaired RTL
   * - ``axi_long`` (5 to 40 core cycles)
     - 75 changes at falling edges
     - pass
     - pass
   * - ``axi_short`` (1 to 3 core cycles)
     - 219 changes at falling edges, 8 responses to unseen handshakes, 35
       responses withdrawn and shown again
     - 5 responses withdrawn and shown again
     - pass

The first layout of the repair used the divider flop's output as data for
the port's registers. The flop stands at the trunk root, so at the top's
global route those paths missed hold by 223 ps at FF and the delay cells
left setup 5.9 ps short. Commit 05660d2 gives the port a copy of the
divider's phase on the ordinary tree.

Not checked
-----------

* The fault runs are simulated in the four-state simulator; only the
  sign-off's own bench runs go through Verilator.
* Several checks of the new benches were never seen to fail: in
  ``axi_reset_tb`` the stale, unrequested and data checks, and some credit
  and form checks of the crossbar and line models.
