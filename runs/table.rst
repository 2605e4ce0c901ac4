Runs
====

One row per run that decided something. Setup figures are at SS with the 5%
derates and 27 ps uncertainty, hold at FF. Placement rows use ideal clocks and
wires estimated from placement, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - 2026-12-20 first synthesis
     - 57964b7
     - rx_port
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,317 + 1,532 SRAM
     - 
   * - 2026-12-20 first placement
     - 57964b7
     - rx_port
     - placement
     - +27.6 (worst slack)
     - 0
     - not judged
     - 
     - 
     - 
     - 55.0%
   * - 2026-12-20 first top placement
     - 3fb35bc
     - ananke_pcs
     - placement
     - -308.0
     - -9,676
     - +24.1 (SS, ideal)
     - 
     - 
     - 5,361 own + 8 SRAM + 4 partitions
     - 
