rx_port static IR and gate-level starts
=======================================

The partition's whole sign-off run at commit c821b14 failed two checks: ir
(3.03% on VDD, 2.34% on VSS, against the partition's 1% share) and gatesim
(an assertion from random starts). This record covers the runs that found
the causes and checked the fixes.

IR at the lane FIFOs
--------------------

The worst nodes were the four lane FIFO SRAMs (21.2 mV at
``u_lane1.u_fifo.u_mem``). Each FIFO's supply pins are eleven M4 bars,
0.096 um wide, across its 6.08 um width. The core's M5 straps, 4.32 um
apart, crossed a FIFO once or twice, and on ``u_lane1`` and ``u_lane2`` the
floorplan's own log shows the vias of one crossing removed at the SRAM's pin
edge (22 PDN-0195 warnings), so each FIFO drew its current along its bars to
a single column of vias.

The sign-off's power check gives each FIFO 5.96 mW: the fakeregfile
Liberty's own internal power at the workload's activity (5.2 mW) plus the
0.6 mW of the IR limit's ``macro_mw``, which the command adds to it. The
specification takes 0.6 mW per FIFO. The grid below was sized to pass at
the sign-off's figure.

A scratch session (not committed) read the routed partition, replaced its
grid by a candidate's, set the SRAMs' power by hand and solved both nets
from the committed feed points. Worst drop at 5.96 mW per FIFO and 7.4 mW
per 128x64 SRAM, other cells at the tool's default activity:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - as built at c821b14
     - 29.7
     - 20.0
   * - M5 macro straps, 0.12 um at 0.96 um pitch, lane FIFOs only
     - 6.8
     - 5.3
   * - the same over all eight SRAMs
     - 5.9
     - 5.0
   * - 0.64 um pitch on the FIFOs, 0.96 um on the 128x64 SRAMs
     - 4.9
     - 4.0
   * - the same at the specification's 0.6 and 1.2 mW
     - 1.8
     - 1.7

The scratch figures are larger than the sign-off's (29.7 against 21.2 mV on
the old grid), so they served only to compare grids. The last grid went
into ``flow/rx_port/pdn.tcl`` (commit 6326113). The sign-off's ir check on
that layout (``--only ir``, 2,199 s):

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 2199 s
         fail drop/VSS: 1.0129 % (at most 1), 7.09 mV at u_lane1.u_fifo.u_mem_clock7849 (47.304, 17.82)

VDD passed and the FIFOs themselves read 3.7 to 4.9 mV on VSS. The worst
node had moved to the FIFO's clock buffers, at the start of a row beside the
FIFO's halo: the nearest VSS strap on M5 stood in the halo, where no rail
runs, and the row's rails reached the next one 4 um away. The core's M5
straps now stand at half the M6 pitch (2.16 um). The whole run that checks
this layout is recorded in the next partition sign-off record.

Gate-level runs from random starts
----------------------------------

Every gatesim run failed in its first cycle, in the partition's run on
``gbn_tx.sv:865`` and in the top's on ``link_check.sv:255``. The sign-off
starts gate-level runs from random register values. The units' assertions
were disabled only by their synchronized reset, which itself holds a random
value for its first two edges, so they judged random state. Each unit with
assertions now has a ``reset_seen`` instance that turns its assertions on
after its reset has been held for eight edges (commit 645eb8e). It drives
nothing else, so synthesis removes it and the netlists are unchanged (no
``reset_seen`` register in either synthesized netlist).

The top's gatesim, run alone on the existing netlists after the change:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 1068 s
         fail pending/*: nothing fails under the pending row ananke_pcs:gatesim:*: remove the row

All 24 runs passed; the only failure was the stale pending row, which was
then removed.

Not run
-------

The partition's gatesim was not run alone; it is part of the next whole
run. The scratch IR session is not part of the repository and is not a
check; the sign-off's ir is.
