rx_port clock tree
==================

The partition's share of the 560 ps insertion cap is what the top's trunk
leaves: the trunk reaches the partition's ``core_clk`` pin at 295.9 ps
derated (clock trunk plan, section Latency budget), so every register and
SRAM must see ``CORE_CLK`` within 264 ps of that pin at SS with the 5%
derate. These runs built the tree on the placed partition, one change at a
time, and read the latest register's arrival from wires estimated on M5.

First tree
----------

The tree builder run from the clock pins, with ``BUFx12f``, ``BUFx8`` and
``BUFx4f`` in SLVT, reached the latest register at 290 ps, 26 ps over the
share. The latest path at SS, derated::

     6.60    6.60 ^ core_clk (in)
    17.38   23.98 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
    14.27   38.25 ^ clkbuf_leaf_1_core_clk/Y (BUFx4f_ASAP7_75t_SL)
    41.20   79.45 ^ _6501_/Y (OA222x2_ASAP7_75t_SL)
    51.73  131.18 ^ u_root_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
    40.10  171.27 ^ clkbuf_1_0_0__2490_/Y (BUFx12f_ASAP7_75t_SL)
    39.73  211.01 ^ clkbuf_2_2_0__2490_/Y (BUFx12f_ASAP7_75t_SL)
    35.98  246.99 ^ clkbuf_4_8__f__2490_/Y (BUFx12f_ASAP7_75t_SL)
    37.35  284.34 ^ clkbuf_leaf_128__2490_/Y (BUFx4f_ASAP7_75t_SL)

Three causes stand out:

* The test mux is synthesized as an OA222 with the functional clock on two
  of its pins. The tree builder takes the two pins as sinks and builds a
  small tree to them, two buffers and 32 ps ahead of every register.
* The root gate is the RTL's ``ICGx4`` in RVT and takes 52 ps.
* The placer had pulled the four lane muxes towards the west edge, where
  ``scan_clk`` and ``test_mode`` enter, up to 48 um from their lane clock
  pins. The lane trees came out at 143 to 191 ps, and the SCAN_CLK balance
  padded them further.

Changes
-------

Each change was judged on the same placement, the last two on the
placement of the resynthesized netlist.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest register (ps, SS)
     - Lane registers (ps, SS)
     - Note
   * - from the pins, as above
     - 290
     - 143 to 191
     -
   * - named nets behind the muxes and gates (``-clk_nets``)
     - 486
     - 126 to 194
     - the correction region is no longer balanced against the root region
   * - from the pins, buffers ahead of the muxes removed, gates in SLVT
     - 247
     - 106 to 156
     -
   * - as before, ``BUFx16f`` at the root, ``BUFx8`` and ``BUFx12f`` below
     - 236
     - 120 to 174
     -
   * - as before, muxes at their pins, correction gate at its region's
       centre, SRAM clock pins off the tree
     - 253
     - 106 to 123
     - the 17 ps were not split between the three changes
   * - resynthesized netlist, ``BUFx16f`` and ``BUFx12f`` only, SRAMs hung
       on their own buffers as below
     - 260
     - not read
     - extracted on the final database: 250.9

The buffers ahead of each mux are removed after the tree is built; the port
then drives its mux, which stands at the pin, directly. This shifts every
register of that clock alike, so the balance holds.

SRAM clocks
-----------

The SRAM clock pins are taken off before the tree is built and put back
after it, each SRAM on a ``BUFx16f`` of its own fed from a tree net two
buffers above the registers, so that the SRAM is clocked one buffer delay
ahead of the registers that drive it. A first try on the first placement
took the net above the leaf buffer nearest to the SRAM and put the buffer
beside the tree's own buffer: its SRAMs arrived at 207 to 318 ps, the far
ones late, because that net did not come near them. Two places for the
buffer on the nearest net of that height were then compared on the
resynthesized netlist:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Latest register (ps, SS)
     - SRAMs (ps, SS)
     - Hold buffers after the tree
   * - beside the net's nearest cell, driving the long wire
     - 257
     - 219 to 259
     - 572
   * - at the SRAM, the wire on the tree's net
     - 260
     - 216 to 229
     - 392

The second keeps every SRAM 20 to 35 ps ahead of the registers at SS and 13
to 22 ps at FF, and saves about 180 hold buffers on the SRAM inputs for
3 ps of insertion, so it is the one in the flow.

Port buffers
------------

Sign-off's electrical check of the first routed partition (``a9f3060``)
failed on the clock ports: "6 ports meet logic with no buffer or pad
between: cfg_clk, core_clk, rx_lane_clk[0] ...". The flow had removed all
of the tree builder's buffers ahead of each mux. It now keeps the port's
own buffer and removes only the two behind it, which put 16 ps back on
every register: the latest register of the routed partition moved from
250.9 to 267.0 ps, 562.9 ps from the top's pin, over the cap.

The latest path then read, at SS derated on extracted wires::

     5.75    5.75 ^ core_clk (in)
    19.31   25.06 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    45.69   70.75 ^ _6755_/Y (OA222x2_ASAP7_75t_SL)
    32.68  103.43 ^ u_root_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
    43.11  146.54 ^ clkbuf_1_0_0__2499_/Y (BUFx16f_ASAP7_75t_SL)
    37.05  183.59 ^ clkbuf_2_2_0__2499_/Y (BUFx16f_ASAP7_75t_SL)
    40.40  223.99 ^ clkbuf_3_6__f__2499_/Y (BUFx16f_ASAP7_75t_SL)
    39.64  263.62 ^ clkbuf_leaf_71__2499_/Y (BUFx12f_ASAP7_75t_SL)

The leaf buffer drives 48 registers there. Settings of the tree builder
were compared on the clock tree stage's estimate, where the latest
register read 282 ps:

.. list-table::
   :header-rows: 1

   * - Setting
     - Latest register, estimate (ps)
   * - ``BUFx12f`` as the root buffer in place of ``BUFx16f``
     - 280
   * - as before, leaves of at most 32 registers
     - 267
   * - as before, leaves of at most 24 registers
     - 295
   * - as before, leaves of at most 40 registers
     - 273

Leaves of 32 registers are in the flow.

Result
------

On the final database of ``b012226`` with the port budget what-if's
constraints (run ``lead-b012226`` of the port budget record), with
extracted parasitics, the latest register sees ``CORE_CLK`` 253.7 ps after
the partition pin, 549.6 ps after the top's pin, 10.4 ps inside the cap.
The lane trees are 135 to 142 ps deep with at most 6.7 ps of skew at SS.
The clock report (``make clock-report-rx_port``) lists every figure; two of
the trunk plan's segment budgets are missed:

.. list-table::
   :header-rows: 1

   * - Segment, raw at SS
     - Budget (ps)
     - Measured (ps)
   * - top's pin to the root gate
     - 284
     - 346.9
   * - root gate to the correction gate
     - 50
     - 63.4
   * - root gate to its latest register
     - 249
     - 176.5
   * - correction gate to its latest register
     - 199
     - 109.7
   * - top's pin to the latest register
     - 533
     - 523.4

The partition's port buffer and test mux, 65 ps raw with the pin, stand
between the pin and the root gate, and the trunk plan gave that segment
3 ps. The tree builder balances the correction region against the root
region and taps the correction gate where that balance needs it. The
totals meet their budgets, so the plan's split of the partition's share is
what is missed, not the cap.

Not checked: the tree on a routed top, and flat timing across both levels.
