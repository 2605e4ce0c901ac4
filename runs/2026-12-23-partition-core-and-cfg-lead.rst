Partition core and CFG_CLK lead
===============================

What was missed
---------------

On the layouts of commit 8052df6 (the partition's twelfth and the top's
tenth whole sign-off, both SIGNOFF PASS) ``make clock-report-ananke_pcs``
missed 11 targets and ``make flat-timing`` had worsened:

.. list-table::
   :header-rows: 1

   * - Figure (SS, flat)
     - Limit
     - Layouts of commit 8052df6
   * - ``CORE_CLK`` insertion from the top's pin
     - 560 ps
     - 571.6 ps
   * - root gate to its latest leaf, raw
     - 200 ps
     - 211.2 ps, every partition
   * - latest leaf of a root region, raw
     - 533 ps
     - 538.2 to 544.4 ps
   * - root gates from the top's pin, raw
     - 333 ps
     - up to 333.2 ps
   * - retry gates from the top's pin, raw
     - 385 ps
     - up to 402.2 ps
   * - flat func setup at SS
     - 0 ps
     - -60.5 ps
   * - flat shift hold at SS and FF
     - 0 ps
     - -76.7 and -64.5 ps

Cause 1: the partition's core height
------------------------------------

The partition's floorplan rounded the core's height to the nearest
2.16 um step for the utilization that the synthesized cells asked for,
and of the widths it took the one whose top came closest to 2:1. After
the RTL change of commit 4eceaee (8,384.4 um2 of cells) that gave a
125.28 x 164.16 um core. The tree from the root gate, which stands in the
top row under the ``core_clk`` pin, reaches a core height down and half a
width across; the tree builder gave it 14 levels.

Four cores of the same netlist, built to the clock tree stage by make
with THREADS=8 (scratch worktrees with the outline forced, then the flow
of commit 08a67dc for the last), SS, from the ``core_clk`` pin:

.. list-table::
   :header-rows: 1

   * - Core (um)
     - Reach (um)
     - Levels
     - Latest register (ps)
     - Root gate to latest register (ps)
     - Mean CORE_CLK register (ps)
   * - 125.28 x 164.16
     - 226.8
     - 14
     - 279.4
     - 204.4
     - 246.3
   * - 125.28 x 162.00
     - 224.6
     - 13
     - 271.8
     - 197.9
     - 236.7
   * - 127.44 x 159.84
     - 223.6
     - 13
     - 267.9
     - 197.1
     - 238.2
   * - 129.60 x 157.68
     - 222.5
     - 13
     - 261.7
     - 188.6
     - 233.3

The 125.28 x 162.00 um core would have come out at 54.5% estimated
utilization, at the edge of the project's half-point tolerance; the final
utilization has run about 0.1 point above the estimate.

Mend (commit 08a67dc): each width is tried with the heights on the step
below and above the one that the utilization asks for, and of the
outlines within the utilization and aspect tolerances the one with the
shortest reach (height plus half the width) is taken. On this netlist
that is 129.60 x 157.68 um (die 133.92 x 162.00 um, 21,695 um2; top
565.92 x 276.48 um, aspect 2.05).

The wider partition leaves 4.32 um channels at the top, which the two
2.16 um halos filled: the top's floorplan stopped for want of room for its
channel rows. With no halo on the channel sides (commit 5aa788a) the
rows' rails ran to the partitions' edges, and the router found 7,212
shorts on M2 between them and the partitions' supply shapes. The halos
beside a narrow channel are now cut to 1.08 um, which leaves 2.16 um of
rows (commit f0d98dc).

The narrower channels left seven wires from the north band to the rows
under the partitions (168 to 178 um of Manhattan length) over the slew
limit after the ECO's double-spacing reroute, 334 to 591 ps at SS, and the
final stage stopped. The ECO now puts such a wire's buffer into the
channel row nearest its halfway point and makes that channel's blockage
soft (commits 4ee6285 and 7e51001); twelve pins got a buffer there, and
no pin was over the limit afterwards.

Cause 2: CFG_CLK timed from a bare pin
--------------------------------------

The top divides ``CFG_CLK`` from ``CORE_CLK`` at its trunk root, so
``cfg_clk`` reaches a partition pin well after ``core_clk`` reaches its
own, and the partition's ``CFG_CLK`` tree is about 115 ps shallower than
its ``CORE_CLK`` tree (SS, tree stage: mean 233.3 ps against 118.1 ps).
The partition timed both from bare pins, so its ``CFG_CLK`` registers
launched about 115 ps before its ``CORE_CLK`` registers captured, and hold
repair put delay cells on the register bus's paths into the core. On
``u_regs.port_enable`` into ``u_port_reset.hold_count[1]`` (tree stage of
the 164.16 um core) they were HB4xp67, HB2xp67, BUFx2, HB2xp67 and BUFx2,
303 ps at SS, and across both levels, where ``cfg_clk`` comes 84 ps after
``core_clk`` at those registers, that path missed func setup by 60.5 ps.

