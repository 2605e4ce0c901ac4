ananke_pcs first whole sign-off
===============================

Run: ``signoff run signoff/ananke_pcs.toml --record`` on commit 32ed68f,
on the top built by make at that commit after its ECO stage, with the
partition of commit c821b14 (the partition's whole run, run record rx_port
whole sign-off). A CI run on a clean clone overlapped its first half, and
the machine ran out of memory once: the coverage check's first bench build
was killed, and the check was run again within the same run and passed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 125 s
   PASS  design       14 of 14 items passed, 134 s
   FAIL  structure    6 of 7 items passed, 142 s
         fail unread_input: 4 unread inputs not listed under [[allow]]:
           axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  rtl          7 of 7 items passed, 955 s
   PASS  bench        32 of 32 items passed, 1432 s
   FAIL  gatesim      0 of 24 items passed, 1734 s
         fail synth/test=workload: fails from seed1, seed2: %Error: link_check.sv:255:
           Assertion failed in tb.dut.u_u_port1.u_lchk_b
   PASS  coverage     3 of 3 items passed, 1835 s
   PASS  mutants      2 of 2 items passed, 1943 s
   ERROR placement    3 of 4 items passed, 2147 s
         error legal: check_placement gave no verdict
   PASS  grid         7 of 7 items passed, 3969 s
   PASS  lvs          7 of 7 items passed, 4765 s
   PASS  power        19 of 19 items passed, 4871 s
   PASS  parasitics   3 of 3 items passed, 5349 s
   FAIL  electrical   12 of 13 items passed, 5350 s
         fail port_buffers: 5 ports meet logic with no buffer or pad between:
           core_clk, xbar_tx_flit[651], xbar_tx_flit[907], xbar_tx_flit[940], xbar_tx_flit[948]
   FAIL  slack        33 of 36 items passed, 5354 s
         fail setup/func/SS: -0.007384 ns, xbar_rx_credit[1] to u_port1/xbar_rx_credit;
           11 of 19205 endpoints miss
         fail hold/shift/TT: -0.010678 ns, xbar_rx_credit[3] to u_port3/xbar_rx_credit
         fail hold/shift/FF: -0.024765 ns, xbar_rx_credit[3] to u_port3/xbar_rx_credit;
           4 of 19199 endpoints miss
   PASS  corners      11 of 11 items passed, 5355 s
   FAIL  crossings    1 of 3 items passed, 5445 s
         fail unlisted/func: 16 crossings with no [[crossing]] entry:
           rx_lane_rst_n[0] (asynchronous) to u_port0.rx_lane_rst_n[0] ...
         fail reset/core_rst_n: core_rst_n reaches u_port0.core_rst_n, which is no flip-flop ...
   PASS  macros       11 of 11 items passed, 5562 s

Diagnosis
---------

* structure: ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are unread, since
  every register is a 32-bit word. They are listed under ``[[allow]]`` in
  the configuration after this run (commit after 32ed68f).
* gatesim: as in the partition's run, a unit assertion
  (``link_check.sv:255`` in port 1's path B checker) fires from random
  starts before the synchronized reset has acted. The partitions are
  simulated as RTL at this level.
* placement: the sign-off's ``check_placement`` stopped with
  ``vector::_M_range_check: __n (which is 624) >= this->size() (which is
  394)`` and gave no verdict; the flow's own ``check_placement`` passes on
  the same database after the ECO stage. It stands open as a tool item.
* slack: the top's own paths pass; the misses are the crossbar's credit
  input into each partition, timed by the partition's Liberty view, where
  the top carries the hold padding that the partition's pin needs: setup
  -7.4 ps at SS in func and hold -24.8 ps at FF in shift. The partition's
  input budget should take that padding inside the partition, where its
  setup has room.
* electrical: ``core_clk`` meets the test mux with no buffer, as the trunk
  plan places it, and four ``xbar_tx_flit`` pins reach their intake
  registers through a hold buffer with no port buffer in front.
* crossings: the top's check does not follow the reset pins into the
  hardened partitions, where the partition's own run lists and passes their
  synchronizers; ``rx_lane_rst_n`` and ``core_rst_n`` into the partitions
  need entries of their own at this level.

Not finished when this record was written (the run had taken 5,562 s and
was still running its DRC windows): drc, ir, routing, clocks, sdc,
constrained, exceptions, levels and the record. Their results are not
known here. The levels check cannot pass, since the partition's run fails
gatesim and ir. The shift-mode false path through the CFG_CLK divider's
buffer, which this run read, made OpenROAD crash in the sign-off's early
run of the top and was taken out after this run.

