Release 1.1: layouts P15 and T21 at the 52% outline
====================================================

Run P15 is the partition with its pins gathered at the channel end of its
spine edge and M5 straps every 1.296 um. Run T21 is the top on the 52%
outline in the arrangement of run B11 (see "Top outline at 52% starting
utilization"), with the supply grid of runs G1 to G4 (see "Supply grid for
the clock cells at the propagated power"), except that the top's M7 straps
over ``u_probe1`` keep 5.4 um because the policy-engine pins descend there.
Three changes followed the first sign-off of T21:

- The flow-table macros' clocks are fed from higher in the tree where they
  arrive late. Hung on the nearest leaf, 140 um below the north macro's clock
  pin, the macro clocked 141 ps after the registers that take its read data,
  and sign-off read -8.8 ps from ``rd_out[121]`` to ``u_cooc.out_lane_q[8]``.
  One step up the tree it arrives at 515 ps against 509 ps for the registers.
- The top's routed repair aims 30 ps past zero, and leaves the lockup latches
  to sign-off in its own session, since a latch that borrows reads exactly
  zero and stopped the repair.
- The floorplan check follows a scan chain into a partition only at its scan
  inputs. It had stopped chain 10 at a flop whose output also drives a data
  pin of ``u_probe2`` and counted 6,854 of 6,917 flops.

Sign-off
--------

Both runs are signed off with ``--record`` on the layouts that commit 9d33733 builds:

.. code-block:: text

   apus_probe  SIGNOFF PASS apus_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
               setup_slack_ns=0.025931 hold_slack_ns=0.012285 power_mw=54.021 die_area_um2=17414
   apus_edm    SIGNOFF FAIL apus_edm (not signed off): 28 passed; failed: goals
               fail pending/die_area_um2: nothing fails under the pending row apus_edm:goals:die_area_um2: remove the row
               die_area_um2=83431 power_mw=250.81 setup_slack_ns=0 hold_slack_ns=0.013328
   apus_edm    --only lock,design,bench,placement,goals, pending list emptied: 5 passed, goals pass

The top's one failure was the pending row of the die-area goal, which no
longer fails: the goal is met at 83,431 um2. The row was removed and the
goals group judged again on the same layout. The top's setup figure of 0 is
the lockup latch ``scan_lockup_1``, which borrows 12.4 ps from its open
phase. The worst register path is +40.6 ps (``u_flow_ram0`` read into
``u_cooc.out_lane_q``).

``make release`` then judged both levels at the release bars on the same
layouts, with the pending list empty, and compared every recorded figure
with ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS apus_probe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS apus_edm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s

The whole run took 53 minutes with flat timing, at eight jobs. The thinnest
item of the top that the table above does not show is the minimum period at
``u_probe0/clk`` at the slow corner, +18.1 ps, which the partition's timing
view derives from its own worst path.

Project checks on the final databases
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func, shift and mbist at SS and FF
     - setup met (worst register path +18.1 ps, ``u_probe3/u_normalize.s3_field[0]`` to
       ``u_probe3/u_hash.g_round[1].state[58]``; ``scan_lockup_1`` borrows), hold +13.5 ps
       (``u_probe2/u_displace.stash_used[1]`` to ``u_probe2/u_result_out.up_result[22]``),
       skew 72.4 ps slow and 37.8 ps fast
   * - Floorplan check
     - passes: starting utilization 52.0% (83,431 um2) and 52.9% for the partition,
       placed 53.8%, SLVT 6.1% of the top's cells and 17.6% of the partition's,
       16 chains hold all 6,917 top flops
   * - Scan shift, four-state run, credit check, kick loop
     - pass, and their bad inputs fail
   * - Coupled drop solve at the propagated activity (``make ir-maps``)
     - 26 of 26 limits met: rails 1.558% and 1.948% (VSS), clock cells 1.557% at 1x and
       1.946% at 1.25 times (VSS, ``u_probe1``, where the M7 straps keep 5.4 um), the
       top's own clock cells 0.753% and 0.941%; the partition alone 0.489%
   * - Router markers
     - 0 at both levels
   * - Virus window (``make virus-requirements``)
     - 37 displacing inserts in the window, met; both flow-table macros at 0.916
       accesses a cycle, missed (listed in the README)

Hand-off set
------------

``make handoff`` wrote the set of both levels from P15 and T21, with the
top's timing views written again one corner a session. ``make handoff-check``
timed the folder alone:

.. code-block:: text

   == hand-off slack against sign-off, within 1 ps
   apus_edm   shift typical output_setup   2789.957  2790.000  -0.043
   72 passed, 0 failed
   hand-off check passed

The line shown is the largest difference of the 72. Both negative cases (a
constraint file that sources the sign-off helper, and a clock arrival moved
by 5 ps) failed, as they must. The reference arrivals moved with the new
trees, for example the top's ``clk`` at the slow corner from 468.4 and
543.0 ps (T20) to 488.5 and 563.6 ps.

Drop with the netlist run's activity
------------------------------------

``make ir-maps IR_ACTIVITY=gate`` ran the workload on the final netlists of
P15 and T21 and solved both levels with the activity of every net:

.. list-table::
   :header-rows: 1

   * - Figure
     - Propagated activity
     - Netlist run
   * - Power, all levels, 1x
     - 292.0 mW (65.3 mW a partition)
     - 186.0 mW (39.4 mW a partition)
   * - Rails, 1x and 1.25 times
     - 1.558% and 1.948% (VSS)
     - 0.639% and 0.799% (VSS)
   * - Partition clock cells, 1x and 1.25 times
     - 1.557% and 1.946% (VSS, ``u_probe1``)
     - 0.477% and 0.597% (VSS, ``u_probe1``)
   * - Top clock cells, 1x and 1.25 times
     - 0.753% and 0.941% (VDD)
     - 0.545% and 0.681% (VSS)
   * - Partition alone
     - 0.479% to 0.491%
     - 0.179%

All 26 limits are met with both activities. The standard cells of a
partition draw 15.4 mW with the netlist run against sign-off's 16.0 mW.
About 6.9% of a copy's pins stay on nets whose value is unknown in the
window and get no toggles.

Clean rebuild
-------------

Commit 04dd1bf was cloned into an empty folder and ``make signoff`` run
there with an empty HOME, following the README alone. It exited 0 after
2:09:37, with at most 7.1 GB resident:

.. code-block:: text

   SIGNOFF PASS apus_probe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS apus_edm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS: 26 of 26 limits met
   hand-off check passed
   apus_probe: every floorplan and scan check passed
   apus_edm: every floorplan and scan check passed

The lock item is not applicable in a clone, because no lock stands beside
it. The routed DEF, netlists and SPEF of both levels are byte-identical to
those of the build above, and the top's GDS differs only in the time stamps
of its library and structure records. All 23 and 24 sign-off figures equal
``runs/signoff.csv``. The coupled drop solve, flat timing in every mode,
scan shift and the hand-off comparison gave the same lines as the build
above. The one difference is the partition's mutant 22, which the sign-off's
proof did not set aside this time, so the partition read 28 of 30 mutants
(29 of 30 above). Every README figure was compared with this run and the
build above.

Release 1.0
-----------

Commit 3b2ddbf (release 1.0) was cloned and ``make layout`` run with an empty
build folder and HOME. It rebuilt the first-pass top of run T20: die
90,960.1 um2, 49.5% placed, flow setup +54.0 ps and hold +7.2 ps, 0 router
markers, flat timing +9.4 ps with a skew of 62.7 ps slow and 43.0 ps fast,
as recorded. ``make signoff`` was then run in the same clone on those
layouts, with the sign-off command installed today:

.. code-block:: text

   SIGNOFF PASS apus_probe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN apus_edm (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       26 of 26 items passed, 0 s

The top stays open only on its die-area goal, which release 1.0 lists as
pending (90,960 um2), and every recorded figure of that commit was
reproduced. Of the project checks the four-state run and scan shift passed;
the run was stopped during the coupled drop solve to end the session, so
that solve, the kick loop, the hand-off set and the floorplan check of
release 1.0 were not repeated.
