Transmitter intake, retry gate and idle acknowledgments
======================================================

Runs: synthesis of the top (``make synth-ananke_pcs``) on commits 8bd56db
and 47dc6d5, the transmitter's unit testbench, and the twelve top-level bench
runs built by the simulator on 9ee546c (the same design and bench as
8bd56db) and on 47dc6d5, at the bench's default credit timing and with
``+grant_delay=200``, all before the bench change of commit 2046056.
``signoff run --only lock,design,bench`` on 47dc6d5's sources passed 30 of
32 bench items, with the two open runs below. No layout was run.

Intake
------

The routed top (run record ananke_pcs routing and flat timing) missed setup
by 198.4 ps at SS on 604 endpoints from ``xbar_tx_valid``, which enabled the
256 intake registers of its transmitter. Synthesis of 8bd56db shows the
shape before any layout, with 11.5 ps of slack by its own estimate::

   Path from xbar_tx_valid to intake_flit[25]$_DFFE_PP_/D
     568.837    7.5998    49.046     1  BUFx2_ASAP7_75t_L
     648.510  180.7367   162.816   257  INVx13_ASAP7_75t_SL ()
     731.211  159.0494   164.776   257  INVx13_ASAP7_75t_SL ()
     821.957    1.8366    40.143     0  AO32x1_ASAP7_75t_R ()

Every crossbar input pin and ``pcs_tx_credit`` now drives only the D pin of
its own register. The intake register takes the flit bus in every cycle, and
a holding register keeps the flit one more cycle for a direct send's output
stage and for a write that lost the SRAM port to a read. The transmit
latency is unchanged: in the unit traffic test the first head leaves on
``pcs_tx_valid`` five cycles after ``xbar_tx_valid`` on both commits, and
later heads leave in the same cycles. The loads of the transmitter's ports
in the two netlists, counted per bit:

.. list-table::
   :header-rows: 1

   * - Port
     - 8bd56db
     - 47dc6d5
   * - ``xbar_tx_valid``
     - two inverters of 257 loads, then the enables of 256 multiplexers
     - one register D pin
   * - ``xbar_tx_flit``
     - one AO32 multiplexer input
     - one register D pin
   * - ``pcs_tx_credit``
     - an AND2 with the reset
     - one register D pin
   * - ``xbar_tx_credit``, ``pcs_tx_valid``, ``pcs_tx_flit``
     - the register's output inverter
     - unchanged

The outputs were already driven from registers. The output inverter belongs
to the kit's flip-flop, which has only an inverted output. Synthesis went from
36,580 cells and 7,740 registers to 37,458 cells and 8,764 registers, and the
top's own cell area in the unit table from 5,392.0 to 5,598.9 um2. The
holding registers are the 1,024 new registers. On both commits the
estimate's worst path runs inside one of the transmitter's event counters,
with +2 ps and -11 ps of slack (-28 ps on 9ee546c), and does not pass the
intake.

Retry gate
----------

The gate's enable followed a pending or running replay and also any backlog
of unsent flits. The crossbar may send one flit in two cycles and the
transmit PCS takes one in 2.88, so under sustained load every first send is
read from the replay buffer through the register behind the gate, and the
gate stood open. The enable now follows each SRAM read.

.. list-table::
   :header-rows: 1

   * - Figure
     - 9ee546c
     - 47dc6d5
   * - ``retry_gate_on_pct_port0`` to ``port3``, workload
     - 99.90
     - 34.69 (34.70 on port 2 at the default credit timing)
   * - retry gate cycles in the unit traffic test, against 2,708 reads
     - 7,799
     - 2,712

34.69% is one read per 2.88 cycles. A gate open only while a replay is
pending or running would need a second 256-bit read register on the ungated
branch for first sends.

Bench runs
----------

Both commits passed ten of the twelve runs at both credit timings, with the
same errors in the two that failed and the same figures apart from the retry
gate's. ``vectors`` failed on the lane front end's marker after a lane reset.
``replay`` failed with::

   ERROR @4701: port 0 sent 1 ACK-only packets in 1280 idle cycles at a 128-cycle interval

The bench wrote 128 to ACK_INTERVAL, but the interface specification uses
1024 for any value below 1024, and the unit testbench checks that floor. A
scratch copy of the design with the floor at 128 passed the ``replay`` run,
so the design followed the specification here and the bench did not.
Commit 2046056 changed the run to the 1024-cycle floor.
