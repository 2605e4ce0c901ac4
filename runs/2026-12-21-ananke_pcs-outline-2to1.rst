ananke_pcs outline at 2:1
=========================

Builds by make of both levels on this machine (8 threads) between commits
443b8ce and the commit that adds this record, with the partition reshaped
for a 2:1 top and the routed stages timed as the sign-off times them.

Outline
-------

The square partition (144.72 um, 55.2% placed) set the top's long side at
628.56 um, 2.42:1. The partition is now sized from the cells that the
final layout will have, and of the core widths on the 2.16 um step the
flow keeps the one that gives the top the aspect nearest 2:1 (derivation
in the plan, section Floorplan). The floorplan stage of the partition
printed:

.. code-block:: text

   Floorplan: cells 8360.5 um2, scan growth 612.3 um2, SRAMs 1532.2 um2
   Floorplan: final cells estimated at 9493.2 um2 (growth 1.058), core needed 20417.4 um2 at 54.0%
   Floorplan: core 125.28 x 162.00 um, die 129.60 x 166.32 um (21555.1 um2), final utilization 54.3% estimated, placed 53.3% expected
   Floorplan: top 561.60 x 280.80 um, aspect 2.00 (target 2.00)

and the top's:

.. code-block:: text

   Floorplan: partitions 129.60 x 166.32 um, channels 8.64 um, trunk channel 10.80 um, north band 92.88 um
   Floorplan: die 561.60 x 280.80 um, 157697 um2, aspect 2.00 (target 2.00)

.. list-table::
   :header-rows: 1

   * - Figure
     - Square outline (commit cfe5257, baa9413)
     - 2:1 outline
   * - Partition die
     - 144.72 x 144.72 um, 20,943.9 um2
     - 129.60 x 166.32 um, 21,555.1 um2
   * - Partition utilization, placed (cells and SRAMs over the core, taps aside)
     - 54.84%
     - 53.16%
   * - Partition utilization, final
     - 55.9% (projected by the check)
     - 54.12% (RTL with the core-side flush) and 54.28% (frozen RTL)
   * - Top die
     - 628.56 x 259.20 um, 162,923 um2, 2.42:1
     - 561.60 x 280.80 um, 157,697 um2, 2.00:1
   * - Channels between partitions
     - 10.80 um
     - 8.64 um
   * - CORE_CLK at a partition's core_clk pin, SS with the late derate (latest port)
     - 261.2 ps
     - 278.3 ps (port 0)
   * - CFG_CLK at a partition's cfg_clk pin, same
     - 417.5 ps
     - 415.6 ps

The new trunk reaches the partitions 17 ps later than the square one did,
so the partition's constraints (assumed trunk latency) and the clock
report's top figures were set to the new top's, and the partition was
built again with them.

``scripts/check_floorplan.py`` on the partition of the square top and that
top's floorplan (the bad input):

.. code-block:: text

   utilization: placed 54.84% of a 140.40 x 140.40 um core (bar 52.96% for 54.0% final at growth 1.023), final 55.92% projected
   top: die 628.56 x 259.20 um (162923 um2), aspect 2.42 (target 2.00)
   FAIL: final utilization 55.92% is more than 0.5 points from 54.0%
   FAIL: top aspect 2.42 is more than 0.1 from 2.00

and on the new partition (placed, and routed with ``--stage final``):

.. code-block:: text

   utilization: placed 53.16% of a 125.28 x 162.00 um core (bar 52.96% for 54.0% final at growth 1.023), final 54.20% projected
   utilization: final 54.28% of a 125.28 x 162.00 um core (target 54.0%)

Timing against the sign-off
---------------------------

The last whole run of the square top found the flow 23.6 ps optimistic on
the crossbar inputs. Three causes were found, each on one layout with the
same constraints:

* Extraction. The flow extracted with the layout tool, the sign-off with
  OpenROAD. On the routed partition of commit cfe5257, the layout tool's
  SPEF carried 73.57 pF against 67.49 pF (+9.0%), and 1.866 pF against
  1.654 pF on the clock nets (+12.8%). OpenROAD's extraction of the same
  DEF with the platform's rules and via resistances gave, net by net, the
  sign-off's own SPEF. Every routed stage now extracts in OpenROAD
  (``flow/extract.tcl``).
