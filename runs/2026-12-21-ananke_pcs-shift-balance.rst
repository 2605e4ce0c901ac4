ananke_pcs shift balance and delay cells on long wires
======================================================

Three rebuilds of the top by make (8 threads) from the sign-off findings of
the third whole run (run record ananke_pcs whole sign-off 3): shift hold on
``xbar_rx_credit`` missed by 22.4 ps at FF, and 12 pins were over the
320 ps slew limit at SS behind ``HB1xp67`` delay cells.

Figures marked "view timing" come from a diagnosis session of the layout
tool that is not part of the repository: the top's final DEF and SPEF, the
partitions' timing views of one corner, and the committed mode SDC read at
that corner, reported with ``report_checks``. It sets no port driver or load
from the sign-off's limits and reuses the flow's SPEF, so its figures differ
from the sign-off's: on the layout of 703bbed it read -27.4 ps where the
sign-off read -22.4 ps for shift hold at FF, and -17.4 ps where the
sign-off read +5.8 ps for func setup at SS. It serves to compare layouts,
not to judge them.

Diagnosis
---------

* In shift a partition's registers are clocked from its ``scan_clk`` pin
  through its own test mux. On the layout of 703bbed the scan trunk reached
  the pins at 196 ps at FF, and behind the pin the partition's registers
  arrive at a mean of 181.9 ps (the fast view's new ``SCAN_CLK`` mean),
  against 140.3 ps behind ``core_clk``. The top's registers, which take the
  scan clock through the top's test muxes and the ``CORE_CLK`` trunk, sat at
  about 300 ps: the partitions were about 80 ps late in shift, and the
  tester's inputs into them (``xbar_rx_credit``, counted from a top
  register) missed hold.
* The slew misses came from hold repair: it places each delay cell beside
  the driver it delays, so a weak ``HB1xp67`` drove wires of 65 to 82 um
  from a partition's link pins to the transmitters' registers, or from a
  driver to a replay SRAM's data pins.

Changes
-------

* Views (commit 2a54108): the partition's arrival file also gives its mean
  ``SCAN_CLK`` arrival: 268.0 ps at SS, 211.3 at TT, 181.9 at FF.
* Clock step (commits 2a54108 and 9a0a024): a chain of ``BUFx12f`` on the
  scan leg of the top's two test muxes, grown until the top's mean
  ``SCAN_CLK`` arrival at SS (every 16th register, 547 of them) reaches the
  partitions' mean plus ``shift_hold_lead``. The functional clocks do not
  pass it.
* ECO stage (commit 70a6924): a delay cell whose farthest load is more than
  25 um away moves to its loads; one that is still far after that (the rows
  at a replay SRAM's pins are full) gets a ``BUFx4f`` of its own for the
  wire; hold is repaired again; up to three rounds. The stage then fails on
  any slew, capacitance or fanout violation.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Scan chain
     - ECO stage (own timing)
     - View timing, shift hold FF
     - View timing, func setup SS
   * - 703bbed (before)
     - none
     - setup -0.8, hold +3.0, 9 slew violations
     - -27.4 (``xbar_rx_credit``, port 0)
     - -17.4 (intake registers)
   * - 1: chain to the partitions' mean, no lead (the content of 2a54108
       without its lead, a working tree that was not committed)
     - 5 stages, 515.7 to 540.0 ps at SS
     - setup -1.4, hold +5.0, 0 violations; 72, 25 and 8 delay cells
       beyond reach at the three rounds, 4 given a buffer
     - -1.0 (``xbar_rx_credit``, port 3); intake registers +0.1
     - -13.6 (``xbar_rx_flit`` outputs)
   * - 2: as 1, lead 10 ps, and the crossbar and TX PCS inputs added to
       the flow's shift timing (commit 0c21763)
     - 1 stage, 546.8 to 553.6 ps at SS
     - setup -29.7 (TNS -725.5), hold -8.3, 1 slew violation; the stage
       failed
     - not read
     - not read
   * - 3: commit 9a0a024, the inputs taken out again (97a7aea), lead 5 ps
     - 6 stages, 515.7 to 547.2 ps at SS
     - setup -7.1 (TNS -11.3, ``xbar_rx_flit[581]``), hold +3.6, 0
       violations; 44, 10 and 3 delay cells beyond reach, 5 given a buffer
     - -0.2 (``xbar_rx_credit``, port 1; the other ports +6.5 to +13.2);
       from the partitions into the top +9.8
     - -16.3 (intake registers)

Notes on the builds
-------------------

* Build 2 changed the SDC that synthesis and the flow read. Its netlist came
  out slightly different, the clock step's "before" figure for the top's
  ``SCAN_CLK`` mean rose from 515.7 to 546.8 ps with the same trees, so the
  chain got one stage, and the clock step's hold figure was -127.6 ps
  against -101.2 ps on 703bbed. The ECO stage then missed setup by 29.7 ps
  and failed on a slew violation. The revert's commit message also cites
  the 7,025 hold buffers that the clock step inserted; the layout of 703bbed
  had 8,847 at the same step, so that figure was no sign of harm.
* A chain stage took about 5 ps at SS in the clock step's estimate from
  placement, and about 9.5 ps at FF on the routed layout (build 1's path
  report), so the lead of 5 ps at SS added one stage, about 10 ps at FF.
* In build 3, shift hold at FF on the tester's inputs into the partitions is
  -0.2 ps in view timing on port 1 only, and the paths from the partitions
  into the top's registers keep +9.8 ps; the window between them is about
  10 ps at FF. The sign-off judges it in the fourth whole run.
* The flow's own final setup is -7.1 ps (703bbed: -0.8 ps) on an output
  that the partition drives straight to the die's edge; view timing with
  the sign-off's constraints puts the worst func setup at SS on the intake
  registers, at about the same figure as on 703bbed, where the sign-off
  then read +5.8 ps.
