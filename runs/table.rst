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
   * - 2026-12-20 first routed partition, what-if port lead (constraints not committed)
     - a9f3060
     - rx_port
     - final, extracted
     - +10.0
     - 0
     - -135.6
     - 5 gcell edges over the 25% reserve, none over the tracks
     - 0
     - 9,424
     - 56%
   * - 2026-12-20 clock tree and repair
     - b012226
     - rx_port
     - clock tree
     - -101.3
     - -28,601
     - -275.3
     - 
     - 
     - 9,465
     - 56%
   * - 2026-12-20 global route, stopped by the setup gate (port budgets)
     - b012226
     - rx_port
     - global route
     - -108.2
     - -30,807
     - -280.8
     - 4 gcell edges over the 25% reserve, none over the tracks
     - 
     - 9,535
     - 57%
   * - 2026-12-20 what-if, port lead with the trunk's share (constraints not committed)
     - b012226
     - rx_port
     - final, extracted
     - +27.3
     - 0
     - -127.0
     - 5 gcell edges over the 25% reserve, none over the tracks
     - 0
     - 9,407
     - 56%
   * - 2026-12-20 routed with corrected port budgets, first sign-off
     - 1d310c4
     - rx_port
     - final, extracted
     - +92.0
     - 0
     - +9.2
     - 60 before rerouting, none left
     - 0 router violations
     - 9,449
     - 56%
   * - 2026-12-20 second sign-off (timing, layout, decks)
     - 97d553b
     - rx_port
     - final, sign-off
     - +50.9 (sign-off)
     - 0
     - +7.1 (sign-off)
     - none left after rerouting
     - 0 (drc and routing pass)
     - 9,470
     - 56.2%
   * - 2026-12-20 first top clock tree and routing
     - 3f2c8fe
     - ananke_pcs
     - final, extracted
     - -117.0 (flat -141.3)
     - -48,870
     - -12.6 (flat +1.3)
     - 63 gcell edges over the 25% reserve, none over the tracks
     - 0 router violations
     - 8,676 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-20 top routed with the settled link protocol, flat timing and clock report
     - c48dce0
     - ananke_pcs
     - final, extracted
     - -198.4 (flat -207.4)
     - -89,673 (flat -68,780)
     - -8.9 (flat -3.4, shift -29.4)
     - 60 gcell edges over the 25% reserve, none over the tracks
     - 0 router violations
     - 8,956 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-20 transmitter intake registers and retry gate, synthesis and bench
     - 47dc6d5
     - ananke_pcs
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,598.9 own (unit table) + 8 SRAM + 4 partitions
     - 
   * - 2026-12-20 bench passes all runs, mutants and coverage
     - c33a768
     - ananke_pcs
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-20 top on the port fixes, before the intake clock
     - f3ffe67
     - ananke_pcs
     - final, extracted
     - -71.0 (flat -102.4)
     - -3,568
     - -10.1 (flat +7.7)
     - 
     - 0 router violations
     - 8,803 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-20 partition whole sign-off
     - c821b14
     - rx_port
     - sign-off
     - +12.3 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 9,484
     - 55.1% placed
   * - 2026-12-20 top with the intake clock, stopped on the divider's scan hop
     - c821b14
     - ananke_pcs
     - final, extracted
     - -53.0
     - -63
     - -16.1
     - 
     - 0 router violations
     - 8,828 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-20 top with the divider's lock-up latch and the ECO stage
     - 32ed68f
     - ananke_pcs
     - ECO and final, extracted
     - -5.1 (flat -27.9)
     - -57.5 (flat -2,057)
     - +2.0 (flat +7.0, shift -45.8)
     - 5 gcell edges over the adjusted capacity, all with free tracks
     - 0 router violations
     - 8,869 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-20 errors run breaks packets that the bypass buffer's reads chained into, before the fix
     - 425f109
     - ananke_pcs
     - bench, 11 of 12 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-20 bypass buffer chain fix, bench, mutants and coverage
     - 3915197
     - ananke_pcs, rx_port
     - bench, 12 of 12 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-20 partition with SRAM grids, output drivers and the bypass fix, whole sign-off 4
     - ea481c0
     - rx_port
     - sign-off, 26 of 27 checks (ir only on a stale pending row)
     - +19.1 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 9,447
     - 54.9% placed
   * - 2026-12-20 top with the scan trunk, the core_clk port buffer and the credit register's early clock
     - 930cf24
     - ananke_pcs
     - ECO and final, extracted
     - -5.8 (flat -36.8)
     - -31.3 (flat -677.5)
     - +5.6 (flat +11.6, shift -42.6)
     - 
     - 0 router violations
     - 9,271 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 bench with checks for five mutant survivors of the partition
     - 993227c
     - ananke_pcs
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-21 align run with the cut-copy and lane reset trials, before the two RTL fixes
     - 88d5317
     - ananke_pcs
     - bench, align run fails (5 errors), 11 others pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-21 partition after the two RTL fixes, whole sign-off 5
     - fa35912 (layout 703bbed)
     - rx_port
     - sign-off, SIGNOFF PASS, 27 of 27 checks
     - +34.3 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 9,494
     - 55.2% placed
   * - 2026-12-21 top with the shorter scan trunk and the ECO hold repair keeping the setup margin
     - 703bbed
     - ananke_pcs
     - ECO and final, extracted
     - -0.8 (flat -24.0)
     - -0.8 (flat -220.3)
     - +3.0 (flat +7.3, shift -33.3)
     - 
     - 0 router violations
     - 9,294 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 top balanced in shift (5 chain stages), delay cells kept off long wires
     - 2a54108 without its 10 ps lead (a working tree, not committed)
     - ananke_pcs
     - ECO and final, extracted
     - -1.4
     - -1.4
     - +5.0
     - 
     - 0 router violations, 0 electrical
     - 8,826 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 crossbar and TX PCS inputs in the flow's shift timing (reverted)
     - 0c21763
     - ananke_pcs
     - ECO, extracted; the stage failed (1 slew violation)
     - -29.7
     - -725.5
     - -8.3
     - 
     - 0 router violations
     - 9,405.8 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 top balanced in shift with a 5 ps lead (6 chain stages)
     - 9a0a024
     - ananke_pcs
     - ECO and final, extracted
     - -7.1 (flat -22.4)
     - -11.3 (flat -363.5)
     - +3.6 (flat +7.3, shift -6.8)
     - 
     - 0 router violations, 0 electrical
     - 9,394 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 top's whole sign-off 4, SIGNOFF FAIL (clocks), 26 checks passed
     - e100a52 (layout 9a0a024)
     - ananke_pcs
     - sign-off
     - +4.7 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 9,394 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 partition rebuilt on a new machine, whole sign-off 6
     - cfe5257
     - rx_port
     - sign-off, SIGNOFF PASS, 27 of 27 checks
     - +34.3 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 9,494
     - 
   * - 2026-12-21 top with its tree buffers at their loads and rows in the channels (build 6 of the run record)
     - baa9413
     - ananke_pcs
     - ECO and final, extracted
     - 0.0 (flat -34.6)
     - 0 (flat -253.4)
     - +5.7 (flat +7.3, shift -21.7)
     - 
     - 0 router violations, 0 electrical
     - 8,715 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 top's whole sign-off 5, SIGNOFF FAIL (slack), 27 checks passed
     - 6cfd32f (layout baa9413)
     - ananke_pcs
     - sign-off
     - -7.7 (sign-off, func SS, 3 endpoints)
     - -16.9
     - +9.8 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 8,715 own + 8 SRAM + 4 partitions
     - 65.3% (sign-off)
   * - 2026-12-21 top with hold cells off short input paths, sign-off slack check alone, PASS
     - 6a4e544
     - ananke_pcs
     - sign-off, slack only (36 of 36)
     - +0.9 (sign-off; flow +14.0)
     - 0
     - +9.8 (sign-off; flow +5.7)
     - 
     - 0 router violations, 0 electrical (flow)
     - 8,714 own + 8 SRAM + 4 partitions
     - 
   * - 2026-12-21 lane FIFO memory bench against the top's inverted write clock mutant
     - 0c8c636
     - ananke_pcs
     - unit bench, RTL passes, mutant caught at 3 of 3 phases
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-21 partial lane reset run on the frozen RTL
     - 0c8c636
     - ananke_pcs
     - bench, partial run fails (3 of 12 trials unaligned, 6 errors), 12 listed runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-21 partial lane reset run with a core-side flush in lane_rx (RTL changed in the next commit)
     - 0c8c636
     - ananke_pcs
     - bench, partial run passes (12 of 12), 12 listed runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-21 unit benches in make, mutant 98 killed by the link unit bench, survivor 16 proved equivalent
     - de48496
     - rx_port units
     - unit benches (17 of 17), mutant kill, mutant proof
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-21 first hand-off build and read-back, make handoff-check passed (views read in OpenROAD, not a sign-off)
     - 25d798b (layouts of 2f49a4a)
     - both
     - hand-off
     - -6.6 top, +36.2 partition (read back, func SS)
     - 
     - +7.0 (read back, partition func FF)
     - 
     - 
     - 
     - 
   * - 2026-12-21 top's whole sign-off 6 on the square layout (fallback), SIGNOFF FAIL only on its stale pending row
     - 2f49a4a (layout 8535cef)
     - ananke_pcs
     - sign-off, 28 checks passed, lock not compared
     - +0.9 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 8,714 own + 8 SRAM + 4 partitions
     - 162,923 um2 die, 2.42:1
   * - 2026-12-21 partition of the 2:1 outline, first routed build, flow views against OpenROAD and the sign-off's slack check
     - 0c18c7e
     - rx_port
     - route, final
     - +38.7 (sign-off slack check, OpenROAD), +26.2 (layout tool, one corner)
     - 0
     - +4.4 (sign-off slack check)
     - 
     - 0
     - 9,463
     - 54.28% final, 53.16% placed
   * - 2026-12-21 first routed top of the 2:1 outline, flow against OpenROAD on one path
     - 0c18c7e
     - ananke_pcs
     - final
     - -44.0 (layout tool, two corners), -4.6 (OpenROAD), pcs_tx_flit[871]
     - 
     - +0.1 (OpenROAD, shift FF)
     - 
     - 0
     - 8,987 own
     - 157,697 um2 die, 2.00:1
   * - 2026-12-21 routed top of the 2:1 outline before the ECO, OpenROAD by mode
     - 3afe23b
     - ananke_pcs
     - route
     - +0.9 (OpenROAD, func SS); -0.3 (flow scenes)
     - 0
     - +0.2 (OpenROAD, shift FF); -1.3 (flow scenes)
     - 
     - 0
     - 9,620 own
     - 157,697 um2 die, 2.00:1
   * - 2026-12-21 partition's whole sign-off 7 on the 2:1 outline, SIGNOFF PASS, 28 checks
     - 931338c
     - rx_port
     - sign-off, lock compared
     - +36.2 (sign-off)
     - 0
     - +9.4 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,451
     - 54.12% (sign-off), 21,555 um2 die
   * - 2026-12-21 partition's whole sign-off 8 on the 2:1 outline with the RTL as frozen, SIGNOFF PASS, 28 checks
     - 3529993
     - rx_port
     - sign-off, lock compared
     - +38.5 (sign-off)
     - 0
     - +6.5 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,487
     - 54.30% (sign-off), 21,555 um2 die
   * - 2026-12-21 top's whole sign-off 7 on the 2:1 outline (RTL with the core-side flush, shift hold waiver), stopped after 19 checks when the flush was taken back; the waiver fails the constrained check in CI
     - dc0e12e
     - ananke_pcs
     - sign-off, lock compared, 19 of 19 run checks passed
     - +0.9 (sign-off slack check alone, commit dc34e9e)
     - 0
     - (slack 36 of 36)
     - 
     - 
     - 9,620 own
     - 157,697 um2 die, 2.00:1
   * - 2026-12-21 top on the RTL as frozen, flow stops at global route
     - 3529993
     - ananke_pcs
     - global route
     - -61.2 (flow, CFG_CLK into CORE_CLK behind delay cells)
     - -1,060.8
     - +1.7
     - 
     - 
     - 9,406 own
     - 
   * - 2026-12-22 transmit PCS buffer of 1 to 4 flits on the repaired RTL, workload run
     - the repaired RTL (commits cab0939 to 55bdea7, before 5b9d2dd)
     - ananke_pcs
     - bench, transmit flits per 1000 cycles 115, 231, 347, 347; credits run fails in Verilator (repaired by commit 5b9d2dd), 11 other listed runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-22 partial lane reset run with 16-cycle resets on the repaired RTL
     - the repaired RTL (commits cab0939 to 55bdea7, before 5b9d2dd)
     - ananke_pcs
     - bench, partial run passes (12 of 12); with 8-cycle resets 3 of 12 unaligned
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-22 lane skew in the front end's overflow run
     - the repaired RTL (commits cab0939 to 55bdea7, before 5b9d2dd)
     - rx_port units
     - unit bench, trails of 20 to 22 words pass, 23 words pass at 2 of 4 seeds, 24 and 25 fail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-22 top on the RTL of commit 243f09e with a chain on the CFG_CLK mux's scan input, global route
     - def15cb
     - ananke_pcs
     - global route
     - +0.2 (flow)
     - 0
     - +4.8 (flow)
     - 0
     - 
     - 
     - 
   * - 2026-12-22 partition's whole sign-off 9 on the repaired RTL, SIGNOFF PASS, 28 checks
     - 849a89e
     - rx_port
     - sign-off, lock compared
     - +27.7 (sign-off)
     - 0
     - +6.7 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,489
     - 54.68% (sign-off), 21,555 um2 die
   * - 2026-12-23 routed top before the last ECO step, OpenROAD by mode
     - dd4fc14
     - ananke_pcs
     - final
     - -1.1 (func SS)
     - -2.2
     - +3.8 (shift FF)
     - 
     - 
     - 9,218
     - 
   * - 2026-12-23 top's whole sign-off 8, SIGNOFF FAIL on levels alone (partition run 9 older than the top's clock_ctrl), 28 checks passed
     - 55759d5
     - ananke_pcs
     - sign-off, lock compared
     - +3.7 (sign-off)
     - 0
     - +6.9 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,218
     - 69.4% (sign-off), 157,697 um2 die
   * - 2026-12-23 flat timing of both levels
     - 55759d5
     - both
     - make flat-timing
     - -2.4 (func SS)
     - -15.2
     - -60.9 (shift FF)
     - 
     - 
     - 
     - 
   * - 2026-12-23 partition on the RTL of commit 65367d7 (whole-copy record), final
     - 65367d7
     - rx_port
     - final
     - +11.6 (flow)
     - 0
     - +8.2 (flow)
     - 
     - 
     - 9,450
     - 
   * - 2026-12-23 top on that partition, global route
     - 65367d7
     - ananke_pcs
     - global route
     - -17.9 (flow)
     - -49.2
     - +10.0 (flow)
     - 
     - 
     - 9,248
     - 
   * - 2026-12-23 top, ECO with a halfway buffer that the channel's blockage put 90.5 um away: one slew miss (333 ps against 320) and -5.5 ps on its path
     - 65367d7
     - ananke_pcs
     - final
     - -5.5 (flow)
     - -5.5
     - +4.9 (flow)
     - 
     - 0 (router)
     - 9,262
     - 
   * - 2026-12-23 top, ECO with that net routed again at double spacing
     - d9c68c2
     - ananke_pcs
     - final
     - +1.0 (flow), +1.6 (make timing-ananke_pcs, func SS)
     - 0
     - +9.2 (make timing-ananke_pcs, shift FF)
     - 
     - 0 (router)
     - 9,267
     - 
   * - 2026-12-23 flat timing of both levels
     - d9c68c2
     - both
     - make flat-timing
     - -3.9 (func SS)
     - -20.7
     - -88.8 (shift FF)
     - 
     - 
     - 
     - 
   * - 2026-12-23 partition's whole sign-off 10, SIGNOFF PASS, 28 checks
     - a58ee8c
     - rx_port
     - sign-off, lock compared
     - +12.9 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 
     - 0 (drc and routing pass)
     - 9,472
     - 54.60% (sign-off), 21,555 um2 die
   * - 2026-12-23 top's whole sign-off 9, SIGNOFF PASS, 29 checks (levels on the partition's run 10)
     - 2acc35f
     - ananke_pcs
     - sign-off, lock compared
     - +1.6 (sign-off)
     - 0
     - +7.9 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,267
     - 69.4% (sign-off), 157,697 um2 die
   * - 2026-12-23 partition's whole sign-off 11, a repeat of run 10 on the same content, SIGNOFF PASS, 28 checks
     - 87a0fd5
     - rx_port
     - sign-off, lock compared
     - +12.9 (sign-off)
     - 0
     - +10.3 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,472
     - 54.60% (sign-off), 21,555 um2 die
   * - 2026-12-23 partition's whole sign-off 12, decoder buffer margin, SIGNOFF PASS, 28 checks
     - 8052df6
     - rx_port
     - sign-off, lock compared
     - +45.9 (sign-off)
     - 0
     - +1.9 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,538
     - 54.21% (sign-off), 21,835 um2 die
   * - 2026-12-23 top's whole sign-off 10, decoder buffer margin, SIGNOFF PASS, 29 checks
     - 8052df6
     - ananke_pcs
     - sign-off, lock compared
     - +11.0 (sign-off)
     - 0
     - +7.6 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,054
     - 69.46% (sign-off), 158,910 um2 die
   * - 2026-12-23 partition core trials at the clock tree stage, four cores of the netlist of commit 8052df6 (125.28 x 164.16 um: 14 levels, 279.4 ps latest register; 125.28 x 162.00: 13, 271.8; 127.44 x 159.84: 13, 267.9; 129.60 x 157.68: 13, 261.7)
     - 08a67dc
     - rx_port
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 2026-12-23 partition's whole sign-off 13, new core and CFG_CLK lead, stopped after the slack check failed (shift hold at FF on cfg_addr[1])
     - 4ee6285
     - rx_port
     - sign-off, lock compared
     - 
     - 
     - -1.8 (sign-off, shift FF)
     - 
     - 
     - 
     - 21,695 um2 die
   * - 2026-12-23 partition, flow of commit 8a7cdbb (final stage)
     - 8a7cdbb
     - rx_port
     - final
     - +15.5 (flow), +16.9 (make timing-rx_port, func SS)
     - 0
     - +15.5 (flow), +15.4 (make timing-rx_port, func and shift FF)
     - 
     - 0
     - 9,536
     - 54.27% (make final-floorplan-check)
   * - 2026-12-23 partition's whole sign-off 14, SIGNOFF PASS, 28 checks
     - 8a7cdbb
     - rx_port
     - sign-off, lock compared
     - +16.9 (sign-off)
     - 0
     - +15.4 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,558
     - 54.64% (sign-off), 21,695 um2 die
   * - 2026-12-23 top on the new partition, first floorplan: no room for channel rows between 2.16 um halos in 4.32 um channels; with no halo, 7,212 router shorts on M2
     - a2cb885
     - ananke_pcs
     - floorplan, route
     - -29.5 (flow)
     - -2,327.9
     - -14.0 (flow)
     - 
     - 7,212
     - 9,259
     - 
   * - 2026-12-23 top, ECO with channel-row slew buffers, final stage of the flow of commit 8a7cdbb
     - 8a7cdbb
     - ananke_pcs
     - final
     - -3.8 (flow), -2.9 (make timing-ananke_pcs, func SS)
     - -36.5
     - +6.8 (flow)
     - 
     - 0
     - 9,276
     - 
   * - 2026-12-23 top, ECO trims in rounds to 2 ps of hold, final stage
     - 3e39296
     - ananke_pcs
     - final
     - -0.6 (flow), +0.2 (make timing-ananke_pcs, func SS)
     - -0.6
     - +6.8 (flow), +10.6 (make timing-ananke_pcs, shift FF)
     - 
     - 0
     - 9,276
     - 156,466 um2 die
   * - 2026-12-24 top's whole sign-off 11, partition core and CFG_CLK lead, SIGNOFF PASS, 29 checks
     - 3e39296
     - ananke_pcs
     - sign-off, lock compared
     - +0.2 (sign-off)
     - 0
     - +9.4 (sign-off, shift FF)
     - 
     - 0 (drc and routing pass)
     - 9,277
     - 70.35% (sign-off), 156,466 um2 die
