First hand-off build and read-back
==================================

``make handoff`` and ``make handoff-check`` on the layouts of commit 2f49a4a:
both levels routed to their final databases in another build folder and
copied into this one, with the hand-off scripts of commit 25d798b. Before
the first run the content stamps of every stage were checked against this
checkout and none had changed, and ``make -n`` with the stamps held old
showed no stage to rerun. The view sessions ran on 4 threads, one at a time,
and the read-back on two sessions of 2 threads.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``rx_port``
     - ``ananke_pcs``
   * - GDS, dates cleared
     - 114.0 MB
     - 310.0 MB
   * - LEF
     - 92 kB, 144.72 x 144.72 um, 515 signal pins
     - 636 kB, 628.56 x 259.20 um, 3,797 signal pins
   * - Liberty, SS, TT and FF
     - 2.4 MB each
     - 17.8 to 18.1 MB each
   * - netlist
     - 12.8 MB
     - 9.2 MB
   * - SPEF, one a corner
     - 77.5 MB each
     - 121.7 MB each
   * - SDC, func and shift at each corner
     - 0.20 to 0.22 MB each
     - 1.57 to 1.64 MB each
   * - latency tables
     - 3
     -

The whole hand-off takes 1.1 GB. ``make handoff`` took 6 min 0 s with the
partition's views already written (their three sessions took 2 min 23 s
before it), while a whole sign-off ran on the same machine, and 3 min 21 s
the second time, from an empty ``build/handoff``. The partition's LEF,
models and arrival files written on 4 threads were the same bytes as those
that the flow had written on 8. The second ``make handoff`` gave the same
SHA256SUMS for both levels, every file included (see the table at the
end).

The view sessions' warnings, quoted in the tools notes, are of three kinds,
and none names a missing object:

* every model session warns that the model leaves out exceptions with
  ``-through`` or ``-to``. At the top these are false paths, so the model
  is tighter there, not looser. In the partition they are the same scan
  false paths and the inner lane crossings, which the model carries no
  path of.
* the top's model sessions, on its flow constraints, warn that
  ``test_mode`` leads to the reference register of its own input delay,
  where the timer cuts the loop.
* the top's func and shift sessions, with the partitions' models under case
  analysis, warn that a model cannot know which of its pins switch
  together.

Read-back
---------

The first ``make handoff-check`` failed on two faults of the check itself.
A full adder's carry output left open at the top (three in ``u_gbn1``) has
no net at all, and the query of its loads turned into a warning that a net
named NULL was not found; and the Liberty lists each bus beside its bits,
which the pin comparison took for extra pins. Both were fixed in the check
(commit 25d798b), and the second run passed in 5 min 49 s. The last run, on
the second build below, passed in 4 min 3 s (lines from its summary)::

   views slow                                    read  0 faults
   rx_port func slow                             6 clocks, 3320 drivers without parasitics, none loaded  setup 36.2 ps, hold 40.4 ps
   rx_port func fast                             6 clocks, 3320 drivers without parasitics, none loaded  setup 158.1 ps, hold 7.0 ps
   ananke_pcs func slow                          19 clocks, 1443 drivers without parasitics, none loaded  setup -6.6 ps, hold 35.3 ps
   ananke_pcs shift fast                         2 clocks, 1443 drivers without parasitics, none loaded  setup 614.2 ps, hold 11.2 ps
   rx_port pins                                  netlist against LEF and Liberty  515 ports
   ananke_pcs pins                               netlist against LEF and Liberty  3797 ports
   rx_port gds                                   outline 144.720 x 144.720 um  LEF 144.720 x 144.720 um
   ananke_pcs gds                                outline 628.560 x 259.200 um  LEF 628.560 x 259.200 um
   Hand-off read-back: pass

The drivers without parasitics are outputs that drive nothing: the full
adders' unused carry and the SRAMs' unread data bits, whose nets have no
wire.

