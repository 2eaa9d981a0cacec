Release 1.0: release sign-off and clean rebuild
===============================================

Commit 501f047 was cloned into a new folder with no build folder and an
empty ``HOME``, and built by following the README alone: ``make signoff``,
then ``make release``. The machine had 15 cores and 47 GB, and the sign-off
command ran with its default 8 jobs. ``make signoff`` took 1 h 32 min 49 s
of wall time with at most 7.3 GB resident. It ended with status 2, from the
two project checks that the README lists as failing today (``make ir-maps``
on the partitions' clock cells and ``make floorplan-check`` on the top's
outline). Every other check passed.

Sign-off in the clean rebuild
-----------------------------

Both levels were laid out again (synthesis to GDS took about 4 minutes) and
signed off. The record check compares every figure of ``runs/signoff.csv``
with the run and passed at both levels (25 and 26 figures), so the slacks,
power, areas, cell counts and virus-window figures of the recorded sign-off
were reproduced exactly.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 203 s
   PASS  bench        15 of 15 items passed, 390 s
   PASS  ir           2 of 2 items passed, 491 s
   PASS  gatesim      24 of 24 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS apus_probe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        54 of 54 items passed, 225 s
   PASS  bench        16 of 16 items passed, 326 s
   PASS  power        4 of 4 items passed, 712 s
   PASS  gatesim      24 of 24 items passed, 729 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  mutants      2 of 2 items passed, 1733 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 90960 (at most 84000) [open: 90,960 um2 (254.448 x 357.480 um, run T20) ...]
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN apus_edm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The other checks of both levels (placement, grid, size, structure, design,
equivalence, macros, LVS, crossings, parasitics, electrical, corners,
routing, power, coverage, exceptions, constraints, clocks, SDC, RTL and DRC)
passed too. The mutant runs set aside partition mutant 22 and top mutants
18, 21 and 29 by the sign-off command's own rule, and left partition mutant 9
and top mutants 9 and 10 as survivors, as the README lists them.

Memory BIST in the gate simulation of the final top netlist passed in all
four runs of each case:

.. code-block:: text

   final/test=bist pass passes from seed1, seed2, seed3, ones
   final/test=bist_fault,ram_fault pass passes from seed1, seed2, seed3, ones
   [534.3 ns] bist_fault: BIST_FAIL must name all 18 macros and STATUS must report the failure
   [16159.8 ns] bist: read latency 4 to 626 clk_rp cycles, longest ex_ready low 2830 cycles

Project checks
--------------

.. code-block:: text

   xcheck: PASS, no unknown control output after reset
   xcheck: the run without reset failed, as it must
   credit check: the forced run failed on the check, as it must
   func slow: setup wns 9.4 ps, tns 0.0 ps, hold wns 22.5 ps, skew 62.7 ps (limit 100)
   func fast: setup wns 219.8 ps, tns 0.0 ps, hold wns 7.2 ps, skew 43.0 ps (limit 100)
   PASS scan apus_probe: 4 chains hold 4988 flops, 5244 bits checked
   PASS scan apus_edm: 16 chains hold 26865 flops, 29743 bits checked
   PASS VSS rail, both levels, coupled, 1.25x: 16.59 mV, 2.370% (limit 3.0%)
   FAIL VSS u_probe2 clock cells, coupled, 1.25x: 15.14 mV, 2.162% (limit 2.0%)
   FAIL: 16 of 26 limits met
   kick loop: 2095 gates from a bank output to a bank input, 9 of them hold buffers
   72 passed, 0 failed
   hand-off check passed
   apus_probe: every floorplan and scan check passed
   FAIL starting utilization 47.7% misses 52% (die 90960 um2)

The scan runs with a tied and a swapped scan input failed on both levels,
the drop solve of a top fed from a quarter of its bumps failed, and the
hand-off check failed on a constraint file that sources the sign-off helper
and on a clock arrival moved by 5 ps, each as it must. The hand-off set holds
18 files for each level, and its timing from the folder alone came within
0.031 ps of sign-off in all 72 figures. ``make ir-maps`` wrote the table
"Worst clock cells of the coupled drop solve" unchanged.

Release sign-off of the clean rebuild
-------------------------------------

