ananke_pcs clock tree
=====================

The top's clock tree stage was built on the placed top of commit 3f2c8fe,
with the views of the routed partition, one change at a time. Figures are
read at the clock tree stage at SS with the 5% derate, on wires estimated
from placement (clock nets on M5), unless marked otherwise. The clock trunk
plan, section Latency budget, wants the top's registers where the
partition's are: the partition pin's arrival plus the partition's mean
arrival of 215.3 ps from its views.

Tree builder alone
------------------

The tree builder was run on the eight tap nets and the four retry gates'
nets, with the partitions' clock pins and the retry gates left on the taps
as sinks. It balanced the top's registers against the insertion delay in
the partition's model, but hung each partition pin three buffers below its
tap::

    33.23 1181.14 ^ clock_trunk_core_tap_0/Y (BUFx12f_ASAP7_75t_SL)
    15.23 1196.37 ^ clkbuf_0__0580_/Y (BUFx12f_ASAP7_75t_SL)
    15.62 1211.99 ^ clkbuf_1_0__f__0580_/Y (BUFx12f_ASAP7_75t_SL)
    15.40 1227.39 ^ clkbuf_leaf_0__0580_/Y (BUFx12f_ASAP7_75t_SL)
     0.33 1227.72 ^ u_port0/core_clk (rx_port)

That put every partition 46 ps later than the trunk allows, and the top's
registers, balanced to it, at a mean of 551 ps. Each retry gate was taken
as one more register, so its own tree of about 100 ps came after the rest.
The scan clock had no tree at all: one unbuffered wire from the west pin to
the four partitions' ``scan_clk`` pins, with 4.5 ns of slew at port 3's pin
and hold misses of up to 1.3 ns.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition pin (ps)
     - Top's registers, mean (ps)
     - Retry regions, mean of late arrivals (ps)
     - Hold WNS before repair (ps, FF)
   * - tree builder alone, as above
     - 338.8
     - 551
     - 685 to 695
     - -1271
   * - partition pins taken off before the tree and put back on their taps;
       a chain of ``BUFx12f`` at each tap brings the top's registers to the
       partition's mean
     - 294
     - 479.6 to 485.1 at the taps
     - 605 to 612
     - -1271
   * - retry gates also put back on their taps; ``scan_clk`` buffered at the
       pin, with a tree to the partitions; port delays of the first
       constraints reading removed before the second
     - 291
     - 483.3 to 488.6 at the taps, target 480
     - 504 to 535
     - -382

The partition pin and the retry regions are late arrivals; the top's
registers are midway between early and late, as the port budgets take them.

* With the gates on the taps, each retry region lands 8 ps before to 13 ps
  after the ungated registers of its column.
* Seven balance stages of 13 to 15 ps each are needed at every tap, eight
  at one tap in some runs.
* The replay SRAMs hang three buffers above their registers. The tree nets
  that close to the root lie 95 to 155 um from the SRAMs' clock pins, which
  sit at their north corner.

Other faults found on the way
-----------------------------

* The stage read the constraints once before the tree and once after it.
  The scan budgets are given with ``-add_delay``, so the first reading's
  delays at the pin stayed beside the new ones, and ``scan_en`` had a hold
  requirement of 753 ps at FF at every register (-717 ps). The port delays
  are now removed before the second reading.
* The divider flop is clocked at the trunk root and its scan output feeds
  the next flop in its chain, clocked at a tap about 300 ps later at FF
  (-304 ps). Hold repair adds nothing to that net, which is part of
  ``CFG_CLK``'s source; the scan input now has a buffer of its own, and
  repair closes it.
* With ``-max_slew 80`` alone the tree builder still left up to 191 ps of
  slew at SS at intake registers far from their leaf buffer, and those
  registers were clocked up to 70 ps late at FF, which broke input hold on
  ``xbar_tx_flit``. Leaves of at most 20 um bring the tree builder's own
  figure down to 99 to 126 ps; the sign-off check of clock slew has not run
  on the top.
* Each trunk buffer's output net had the buffer's name. OpenSTA then read
  the top's SPEF nodes of those nets as pins of the buffers and dropped them
  (6,195 warnings in the first flat run); the nets are renamed.

Not checked here: the trees on a routed top, which the routing record
gives, and sign-off's clock checks.