To see the check fail, ``rx_port_func_slow.sdc`` was copied with one line
added, ``set_input_delay 100 -clock [get_clocks {CORE_CLK}] -max [get_ports
{xbar_rx_credit_spare}]``, and read in that session in place of its own
(``make handoff-check HANDOFF_CHECK_ARGS='--sdc
rx_port:func:slow=FILE'``). It failed, in 4 min 53 s, on that line alone::

   FAIL rx_port func slow: a constraint names nothing: [WARNING STA-0366] port 'xbar_rx_credit_spare' not found.
   Hand-off read-back: FAIL

Slack as read back
------------------

The read-back prints the worst slack of each session for the record. It
reads the flow's own extraction in the open OpenROAD, with the partitions'
models at the top, so it is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Sign-off, last figure
   * - ``rx_port`` func SS
     - +36.2
     - +40.4
     - +34.3 setup (whole run 5, commit fa35912)
   * - ``rx_port`` worst hold (func FF)
     -
     - +7.0
     - +2.6 (shift FF, whole run 5)
   * - ``ananke_pcs`` func SS
     - -6.6
     - +35.3
     - +0.9 setup, slack check alone on the layout of commit 6a4e544
   * - ``ananke_pcs`` worst hold (shift FF)
     -
     - +11.2
     - +9.8 (same run)

The top's -6.6 ps is of the size of the open func setup item in
``signoff/pending`` (-7.7 ps in the top's fifth whole run) and was not
diagnosed here.

Found, not fixed
----------------

* The top's model gives ``core_clk`` a ``max_clock_tree_path`` of 796.85 ps
  at SS (664.02 at TT, 594.41 at FF), half a ``CORE_CLK`` period plus the
  raw arrival at the retry gates' clock pins. The registers and SRAMs of
  both levels see at most 529.2 ps with the derate (clock report, layout of
  commit baa9413). The integration notes
  tell the chip to take the top's insertion from the clock figures instead.
  The partition's model has no such term.
* The clock figures in the integration notes come from the clock report of
  the top of commit baa9413. The top's ECO stage has changed since, and the
  report was not run again on this build.
* The hand-off GDS was not run through DRC or LVS. Apart from its dates it
  is the flow's merged GDS, the file that the sign-off's DRC and LVS read,
  and no whole sign-off run has been made on this layout of the top.

Floorplan stage rerun
---------------------

Moving the abstract script out of ``flow/ananke_pcs/`` changed the file
list that the top's floorplan stamp hashes, and a check of the stamps ran
the top's floorplan stage once, for about 5 s on 8 threads, before the
cause was seen. It wrote the same floorplan database as before, byte for
byte, so no later stamp changed. The same happens once in any build folder
whose top was built before this change.

Reproducibility
---------------

The first 16 hex digits of each level's SHA256SUMS, for the two builds.
The partition's LEF and models were copied both times from the views that
the top reads, whose own repeat is shown above.

.. list-table::
   :header-rows: 1

   * - Level
     - First build
     - Second build
   * - ``rx_port``, SHA256SUMS (18 files)
     - fd6db5b42e6cc0da
     - fd6db5b42e6cc0da
   * - ``ananke_pcs``, SHA256SUMS (15 files)
     - b247144b27db0267
     - b247144b27db0267

Hand-off of the 2:1 layouts
---------------------------

``make handoff`` and ``make handoff-check`` on the build of commit e02e73c
(the views took 9 min 20 s of CPU beside a whole sign-off run). The first
read-back stopped in every session with ``[ERROR STA-0100] unsupported
object type Port``: an input port stood among the unannotated drivers, and
OpenSTA gives no net for a port object. The script now takes a port's net
by its name (commit b2b3ba7), and the read-back passes:

.. code-block:: text

   ananke_pcs func slow     19 clocks, 1444 drivers without parasitics, none loaded  setup 2.6 ps, hold 30.9 ps
   ananke_pcs shift fast    2 clocks, 1444 drivers without parasitics, none loaded  setup 601.8 ps, hold 17.7 ps
   rx_port gds              outline 129.600 x 166.320 um  LEF 129.600 x 166.320 um
   ananke_pcs gds           outline 561.600 x 280.800 um  LEF 561.600 x 280.800 um
   Hand-off read-back: pass

Its func setup at SS reads +2.6 ps against the sign-off's +0.9 ps on the
top: the hand-off SDC names a reference register chosen on the hand-off's
own session, as the sign-off does on its own.