Mend: the partition's constraints give ``CFG_CLK`` a source latency, the
lead that the top's trunk gives the pin. The first version took the
partition's own balance (the ``CORE_CLK`` registers' mean less the
``CFG_CLK`` registers', 113.3 ps at SS; commit 1487d5e), and the top's
clock step then measured the pins at 132.8 to 136.9 ps (build of commit
a2cb885). The lead was set to 136.9 ps (commit ff6778b), after which the
top, rebuilt on that partition, measured 123.1 to 129.3 ps; it is now the
middle, 130.0 ps at SS, scaled with the corner as the crossbar's lead is
(commit 8a7cdbb). The views and the clock report count from the bare pins
and unset it. With the first version, at the clock tree stage, the worst
``CFG_CLK`` to ``CORE_CLK`` setup path had +301 ps at SS.

The budget stage had counted port delays of such a clock from its source
without taking its own source latency out, and the routed partition's
final report read the ``CFG_CLK`` outputs' hold 88.3 ps too pessimistic
(-32.9 ps), where OpenROAD, the sign-off's timer, read +55.4 ps on the same
layout. It now takes it out (commit 8a7cdbb).

Shift hold into the register bus
--------------------------------

The partition's thirteenth whole sign-off run (below) missed shift hold at
FF by 1.8 ps on ``cfg_addr[1]`` into ``u_regs.clear_index[2]``: the scan
clock reaches the ``CFG_CLK`` registers through a longer leg (211.0 ps at
FF) than the reference register of the tester's budget (173.9 ps), and the
flow's constraints had given the tester's budgets to the scan ports alone,
so hold repair never saw those inputs. The flow's mode now carries the
shift budgets on every port (commit 8a7cdbb), and the fourteenth run
passes with +15.4 ps of hold.

Crossbar inputs into the intake registers
-----------------------------------------

The top's crossbar inputs into the intake registers hold a narrow window
between func setup at SS and shift hold at FF, which the delay cells of
the shift hold repair cost about three times over at SS. The rebuilt
partition's views put its registers' mean ``CORE_CLK`` arrival 9.5 ps
later than the build before (219.6 against 210.1 ps at SS), the clock step
balanced the top's registers that much later, and the crossbar's budget,
counted from their mean, with them; the intake registers, clocked ahead of
the balance chain, did not move. Before the ECO the top missed func setup
by 26.9 ps there, and after it by 3.8 ps in the flow's scenes (2.9 ps in
OpenROAD, commit 8a7cdbb's ECO): its trim of the delay cells took the first
100 missing ends once, stopped at HB1xp67, and kept 10 ps of hold. It now
takes all missing ends in rounds until a round trims nothing, steps an
HB1xp67 to a BUFx2 (legalized again where the wider cell overlaps), and
keeps the ECO's 2 ps tolerance of hold (commit 3e39296): 195 cells were
trimmed, and the routed top reads -0.6 ps in the flow's scenes and +0.2 ps
in OpenROAD at func SS, with shift hold at FF +10.6 ps in OpenROAD.

Layouts
-------

The partition of commit 8a7cdbb (its fourteenth whole sign-off, SIGNOFF
PASS) under the top of commit 3e39296 (the top's eleventh whole sign-off),
read flat by ``make clock-report-ananke_pcs`` and ``make flat-timing`` on
2026-12-24:

.. list-table::
   :header-rows: 1

   * - Figure (SS, flat)
     - Limit
     - Layouts of commit 8052df6
     - Layouts of commit 3e39296
   * - ``CORE_CLK`` insertion from the top's pin
     - 560 ps
     - 571.6 ps
     - 540.5 ps
   * - root gate to its latest leaf, raw
     - 200 ps
     - 211.2 ps
     - 190.9 ps
   * - latest leaf of a root region, raw
     - 533 ps
     - 538.2 to 544.4 ps
     - 509.0 to 514.8 ps
   * - root gates from the top's pin, raw
     - 333 ps
     - up to 333.2 ps
     - 318.0 to 323.8 ps
   * - retry gates from the top's pin, raw
     - 385 ps
     - up to 402.2 ps
     - 358.5 to 368.1 ps
   * - ``CORE_CLK`` to ``CFG_CLK`` skew over the partitions
     - 100 ps
     - 34.8 ps
     - 46.3 ps
   * - flat func setup at SS
     - 0 ps
     - -60.5 ps (CFG_CLK to CORE_CLK in the partitions)
     - -5.5 ps (crossbar inputs into the intake registers)
   * - flat func hold at SS and FF
     - 0 ps
     - 
     - +31.7 and +15.4 ps
   * - flat shift hold at SS and FF
     - 0 ps
     - -76.7 and -64.5 ps
     - -40.0 and -21.1 ps

Every clock target is met, with 19.5 ps of room under the insertion cap.
Port 2's retry gate, 402.2 ps on the layouts of commit 8052df6, is at
362.4 ps; why it was late there was not traced. The ``CFG_CLK`` to
``CORE_CLK`` paths inside the partitions no longer bind flat timing: the
worst func setup at SS is now on the crossbar's inputs into the intake
registers, where the flat view counts the input budget from a partition
register 3.7 ps later than the top's own view does (signoff/pending,
flat_timing). The routed top reads the cfg_clk pins 145.7 to 150.5 ps
(derated) after the core_clk pins, 15.7 to 20.5 ps more than the 130.0 ps
that the partition is timed with; flat func hold still has +15.4 ps at FF.
Flat timing stays open, so the design is not signed off.
