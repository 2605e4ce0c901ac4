ananke_pcs tree buffers at their loads, and rows in the channels
================================================================

Rebuilds of the top by make (8 threads) from the two open items of the
top's fourth whole run (run record ananke_pcs whole sign-off 4): clock pin
slew at TT (720 of 8,765 clock pins over 60 ps) and the placement item,
which stopped in OpenROAD's check_placement.

The machine was new: both levels were first rebuilt by make from a clean
build folder at commit cfe5257. The partition came out with the figures of
its fifth whole run, and the top with those of commit 9a0a024 (flow setup
-7.1 ps, hold +3.6 ps, cell area 9,393.6 um2), so the rebuild repeats.

Figures marked "own TT check" come from a diagnosis session of the layout
tool that is not part of the repository: the top's final database and the
flow's SPEF, the typical libraries and the partition's typical view, the
committed func SDC, clocks propagated, and the slew at every register and
SRAM clock pin. It read 379 pins over 60 ps (worst 83.7 ps) where the
sign-off had read 720 (worst 92.7 ps) on the same layout, so it reads low,
by about 10%. It serves to compare layouts, not to judge them.

Diagnosis
---------

* Clock pin slew: 371 of the top's 376 leaf buffers of the clock trees
  stood in the top rows of the trunk channel (y 162.4 to 164.0 um), just
  below the north band, 40 to 90 um below the registers that they drive.
  The worst pin, ``u_gbn0.holding_flit[254]``, hung with 26 others on a
  leaf net of 14.7 x 83.4 um driven from its foot.
* The cause: the north band is covered by the transmitters' and the
  register slave's regions, and the legaliser keeps every cell that is not
  in a region's group out of them. A leaf buffer set down at the centre of
  its registers went back to y = 164.0 um in the next
  ``detailed_placement``; added to the region's group, it stayed.
* Placement: OpenROAD's ``check_placement``, read on the rebuilt layout of
  9a0a024 in a fresh session, stopped with ``vector::_M_range_check:
  624 >= 394``, as in the sign-off. The core has 392 distinct row heights,
  none level with the partitions, because the tap step removes rows under
  ``row_min_width`` beside a macro. With rows added at the missing heights
  in one channel, the same session passed.

Changes and their builds
------------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Flow setup (ps)
     - Hold (ps)
     - Result
   * - 1
     - tree buffers moved to the centre of their loads
     - +14.1
     - +5.1
     - leaves went back below the band; own TT check 159 pins over
       60 ps, worst 72.8
   * - 2
     - and joined to the group of the region they land in, SRAM clock
       buffers too
     - +3.1
     - +6.8
     - the ECO stage failed on one pin, ``u_axi_slave._0884_/A1`` at
       373.7 ps of slew against 320, behind a ``BUFx3`` that an earlier
       repair had put 293 um from it
   * - 3
     - rows in the three channels, each with a tap, open to cells; and
       ``repair_design`` in the ECO stage
     - -47.6
     - +10.0
     - 2,010 repair buffers stood in the channels, and the crossbar's
       outputs missed setup
   * - 4
     - a placement blockage over the channel rows but for the taps
     - -32.4
     - +5.8
     - ``repair_design`` strung three ``BUFx2`` on ``xbar_rx_flit[513]``
   * - 5
     - setup and hold repair after ``repair_design``
     - -5.8
     - +5.7
     - the same output, 5.8 ps short
   * - 6
     - ``repair_design`` taken out of the ECO stage again
     - 0.0
     - +5.7
     - no router violation and no pin over a slew, capacitance or fanout
       limit; cell area 8,714.7 um2

Build 6 is the content of commits 94f1728 (tree buffers) and baa9413
(channel rows); the ECO stage is that of commit 70a6924. Its worst setup
path at SS is ``xbar_tx_flit[645]`` into ``u_gbn2.intake_flit[133]`` at
+0.00 ps.

On build 6
----------

* Own TT check: no register clock pin over 40 ps; the two worst clock
  pins are the retry gates of ports 1 and 2, at 49.9 and 45.5 ps, each
  driven from its tap's balance chain.
* OpenROAD's ``check_placement`` on the routed DEF in a fresh session:
  passes. ``signoff run signoff/ananke_pcs.toml --only placement`` (own
  output folder): PASS, 4 of 4 items, 122 s.
* ``make -k own-checks``: every clock target of the top's clock report is
  met (insertion 529.2 ps against 560, retry gates 353.9 to 369.6 ps
  against 378, partition skews 23.8 and 11.4 ps, ``CORE_CLK`` to
  ``CFG_CLK`` 36.2 ps); scan shift 20 of 20 chains at the top and 4 of 4 in
  the partition; reset four-state passes. Flat timing misses: func setup
  -34.6 ps at SS (``xbar_tx_flit[645]`` into ``u_gbn2.intake_flit[133]``),
  shift hold -21.3 ps at SS and -21.7 ps at FF (``xbar_tx_flit[675]`` into
  ``u_gbn2.intake_flit[163]``), func hold +7.3 ps at FF; all on the
  crossbar's inputs into the intake registers, counted from the mean over
  both levels, and worse than on 9a0a024 (-22.4, -0.5, -6.8 ps).
* The partition's whole sign-off run on this machine, at commit cfe5257
  with the partition rebuilt here: SIGNOFF PASS, 27 checks passed, setup
  +34.3 ps and hold +2.6 ps, as in its fifth run.

What was not done
-----------------

* Repair buffers that timing repair inserts in the north band are kept out
  of the regions in the same way, and stand at the band's foot or in the
  trunk channel; only the clock tree's buffers were moved.
* The electrical limits on long routed nets have no repair of their own in
  the ECO stage; the stage only fails on them.
