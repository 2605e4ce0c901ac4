ananke_pcs whole sign-off 5
===========================

Run: ``signoff run signoff/ananke_pcs.toml --record -j 6``, started at
14:35 on commit 6cfd32f with the top built by make at the content of
commit baa9413 (8 threads; build 6 of the run record ananke_pcs tree
buffers at their loads, and rows in the channels) and the partition that
passed its sixth whole run on this machine. A CI run on a clean clone and
two sign-off runs of single checks in other output folders ran beside it
for part of the time. It took 8,173 s.

What it reported
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  rtl          7 of 7 items passed, 1978 s
   PASS  bench        32 of 32 items passed, 2018 s
   PASS  lvs          7 of 7 items passed, 2384 s
   PASS  crossings    4 of 4 items passed, 2515 s
   PASS  coverage     3 of 3 items passed, 2555 s
   PASS  grid         7 of 7 items passed, 2690 s
   PASS  gatesim      24 of 24 items passed, 3057 s
   PASS  power        19 of 19 items passed, 3307 s
   PASS  macros       11 of 11 items passed, 4028 s
   PASS  placement    4 of 4 items passed, 4371 s
   PASS  parasitics   3 of 3 items passed, 4618 s
   PASS  electrical   13 of 13 items passed, 4618 s
   FAIL  slack        35 of 36 items passed, 4619 s
         fail setup/func/SS: -0.007685 ns (at least 0), xbar_tx_flit[645] to
         u_gbn2.intake_flit[133]$_DFF_P_/D; 3 of 19205 endpoints miss, by 0.01691 ns in all
   PASS  corners      11 of 11 items passed, 4619 s
   PASS  mutants      2 of 2 items passed, 4836 s
   PASS  drc          3 of 3 items passed, 6473 s
   PASS  exceptions   3 of 3 items passed, 7581 s
   FAIL  clocks       13 of 14 items passed, 7581 s
         fail pending/*: nothing fails under the pending row ananke_pcs:clocks:*: remove the row
   PASS  constrained  19 of 19 items passed, 7583 s
   PASS  sdc          37 of 37 items passed, 7586 s
   PASS  ir           2 of 2 items passed, 7877 s
   PASS  routing      6 of 6 items passed, 8173 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ananke_pcs (not signed off): 27 passed; failed: slack, clocks;
   not applicable: frozen, antenna, rebuilt, faults, record

Against the fourth run
----------------------

* Clocks: every item of its own passes, clock pin slew at TT at most
  37.1 ps against 60 (92.7 ps in the fourth run) and port skew with the
  intake registers and the divider listed as offset registers. The one
  failed item is the pending row ``ananke_pcs:clocks:*``, which the run
  read at its end and which no longer covers a miss; the row is taken out.
* Placement passes, 4 of 4 items: OpenROAD's placement check ran to a
  verdict for the first time at the top, on the rows in the channels.
* Levels passes: the partition's [[macro]] entry now gives its GDS, and the
  check read the partition's sixth whole run (SIGNOFF PASS on the same GDS
  and RTL). Power now counts each partition with its own run's 80.14 mW:
  391.1 mW in all.
* Slack fails at one mode and corner: func setup at SS, three endpoints,
  -7.7 ps at worst, all inputs into intake registers of port 2 or the
  crossbar credit into port 0 (below). Every other mode and corner passes.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - -7.7 (``xbar_tx_flit[645]`` into ``u_gbn2.intake_flit[133]``)
     - +36.0
   * - func TT
     - +113.4
     - +26.3
   * - func FF
     - +202.8
     - +16.9
   * - shift SS
     - +320.5
     - +28.8
   * - shift TT
     - +518.2
     - +23.5
   * - shift FF
     - +626.0
     - +9.8

The three misses at func SS: ``xbar_tx_flit[645]`` into
``u_gbn2.intake_flit[133]`` (-7.7 ps), ``xbar_rx_credit[0]`` into
``u_port0`` (-6.1 ps) and ``xbar_tx_flit[739]`` into
``u_gbn2.intake_flit[227]`` (-3.1 ps).

Static IR drop 0.90%, against the top's 2.0% share (1.06% in the fourth
run).

Why the flow read no miss
-------------------------

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), and the crossbar's input budget grows by 560 ps less
that mean. The sign-off takes the mean on its own extraction of the final
layout: 471.3 ps at SS, so the inputs carry 533.7 ps of delay. The flow
takes it once, in the clock tree stage on placement estimates, and keeps it
in the constraints that it writes there: 494.9 ps, 510.1 ps of input delay.
The flow's last repair, the ECO stage, therefore saw these paths 23.6 ps
better than the sign-off does, read +0.00 ps at
``u_gbn2.intake_flit[133]``, and its hold repair had put a delay cell
(``HB1xp67``, 93 ps at SS) on that path, whose hold at FF the flow read at
+48 ps.

Trials in a separate build folder, none landed:

* The constraints read again in a session of the slow corner on the routed
  layout's own extraction gave a mean of 447.4 ps, 24 ps under the
  sign-off's, so the ECO then saw the same paths that much worse than the
  sign-off (-22.8 ps) and failed to repair them; the two extractions differ.
* The ECO stage's setup margin at 20 ps in place of 5 keeps its hold
  repair from adding delay to a path with less setup slack than that: flow
  setup +20.7 ps, hold +1.6 ps, and a sign-off run of the slack check alone
  (own output folder) read func setup at SS -3.1 ps at
  ``xbar_tx_flit[739]`` into ``u_gbn2.intake_flit[227]``, one endpoint,
  behind a buffer that the global route stage's hold repair had put there,
  and hold +5.9 ps.
* The same margin at 30 ps gave the same ECO result (setup +20.7 ps, hold
  +1.6 ps); its sign-off slack check was stopped.
* One ``BUFx12f`` between each tap and its intake buffer, about 14 ps at
  SS, with the ECO margin back at 5 ps: the sign-off's slack check read
  func setup at SS -7.4 ps (``xbar_rx_credit[1]`` into ``u_port1``; the
  intake inputs -4.5 and -1.3 ps) and shift hold at FF +0.0 ps
  (``xbar_tx_flit[522]`` into ``u_gbn2.intake_flit[10]``), where the fifth
  run had +13.2 ps. A uniform shift of the intake clock does not fit: the
  window between the inputs' setup at SS and their hold at FF is too narrow
  for it, and the intake trees' own skew, which the tree builder reported
  at 33 to 67 ps within one tree before its buffers were moved, is the next
  thing to read. The layout of the credit inputs into the partitions also
  moved by several ps from one build to the next.

Landed after the trials
-----------------------

Commit 0555647: the ECO stage takes a single-load hold repair cell off an
input path with less than 25 ps of setup slack in the flow's view, where
the endpoint's worst hold slack at FF, less the cell's delay there, keeps
the 5 ps hold margin. On the top it took ten cells off, among them the
``HB1xp67`` into ``u_gbn2.intake_flit[133]`` (flow setup there had fallen
to -34.1 ps after the ECO's own hold repair) and the buffer into
``u_gbn2.intake_flit[227]``; flow setup +11.6 ps, hold +5.7 ps, no router
or electrical violation. A sign-off run of the slack check alone on that
layout (own output folder, commit 0555647's content built in a separate
build folder) read one miss: func setup at SS -5.2 ps at
``xbar_rx_credit[0]`` into ``u_port0``, behind an ``HB1xp67`` that cannot
come off (flow hold slack 17.2 ps at FF); hold +9.7 ps at worst. No whole
run was made on that layout.

Commit 6a4e544: where such a cell must stay and is a delay cell, it
becomes a ``BUFx2`` if the endpoint's hold slack at FF still keeps the
margin. On the top it changed the ``HB1xp67`` into ``u_port0``'s
``xbar_rx_credit`` pin (flow hold there 18.1 ps before, 13.7 ps after);
flow setup +14.0 ps, hold +5.7 ps, no router or electrical violation. The
sign-off's slack check alone on that layout (own output folder, built in a
separate build folder at that content): PASS, 36 of 36 items, func setup
at SS +0.9 ps (``xbar_tx_flit[75]`` into ``u_gbn0.intake_flit[75]``), hold
+9.8 ps at shift FF. This is the layout that make builds from commit
6a4e544; its whole run has not been made.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +0.9
     - +36.0
   * - func TT
     - +117.1
     - +26.3
   * - func FF
     - +202.8
     - +16.9
   * - shift SS
     - +320.5
     - +20.7
   * - shift TT
     - +518.2
     - +18.9
   * - shift FF
     - +626.0
     - +9.8