* The reference pin of a port delay. On the routed partition of the new
  outline, with OpenROAD's SPEF and the same constraints in a session of
  one corner, the layout tool read func setup at SS +26.2 ps on
  ``xbar_rx_flit[76]`` and OpenROAD +38.7 ps, the sign-off's own figure:
  the layout tool took the reference pin's early arrival and added
  reconvergence pessimism where OpenROAD takes its late arrival. In the
  top's session with both corners the layout tool took the fast corner's
  arrival for a setup check at the slow corner: on the first routed top of
  the new outline it read ``pcs_tx_flit[871]`` at -44.0 ps and OpenROAD at
  -4.6 ps, with the capture reference at 414.3 ps against 491.4 ps.
* The budgets' clock arrival. The flow took the mean arrival that the port
  budgets count from once, at the clock tree stage, from estimated wires.

The flow now reads the budgets again after routing from each mode's own
constraints, one mode and corner in a session, and writes every reference
pin delay counted from the clock source with the arrival that OpenROAD
takes (``flow/budgets.tcl``). The ECO and final stages time four scenes
(func and shift at SS and FF) from those constraints, and ``make
timing-LEVEL`` times each mode at SS, TT and FF in OpenROAD on the final
layout. Two further faults showed on the way and are mended in the same
script: with the flow's merged constraints the scan clock reached the
top's registers along a second, later path while test_mode was free (a
scan_en budget read -180 ps), and a generated clock's port delays count
from its source pin, not from core_clk (172 ps at SS on the AXI ports).

.. list-table:: Partition, 2:1 outline, func setup at SS and worst hold
   :header-rows: 1

   * - View
     - Setup
     - Hold
   * - Sign-off slack check (``--only slack``, first routed partition)
     - +38.7 ps
     - +4.4 ps
   * - OpenROAD, same layout, ``mode_timing.tcl``
     - +38.7 ps
     - (not run at FF then)
   * - Layout tool, one corner, reference pins as written
     - +26.2 ps
     - +4.8 ps (shift FF)
   * - Layout tool, final stage, both corners, budgets of the clock tree stage
     - +20.4 ps
     - +1.0 ps
   * - Layout tool, final stage, four scenes from the routed budgets (current RTL)
     - +34.9 ps
     - +7.9 ps
   * - OpenROAD, ``make timing-rx_port`` on that layout
     - +36.2 ps
     - +12.1 ps (func FF)

The ECO's removal of hold cells from short input paths, which stood in for
the disagreement, is taken out now that the views agree.

Repair buffers in the transmitters' regions
-------------------------------------------

Cells outside a region's group were kept out of the transmitters'
regions by the legaliser, as the tree buffers had been. Every stage now
adds each new cell that stands in a region to its group before
legalisation (``join_regions``). On the routed 2:1 top, 632 cells joined a
group at placement (port buffers and the first repair's buffers), none
after the clock tree stage's and global route's repairs, and one, the
slew buffer, in the ECO. Why the later repairs added none was not traced.

Not checked
-----------

* The remaining 1 to 4 ps between the layout tool's scenes and OpenROAD on
  the partition were not traced path by path.
* A port delay of a generated clock still differs by the layout tool's
  reconvergence pessimism on the clock's common path (about 29 ps at SS on
  the AXI outputs, which have over 400 ps of setup slack).

Closing the routed top
----------------------

