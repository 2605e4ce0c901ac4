First runs of the top-level bench
=================================

Run: a clean clone of commit a570b2b, ``signoff run signoff/ananke_pcs.toml
--only lock,design,bench``. The bench built and ran in 487 s; before the
GF(2^10) table (commit a570b2b) the same build took 15 to 18 minutes, about
16 GB and 590 MB of generated C++, and was once killed for memory.

.. code-block:: text

   FAIL  bench        0 of 10 items passed, 487 s
     fail run/test=workload: ERROR @19883: port 0 not drained after 8000 cycles:
          peer sent 59, crossbar took up to 0, 59 unacked
     fail run/test=latency: ERROR @21421: port 0 timed ... crossbar took up to 0
     fail run/test=vectors: ERROR @14324: port 0 stopped short of the end of tests/cases/vectors
     fail run/test=resets: ERROR @5097: port 1 found no fresh packet to cut
     fail run/test=init: ERROR @2936: port 3 acted on an INIT whose path A copy was lost

Diagnosis
---------

No flit reaches the crossbar, so every run fails the same way. The bench
found two causes, both at reset:

* After ``core_rst_n`` the partition holds its port reset for 128 cycles
  (the port reset sequencer). Credits that the crossbar grants in that time
  are not counted, so ``link_merge`` never holds the 16 credits a head needs,
  forwards nothing, and path A stalls until the decoder drops codewords.
* A lane whose first marker arrives within about 150 cycles of its reset
  ending locks on it but never fills its FIFO, and the port waits for the
  next marker, 4096 codewords later. The reference vectors start their marker
  a few words after the lane reset, so the ``vectors`` run never aligns.

The interface specification says that no port accepts a transfer while the
logic behind it is in reset, but it does not yet tell the crossbar when the
port is out of reset. Either the credit counter must count from the end of
the core reset, or the specification must give the crossbar a ready
condition. The lane FIFO's flush handshake after reset must accept a marker
at once. Both are open, and every bench run stands in the pending list.

The ``init`` run also found that port 3 acted on an INIT whose path A copy
was lost, against the rule that INIT is taken from path A only. It is open
with the rest.
