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
goals group judged again on the same layout. A whole top run with the empty
pending list was not repeated. The top's setup figure of 0 is the lockup
latch ``scan_lockup_1``, which borrows 12.4 ps from its open phase. The worst
register path is +40.6 ps (``u_flow_ram0`` read into ``u_cooc.out_lane_q``).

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

Not run on these layouts
------------------------

- ``make release`` (the sign-off command's release bars) on either level.
- ``make handoff`` and ``make handoff-check``.
- ``make ir-maps IR_ACTIVITY=gate`` and ``make virus-activity-gate``.
- ``make signoff`` from a clean clone of the release commit.

Each is listed in the README as open for this release.
