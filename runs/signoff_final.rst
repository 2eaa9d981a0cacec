Sign-off of runs P14 and T20 with the closing testbench
======================================================

Both levels were signed off again on the layouts of runs P14 and T20, which
``make layout`` rebuilt from the committed scripts with the partition's
frozen outline, the derived top outline and the shared stage scripts. The
rebuilt DEF, SPEF and netlists of both levels equal those of the runs (the
GDS differs only in its time stamps). The sign-off ran with the new locked
die-area goals, the restored credit assertion in the reorder window, the
virus-window figures, the insert-step and table-clear bounds and the
testbench's sampling fix: the partition at commit dad29a8 and the top at
commit 1908427, which differs from it only by a document. Both runs used
``signoff run signoff/NAME.toml -j 8 --record``, one after the other.

The partition passes every check. The top passes every check but the
die-area goal, which is listed as pending with its cause (see the run record
"Top outline at 52% starting utilization"), so its verdict is SIGNOFF OPEN.

Partition
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  macros       7 of 7 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        54 of 54 items passed, 129 s
   PASS  corners      14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  routing      6 of 6 items passed, 150 s
   PASS  rtl          7 of 7 items passed, 240 s
   PASS  bench        15 of 15 items passed, 266 s
   PASS  crossings    4 of 4 items passed, 280 s
   PASS  power        3 of 3 items passed, 341 s
   PASS  exceptions   3 of 3 items passed, 365 s
   PASS  constrained  26 of 26 items passed, 366 s
   PASS  clocks       15 of 15 items passed, 366 s
   PASS  sdc          29 of 29 items passed, 366 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 425 s
   PASS  drc          3 of 3 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS apus_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faul

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 15 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  crossings    10 of 10 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  electrical   19 of 19 items passed, 188 s
   PASS  slack        54 of 54 items passed, 190 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  corners      14 of 14 items passed, 193 s
   PASS  macros       11 of 11 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  rtl          6 of 6 items passed, 308 s
   PASS  power        4 of 4 items passed, 314 s
   PASS  routing      6 of 6 items passed, 414 s
   PASS  ir           2 of 2 items passed, 522 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  exceptions   3 of 3 items passed, 871 s
   PASS  constrained  26 of 26 items passed, 872 s
   PASS  clocks       24 of 24 items passed, 872 s
   PASS  sdc          30 of 30 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1197 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN apus_edm (not signed off): 28 passed; open: goals; not applicable: frozen, an
           fail die_area_um2: 90960 (at most 84000) [open: listed in signoff/pending]

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, every mode, slow
     - +14.7 ps
     - +62.6 ps
   * - Hold slack, every mode, fast
     - +13.2 ps
     - +8.3 ps
   * - Power (sign-off activity)
     - 50.8 mW
     - 237.2 mW
   * - Static drop (sign-off)
     - 0.175%
     - 1.65%
   * - Lines and branches covered
     - 98.8% and 98.1%
     - 99.4% and 99.1%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - Virus window: lookups a cycle, displacing inserts, kicks
     - 0.929, 26, 93
     - 0.929, 26, 93
   * - Flow-table macro accesses a cycle in the window
     - 0.93 and 0.93
     - 0.93 and 0.93

The partition's mutant 22 (a spare read of ``displace.sv``) was set aside by
the sign-off command's own proof in this run. It had counted as a survivor in
an earlier mutant run of the testbench changes, where that proof ran out of
time, so its result can change from run to run. The top's survivors are mutants 9
(``cooc.sv`` age sum) and 10 (``ex_ingress.sv`` idle term), both proven
equivalent by the project's mutant proofs, and control mutant 91, the
displacement starvation condition, which the bench still does not catch in
the sign-off's simulator (see the verification record).
