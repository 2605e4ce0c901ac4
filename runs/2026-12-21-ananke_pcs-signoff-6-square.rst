ananke_pcs whole sign-off 6 (square outline, fallback)
======================================================

Run: ``signoff run signoff/ananke_pcs.toml -j 6``, started at 19:56 on a
checkout of commit 2f49a4a in a folder of its own, with a copy of the
build of that commit: the top built by make at the content of commit
8535cef (the square outline, 628.56 x 259.20 um) and the partition of
commit cfe5257 with its sixth whole run for the levels check. It took
6,451 s. The checkout had no lock folder beside it, so the lock check had
nothing to compare, and the run was made before the die area goals were
copied into the limits, so its goals are the old ones. Its worth is every
other check on the best closed square layout, the fallback if the 2:1
outline cannot be closed.

What it reported
----------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    4 of 4 items passed, 291 s
   PASS  rtl          7 of 7 items passed, 1035 s
   PASS  lvs          7 of 7 items passed, 1382 s
   PASS  grid         7 of 7 items passed, 1457 s
   PASS  equiv        6 of 6 items passed, 1498 s
   PASS  bench        32 of 32 items passed, 1897 s
   PASS  coverage     3 of 3 items passed, 2337 s
   PASS  gatesim      24 of 24 items passed, 2369 s
   PASS  power        19 of 19 items passed, 3328 s
   PASS  parasitics   3 of 3 items passed, 3548 s
   PASS  electrical   13 of 13 items passed, 3549 s
   FAIL  slack        36 of 37 items passed, 3549 s
         fail pending/setup/func/SS: nothing fails under the pending row ananke_pcs:slack:setup/func/SS: remove the row
   PASS  corners      11 of 11 items passed, 3549 s
   PASS  macros       11 of 11 items passed, 3592 s
   PASS  placement    4 of 4 items passed, 3602 s
   PASS  mutants      2 of 2 items passed, 3810 s
   PASS  drc          3 of 3 items passed, 4946 s
   PASS  clocks       13 of 13 items passed, 5728 s
   PASS  exceptions   3 of 3 items passed, 5728 s
   PASS  constrained  19 of 19 items passed, 5729 s
   PASS  sdc          37 of 37 items passed, 5731 s
   PASS  ir           2 of 2 items passed, 6181 s
   PASS  routing      6 of 6 items passed, 6451 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL ananke_pcs (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Figures: setup +0.86 ps and hold +9.77 ps over both modes at SS, TT and
FF, power 391.1 mW, IR drop 0.90%, die 162,922.8 um2, cell area
8,714.4 um2.

Reading
-------

Every timing item passed, and the slack check failed only on its pending
row, which no longer covered a miss: the ECO rule of commits 0555647 and
6a4e544 held func setup at SS at +0.86 ps. With that row removed the
square top would pass every check under the old limits. It cannot be the
release: its die is 2.42:1, and under the new die area goals
(155,000 to 162,000 um2) its 162,922.8 um2 fails. The row was removed
(commit 931338c) together with the square outline's row.

The ECO rule that gave this result trims hold cells endpoint by endpoint
against a view that disagreed with the sign-off's; the 2:1 outline's flow
times the routed layout as the sign-off does instead (run record
ananke_pcs outline at 2:1).