``make release`` then ran the sign-off command on both levels at the release
bars, where an item on the pending list fails too. It took 36 min 41 s on
the layouts that ``make signoff`` had built, and ended with status 2 from the
top's verdict.

.. code-block:: text

   signoff run signoff/apus_probe.toml --release -j 8 --out build/signoff/release_apus_probe
   PASS  mutants      2 of 2 items passed, 586 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS apus_probe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/apus_edm.toml --release -j 8 --out build/signoff/release_apus_edm
   PASS  gatesim      24 of 24 items passed, 757 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1573 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 90960 (at most 84000) [open: 90,960 um2 (254.448 x 357.480 um, run T20) ...]
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL apus_edm (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The partition is signed off at the release bars. The top fails on the
die-area goal alone, which is the one item in ``signoff/pending``. Every
other check of the top passed, with the same mutants set aside and
surviving as in the run above. The partition's size check notes "the design
has 21207 of the 52000 cells planned". The 52,000 cells are the locked size
setting of twice the estimate, not a bar. The checks marked not applicable
have nothing configured to judge: no frozen list, no committed view to
compare with a rebuild, no planted fault, no antenna rules in the kit, and
at the partition no hardened block below it.

Sign-off with the corrected testbench
-------------------------------------

After the clean rebuild, the testbench was found to present every miss
candidate with an empty field in Verilator, which the sign-off command's
bench, coverage, mutant and power checks use (see the section "Empty miss
fields in Verilator" of the verification record). The RTL, the layouts and
the project's own simulator runs are unchanged by the fix, so the drop
analysis's activity stayed byte-identical. Both levels were signed off again
on the same P14 and T20 layouts at commit c953dea, with ``--record``, and
then at the release bars. The figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean rebuild (501f047)
     - Corrected bench (c953dea)
   * - Virus window: lookups a cycle, displacing inserts, kicks
     - 0.926, 41, 122
     - 0.916, 37, 117
   * - Flow-table macro accesses a cycle, idle cycles
     - 0.927 and 0.927, 513 each
     - 0.916 and 0.916, 587 and 588
   * - Whole workload run
     - 40,867 cycles
     - 40,792 cycles
   * - Sign-off power, partition and top
     - 50.73 mW, 237.01 mW
     - 53.72 mW, 251.35 mW
   * - Sign-off drop, partition and top (VSS)
     - 0.175%, 1.647%
     - 0.186%, 1.744%
   * - Longest status read in the bist run
     - 626 ``clk_rp`` cycles
     - 628 ``clk_rp`` cycles

Slack, areas, cell counts, coverage (99.665% and 99.549% at the top,
99.314% and 99.074% in the partition), the mutant results (the same mutants
set aside and surviving), the longest insert step (7 cycles) and the table
clear (270 and 272 cycles) did not move.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 402 s
   PASS  power        3 of 3 items passed, 445 s
   PASS  ir           2 of 2 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 513 s
   SIGNOFF PASS apus_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  bench        16 of 16 items passed, 221 s
   PASS  power        4 of 4 items passed, 274 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 1525 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN apus_edm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The record check writes ``runs/signoff.csv`` in a ``--record`` run, so it
counts as not applicable there. The release runs compare the record:

.. code-block:: text

   signoff run signoff/apus_probe.toml --release -j 8 --out build/signoff/release_apus_probe
   PASS  bench        15 of 15 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 500 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS apus_probe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/apus_edm.toml --release -j 8 --out build/signoff/release_apus_edm
   PASS  bench        16 of 16 items passed, 416 s
   PASS  mutants      2 of 2 items passed, 1479 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 90960 (at most 84000) [open: 90,960 um2 (254.448 x 357.480 um, run T20) ...]
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL apus_edm (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

As in the clean rebuild, the partition passes its release bars and the top
fails on the die-area goal alone.

``make ir-maps`` was run again, because it compares the project's power and
drop with the sign-off's. Its own activity and coupled figures did not move
(VSS 2.370% at 1.25 times, clock cells 1.730% and 2.162%, 16 of 26 limits
met, the quarter-fed top and the mixed solutions failing as they must). The
comparison with the partition's sign-off did:

.. code-block:: text

   sign-off (its instances)     project (solver's own)       1.243 (0.178%)   1.353 (0.193%)
   sign-off check               sign-off (M6 pin shapes)     1.028 (0.147%)   1.302 (0.186%)
   split VSS: gap 3.979 mV, power 3.928 mV (98.7%), feed 0.000 mV (0.0%), solver 0.051 mV (1.3%)

Sign-off's partition standard cells now draw 15.6 mW instead of 13.2 mW,
because the miss lookups read the banks and hash real fields. The netlist
run's 15.1 mW, which stood 14.5% above the old figure, is now 3% below it.
``make ir-maps IR_ACTIVITY=gate`` gave the same drop as before (26 of 26
limits met, VSS clock cells 1.056% at 1.25 times, rail 1.235%), and its
partition solve reads 0.203% against the sign-off's 0.186%. Its refusals of
the register activity, of half the pins and of swapped tables failed as
they must.

.. code-block:: text

   level                      registers   clock gates clock buffers     xor cells   other logic        macros     cells
   apus_probe sign-off            6.155         0.122         2.429         1.459         5.455        14.102    15.619
   apus_probe u_probe0            6.254         0.117         2.517         1.472         4.752        13.652    15.112
   apus_edm sign-off              7.519         0.257         3.304         0.059         6.635         6.687    17.774
   apus_edm top                   7.754         0.249         3.439         0.059         6.773         6.831    18.274

README figures against the rebuild
----------------------------------

Every figure of the README's target table was compared with the clean
rebuild, before the testbench was corrected. The README now gives the
figures of the corrected bench where they moved (see the section above).

.. list-table::
   :header-rows: 1

   * - Row
     - Clean rebuild
     - Against the README
   * - Core clock
     - setup +14.7 ps and +62.6 ps, hold +13.2 ps and +8.3 ps
     - same
   * - Throughput and latency
     - 4 lookups a cycle, 22 cycles
     - same
   * - Size
     - 21,212 and 19,606 cells synthesized, 26,189 and 31,448 logic cells
       routed (counted in the routed netlists)
     - same
   * - Outlines, channel and SLVT
     - 47.7% and 52.9% starting, 49.5% and 54.5% placed, 11.988 um, 4.5% and
       15.1%
     - same
   * - Static drop per rail
     - sign-off 0.175% and 1.647%, coupled 1.896% and 2.370% (VSS)
     - same
   * - Drop at clock cells
     - 1.730% and 2.162% (VSS, ``u_probe2``), five of eight copy and rail
       pairs over, top 1.426%
     - the README said six of eight pairs, and now says five
   * - Clock skew
     - 62.7 ps and 43.0 ps
     - same
   * - Scan, memory BIST
     - every chain shifts; bist and bist_fault pass on the final netlists
     - same
   * - Virus window
     - 41 displacing inserts, 122 kicks, 0.926 lookups a cycle, 0.927 accesses
       a cycle, 513 idle cycles on each flow-table macro
     - same
   * - Insert time and table clear
     - longest step 7 cycles, clear 270 cycles (272 with traffic)
     - same
   * - Function
     - 99.665% and 99.549% at the top, 99.314% and 99.074% in the
       partition; mutants 28 and 29 of 30, 20 of 20 control at each level
     - same
   * - Sign-off verdicts
     - 29 checks at each level
     - the README said 28, because the record check had not run beside a
       recorded figure file before; it now says 29

The integration notes still gave the drop figures of an earlier virus
window (1.914% at 1x, 2.392% at 1.25 times, and a partition clock cell at
2.183%). They now give this run's figures. The README's command table and
its ``make layout`` and ``make signoff`` times held. Nothing in the README
had to be changed for a new user to follow it. Note that the flow reads
``$FLOW_HOME`` and the other variables of the machine's login environment,
so a run from a stripped environment stops at synthesis.

Not run here
------------

``make ci`` and the drop analysis with the netlist run's activity were not
run in this clone. The second used a copy of this clone's layouts (see
*Drop analysis with the netlist run's activity (P14, T20)*). The CI script
(``.ci/run``) passed in another clean clone with an empty ``HOME`` at commit
6cf71bb, with the corrected testbench, in 8 min 5 s. ``make signoff`` was
not repeated from a clean clone with the corrected testbench. Its sign-off
runs above read the layouts of the clean rebuild, and its project checks
do not use the Verilator bench.