With the views agreeing, the first ECO of the 2:1 top with 5 ps of margin
on both checks changed 6,689 nets, routed 14,118 again and left func setup
at SS at -22.8 ps on the TX PCS outputs, whose wires cross the partitions.
With no margin its hold repair put 3,712 buffers round the one end that
missed (``u_port1/xbar_rx_credit``, -1.3 ps in the flow's scenes) without
mending it, and setup again fell to -24.3 ps. OpenROAD read the routed
layout before any ECO at func setup SS +0.9 ps and shift hold FF +0.2 ps,
so the ECO now leaves a layout whose worst slack in its scenes is within
2 ps (the measured difference between the views) and only buffers a load
whose routed wire breaks the slew limit: one 329.6 um wire in the trunk
channel (355 ps at SS against 320), 2 nets routed again.

The sign-off's slack check alone on that layout (commit dc34e9e):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 657 s
         fail hold/shift/FF: -0.000405 ns (at least 0), xbar_rx_credit[1] to u_port1/xbar_rx_credit; 1 of 19199 endpoints miss
   figures: period_ns=0.88889 setup_slack_ns=0.000887 hold_slack_ns=-0.000405

The binding pair is the crossbar's inputs: func setup at SS and shift hold
at FF. In shift scan_en is 1, so every register that the crossbar and TX
PCS inputs reach takes its scan input, and what it holds after shift is
what the chain shifted in. Their shift hold check protects nothing, and the
shift constraints now waive it (commit dc0e12e). ``make
shift-capture-check`` reads both levels flat and finds all 1,036 ends of
those inputs to be D pins of scan flops whose scan enable comes from
scan_en alone; with test_mode added to the inputs it reports 42,474 faults
and fails. The flow's timing of the same layout then reads shift hold at
FF +17.7 ps. The whole run on that layout was stopped after ten checks
(lock to LVS, all passing) once the slack check alone had shown the miss.

The next whole run, with the waiver (commit dc0e12e, started 23:02),
passed 19 checks, slack 36 of 36 among them, before it was stopped when the
core-side lane flush in its RTL was taken back. Its constrained check had
not run yet; in CI's early run of the top on the same constraints that
check failed the waiver (``port_hold: 1036 ports are timed against a clock
for setup, with hold cut``), since the sign-off keeps a clocked port's
hold check. The waiver was taken out again (commit 13758cd), so on that
layout the 0.4 ps shift hold miss stands, and the window between func
setup at SS and shift hold at FF on these inputs is still to be widened by
the intake and credit registers' clocks.

The intake registers' own trees, read flat on this layout, spread over
10.4 to 34.8 ps at SS within one port (9.2 to 28.5 ps at FF), against 33 to
67 ps at the tree builder before the tree buffers were moved to their
loads.

Flat timing against the top's own view
--------------------------------------

The last record set flat timing at -34.6 ps against +0.9 ps in the top's
own sign-off on one crossbar input. Flat timing ran in the layout tool,
whose reference-pin arrival differs from OpenROAD's, on the layout tool's
extraction. Run in OpenROAD on the final layouts of commit e02e73c, with the
same constraints, the worst func setup at SS is on the same kind of path
in both views:

.. list-table:: ``xbar_tx_flit[302]`` into ``u_gbn1.intake_flit[46]``, func SS (ps)
   :header-rows: 1

   * - 
     - Top's own view (partitions as Liberty)
     - Flat (both netlists)
   * - mean CORE_CLK arrival that the lead counts from
     - 464.3 (top's registers)
     - 480.2 (both levels' registers)
   * - input delay (445 + lead)
     - 540.66
     - 524.79
   * - reference register, its late arrival
     - ``u_gbn1.read_flit[143]``, 498.18
     - ``u_port3/u_merge.stored[0][48]``, 518.82
   * - data at the input pin
     - 1038.84
     - 1043.61
   * - capture clock at the register (late, before uncertainty)
     - 1248.47
     - 1247.69
   * - slack
     - +0.89
     - -4.66

The register's clock is the same in both views, and the data's launch
differs by 4.8 ps. Neither view models the budget as defined: the
crossbar launches at 560 ps and takes 445, so its data reaches our pin at
1,005 ps at SS, and both views add the reference register's late arrival
over the mean that the lead counts from, 33.9 ps in the top's view and
38.6 ps flat (the 5% late derate and the register's own offset). The flat
view picks a partition register further above its mean. Counting the
input delays from the clock source, as the definition reads, would make
both views equal and 34 to 39 ps less pessimistic. It was not tried here,
nor whether the sign-off's port budget check, which counts from the mean
through a reference pin, would accept such delays; the flat miss stays in
signoff/pending with this cause.
