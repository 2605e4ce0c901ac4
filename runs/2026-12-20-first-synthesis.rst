First synthesis and the decoder width
=====================================

Run: commit 57964b7, 2026-12-20, ``make synth-rx_port`` and
``make synth-ananke_pcs`` at SS with registers kept.

The partition came out at 60,100 cells against the planned 27,000, and the
top's own logic at 36,439 against 18,000. The per-unit table of the partition
(8,384 registers, 8 SRAMs):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ``u_decoder.u_chien_forney``
     - 10,355
     - 594
     - 1,394
   * - ``u_decoder.u_kes``
     - 9,759
     - 615
     - 1,221
   * - ``u_decoder.u_correct`` (2 SRAMs)
     - 3,703
     - 514
     - 510
   * - ``u_decoder.u_syndrome``
     - 3,332
     - 281
     - 501
   * - ``u_merge`` (2 SRAMs)
     - 6,644
     - 1,719
     - 987
   * - ``u_pfec_a``, ``u_pfec_b``
     - 3,723, 3,857
     - 964 each
     - 644, 647
   * - ``u_lchk_a``, ``u_lchk_b``
     - 2,548, 2,624
     - 340 each
     - 412, 414
   * - ``u_regs``
     - 3,369
     - 648
     - 434
   * - ``u_lane0`` to ``u_lane3``
     - about 1,535 each
     - 237 each
     - about 188 each
   * - ``u_deskew``
     - 1,662
     - 289
     - 237
   * - partition top, synchronizers, gates
     - about 2,300
     -
     - 
   * - total
     - 60,100
     - 8,384
     - 8,317 + 1,532 SRAM

Top: four ``gbn_tx`` at 8,828 cells each (1,834 registers), ``axi_slave`` 938,
``clock_ctrl`` 19, total 36,439 own cells.

Diagnosis
---------

The decoder alone is 28,250 cells when synthesized by itself. Its size follows
from the plan's own choices. The one-multiply RiBM key equation needs 43
variable GF(2^10) multipliers, and finding every root of a group in one cycle
needs seven Forney dividers and a 12-to-7 selection. The two post-FEC paths
carry about 1,000 registers each for their flit pipelines, and each
``gbn_tx`` holds a 256-bit input register, output stage and CRC engine.

Decision
--------

* ``DEC_SYMBOLS`` stays at 12. Synthesis of the decoder alone at 12 gave
  28,250 cells and at 16 gave 33,654, and every value other than 12 adds the
  regrouping buffer in front of the syndrome, so no value in 11 to 16 brings
  the partition nearer its planned size.
* The planned sizes are corrected in the design plan to the measured 60,000
  cells a partition and 36,000 own cells at the top. Nothing was cut or added.
* The partition outline follows from 54% utilization: 140.4 x 140.4 um core,
  144.72 um square die.

Follow-up
---------

The unused second fan-out copy of the flit bus in ``post_fec`` (514 registers
a path) is removed, since the checker's output register already serves as the
merge's copy.
