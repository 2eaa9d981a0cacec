Release 1.2: layouts P16 and T23 of the insert path beside full-rate lookups
===========================================================================

Run P16 is the partition with the write buffer, the side bus, the mark and
the pass result, on the outline derived again from its synthesized cells
(108.864 x 165.240 um), the 50 um pin window and the supply grid of run G9
(see "Release 1.2 RTL through global route" and "Supply grid for release
1.2's partition activity"). Run T23 is the top on the outline derived
around it (247.536 x 346.680 um). Both are built by ``make layout`` from
commit baf0505 and signed off with ``--record``. Two changes followed the
first build of the top, T22 on the same netlists:

- The side bus had one register set for all four partitions. In a build
  whose policy-engine descents were packed beside the spine, sign-off's
  slow corner read -307.6 ps from ``u_dispatch.side_q[65]`` to the side-bus
  pins of ``u_probe2``. With the descents as released the single set met
  timing (run T22 of the global-route record), but its 74 nets each reach
  four pin windows across the die, so its slack depends on where the
  placer puts it. Each partition now has its own set beside its pins, as
  each has its own spine registers (222 flops more, 150 um2 more die).
- Flow-table macro 1 hung on a shallow leaf of the tree and clocked 61 ps
  before the registers, and flat skew across the levels read 103.5 ps
  against 100 ps. The clock stage now puts delay buffers in front of a
  macro's tree buffer while the macro is early by more than half a stage
  (two buffers, 495.3 ps against 489.4 ps for the registers).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - P16
     - T23
   * - Outline
     - 108.864 x 165.240 um, 17,989 um2
     - 247.536 x 346.680 um, 85,816 um2
   * - Starting and placed utilization
     - 52.8% and 54.1%
     - 52.0% and 53.5% (all levels)
   * - End of global route
     - 183 tracks over on 180 edges, none short of tracks
     - 3,705 tracks over on 3,261 edges, 419 short of tracks
   * - Router markers after the routed repair
     - 0
     - 0
   * - Flow's final timing, slow corner
     - setup +20.8 ps, hold +35.0 ps
     - setup 0 at the lockup latch ``scan_lockup_1``, hold +20.0 ps
   * - Flow's final timing, fast corner
     - hold +11.5 ps
     - hold +6.7 ps
   * - Flat timing of both levels, ``func``, slow and fast
     - \-
     - hold +19.4 and +4.7 ps, skew 46.1 and 38.1 ps

The top's global route still ends with gcell edges short of tracks (419,
against 235 in run T21). Of the 1,981 congested gcell edges in the router's
report, 90% lie between x 100 and 175 um and y 130 and 190 um, the spine's
centre level with the channel, where the dispatch and reorder registers meet
the four partitions' pin windows. The release 1.2 pins add 52 a partition
there. The short edges are taken as harmless because detailed routing and
the routed repair end with no marker and the sign-off's DRC, LVS and timing
pass on the routed layout. They are not cleared at global route, which the
flow runs with congestion allowed, and no arrangement that clears them was
tried in this release.

.. image:: images/release12_top_T23.png
   :width: 48%

.. image:: images/release12_probe_P16.png
   :width: 48%

The congestion that the router's report lists at the end of T23's global
route (partitions and flow-table macros outlined):

.. image:: images/release12_congestion_T23.png
   :width: 48%

Sign-off
--------

.. code-block:: text

   apus_probe  SIGNOFF OPEN apus_probe (not signed off): 27 passed; open: goals
               fail die_area_um2: 17988.7 (at most 17420) [open: pending]
               setup_slack_ns=0.024879 hold_slack_ns=0.010822 power_mw=54.7126
   apus_edm    SIGNOFF OPEN apus_edm (not signed off): 27 passed; open: levels, goals
               fail apus_probe: build/signoff/apus_probe/report.json says OPEN [open: listed at the block's level]
               fail die_area_um2: 85816 (at most 84000) [open: pending]
               setup_slack_ns=0 hold_slack_ns=0.00511 power_mw=255.9

Every check of both levels passes but the die-area goals, which stand in the
pending list with these outlines, and the top's ``levels`` check, which
follows the partition's open goal. The top's worst register path is +10.7 ps
(``u_flow_ram0`` read into ``u_cooc.out_lane_q[197]``, +40.6 ps in T21), its
minimum period at ``u_probe0/clk`` +20.8 ps, its output budget +48.7 ps
(``pe_rec[45]``) and its hold +5.1 ps at the fast corner (``ex_data[331]``).
The workload goals pass: 0 idle partition-cycles, 0 idle cycles on each
flow-table macro, 66 displacing inserts in the 7,000-cycle window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (P15, T21)
     - Release 1.2 (P16, T23)
   * - Partition setup and hold
     - +25.9 and +12.3 ps
     - +24.9 and +10.8 ps
   * - Top hold
     - +13.3 ps
     - +5.1 ps
   * - Partition and top sign-off power
     - 54.0 and 250.8 mW
     - 54.7 and 255.9 mW
   * - Synthesized cells, partition and top
     - 21,212 and 19,656
     - 22,943 and 19,957
   * - Die, partition and top
     - 17,414 and 83,431 um2
     - 17,989 and 85,816 um2

Release bars
------------

``make release`` judged the partition at the release bars, where a pending
item fails too, and the top was then run on its own, since ``make`` stops at
the partition's failure:

.. code-block:: text

   SIGNOFF FAIL apus_probe (not signed off): 28 passed; failed: goals
   PASS  record       33 of 33 items passed
   SIGNOFF FAIL apus_edm (not signed off): 28 passed; failed: levels, goals
   PASS  record       34 of 34 items passed

Project checks
--------------

``make -k xcheck credit-check flat-timing scan-sim virus-requirements
kick-loop handoff floorplan-check`` and ``make ir-maps`` pass on these
layouts: no unknown control output after reset, the credit assertion quiet
and firing on its forced case, flat timing in every mode, every chain
shifting (29,023 scan flops in 16 chains), 7 of 7 workload conditions, 17
hold buffers on the kick loop, the hand-off set within 0.049 ps of sign-off
in 72 of 72 figures, both floorplan checks, and 26 of 26 drop limits. Each
negative case of these checks failed, as it must.

Clean clone
-----------

``make signoff`` from a clean clone of commit 9cac9df, with an empty build
folder and HOME, exited 0 in 2:04:31 at six sign-off jobs, at most 7.5 GB
resident. Both levels gave SIGNOFF OPEN on the same items (the lock is not
applicable in a clone). Every sign-off figure but the simulators' run times
equals the working build's, the DEF, netlists and SPEF of both levels are
byte-identical, and the top's GDS differs only in its time stamp. The
project checks gave the same lines: 7 of 7 workload conditions, 26 of 26
drop limits, 72 of 72 hand-off figures, every chain, both floorplan checks.
