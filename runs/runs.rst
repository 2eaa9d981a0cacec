Runs
====

Each row is one run of the layout flow at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 25 ps of setup uncertainty. Slack is in ps, hold
is at the fast corner, area is standard-cell area in um2, and utilization is
placed utilization (placed cells of all levels and macros over the die),
except for runs A1 to A7 and B1 to B11, which give the starting utilization of
their outline. For runs A1 to A7, WNS is the estimate after detailed placement
unless noted. Runs B1 to B11 lay the top out on the same outline with the
north traffic entering at the centre of the spine. Their WNS names the step
that timed it (global route, detailed route, the flow's final timing or flat
timing of the whole hierarchy), and their overflow column gives the gcell
edges short of tracks and the tightest spot that global routing reports.
Up to run T7 the flow ended at placement, so the overflow column there is
the placer's own estimate, and hold and DRC were not reached. From P14 on,
overflow is that of global routing and DRC counts the router's markers. The record of each run that decided
something is linked in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Utilization
   * - :doc:`place_probe` P1
     - partition
     - scan stitch
     - +24.8
     - 0
     - not run
     - 0.099
     - not run
     - 3,608
     - 54.4%
   * - :doc:`place_top` T1
     - top
     - floorplan (stopped)
     - \-
     - \-
     - not run
     - \-
     - not run
     - \-
     - \-
   * - :doc:`place_top` T2
     - top
     - scan stitch
     - -76.3
     - -343
     - not run
     - 0.099
     - not run
     - 4,140
     - 49.3%
   * - :doc:`place_probe` P3
     - partition
     - scan stitch
     - -148.6
     - \-
     - not run
     - 0.099
     - not run
     - 3,880
     - 54.5%
   * - :doc:`place_top` T3
     - top
     - scan stitch
     - +22.4
     - 0
     - not run
     - 0.099
     - not run
     - 4,140
     - 49.4%
   * - :doc:`grid` P4, T4
     - both
     - scan stitch and drop estimate
     - \-
     - \-
     - not run
     - \-
     - not run
     - \-
     - \-
   * - :doc:`place_top` T5
     - top
     - scan stitch
     - -56.4
     - \-
     - not run
     - 0.099
     - not run
     - 4,140
     - 49.4%
   * - :doc:`place_final` P6
     - partition
     - scan stitch
     - +45.3
     - 0
     - not run
     - 0.099
     - not run
     - 3,868
     - 54.5%
   * - :doc:`place_final` T6
     - top
     - scan stitch
     - +57.0
     - 0
     - not run
     - 0.099
     - not run
     - 4,140
     - 49.4%
   * - :doc:`place_final` P7
     - partition
     - scan stitch
     - +49.7
     - 0
     - not run
     - 0.099
     - not run
     - 3,880
     - 54.5%
   * - :doc:`place_final` T7
     - top
     - scan stitch
     - +69.4
     - 0
     - not run
     - 0.099
     - not run
     - 4,145
     - 49.4%
   * - :doc:`route_probe` P14
     - partition
     - GDS, whole sign-off
     - +9.4
     - 0
     - +14.0
     - 16 edges, 1 track each
     - 0
     - 4,093
     - 54.5%
   * - :doc:`route_top` T17
     - top
     - GDS, whole sign-off
     - -2.9 (flow), +1.8 (sign-off)
     - -2.9
     - +5.7
     - 21 edges, 1 track each
     - 0
     - 4,813
     - 49.4%
   * - :doc:`route_top` T18
     - top
     - GDS, whole sign-off
     - +18.8
     - 0
     - +4.8
     - 33 edges, 36 tracks
     - 0
     - 4,813
     - 49.4%
   * - :doc:`route_top` T19
     - top
     - GDS, flat timing
     - -0.8 (flow), -17.9 (flat)
     - -0.8
     - +7.0
     - not kept
     - 0
     - not kept
     - not kept
   * - :doc:`route_top` T20
     - top
     - GDS, whole sign-off
     - +54.0 (flow), +62.6 (sign-off)
     - 0
     - +7.2
     - 135 edges, 144 tracks
     - 0
     - 4,756
     - 49.5%
   * - :doc:`outline_top` A1
     - top
     - global route (stopped)
     - +67.1
     - 0
     - \-
     - 207%, 1,994 nets over 1,683 tracks
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` A2
     - top
     - global route (stopped)
     - +64.8
     - 0
     - \-
     - 208%, 2,027 edges short
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` A3
     - top
     - global route (stopped)
     - +32.4
     - 0
     - \-
     - 143%, 35 edges short
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` A4
     - top
     - global route (stopped)
     - +46.7
     - 0
     - \-
     - 139%, 5 edges short
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` A5
     - top
     - global route (stopped)
     - +46.7
     - 0
     - \-
     - 140%, 5 edges short
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` A6
     - top
     - global route (stopped)
     - -95.4 after repair
     - -317.9
     - +13.0
     - 2 to 22 edges short
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` A7
     - top
     - global route (stopped)
     - +60.2
     - 0
     - \-
     - 126%, 7 edges short
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B1
     - top
     - global route (stopped)
     - \-
     - \-
     - \-
     - 1,564 edges short, up to 175%
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B2
     - top
     - global route (stopped)
     - \-
     - \-
     - \-
     - 321,028 edges short, 54% of the die over
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B3
     - top
     - global route
     - -138.6 (global route)
     - \-
     - \-
     - 26 edges short after repair, up to 137%
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B4
     - top
     - global route
     - -78.3 (global route)
     - \-
     - \-
     - none short, up to 137%
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B5
     - top
     - detailed route
     - -73.4 (global route)
     - \-
     - \-
     - none short, up to 146%
     - 4,131
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B6
     - top
     - detailed route
     - +4.7 (global route), -2.7 (detailed route)
     - \-
     - \-
     - none short, up to 132%
     - 109
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B7
     - top
     - global route
     - +20.4 (global route)
     - \-
     - \-
     - none short, up to 117%
     - not run
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B8
     - top
     - detailed route
     - -12.1 (global route), -1.6 (detailed route)
     - -1.7
     - +17.4, -2.5 (flat)
     - none short, up to 121%
     - 0
     - \-
     - 52.0% starting
   * - :doc:`outline_top` B9
     - top
     - routed repair, flat timing
     - +11.7 (flow), +11.7 (flat)
     - 0
     - +30.4, +9.2 (flat)
     - as B8
     - 0
     - \-
     - 52.0% starting
   * - B10
     - top
     - GDS, flat timing
     - -9.9 (flat)
     - -29.4 (flat)
     - +8.1 (flat)
     - \-
     - 0
     - \-
     - 52.0% starting
   * - B11
     - top
     - GDS, flat timing
     - +19.7 (flat)
     - 0
     - +8.6 (flat)
     - \-
     - 0
     - \-
     - 52.0% starting
   * - :doc:`release_1_1` P15
     - partition
     - GDS, whole sign-off
     - +18.1 (flow), +25.9 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 42 edges, 43 tracks
     - 0
     - 4,160
     - 54.5%
   * - :doc:`release_1_1` T21
     - top
     - GDS, whole sign-off
     - +40.6 between registers (sign-off), +18.1 (flat)
     - 0
     - +13.3 (sign-off), +13.5 (flat)
     - 235 edges short at global route (848 over), none after detailed route
     - 0
     - 4,570
     - 53.8%
   * - :doc:`place_12` P16
     - partition
     - GDS, flat timing
     - +17.2 (global route), +20.8 (flow)
     - 0
     - +11.5 (flow)
     - 180 edges over (183 tracks), none short
     - 0
     - \-
     - 54.1%
   * - :doc:`place_12` T22
     - top
     - GDS, flat timing
     - -0.0 at the lockup latch (flow)
     - 0
     - +9.0 (flow), +10.8 (flat)
     - 343 edges short at global route (3,799 over), none after detailed
       route; 1,399 markers in the build with packed descents
     - 0
     - \-
     - 53.6%
   * - :doc:`release_1_2` P16
     - partition
     - GDS, whole sign-off
     - +20.8 (flow), +24.9 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 180 edges over (183 tracks), none short
     - 0
     - 4,475
     - 54.1%
   * - :doc:`release_1_2` T23
     - top
     - GDS, whole sign-off
     - +10.7 between registers (sign-off), 0 at the lockup latch
     - 0
     - +5.1 (sign-off), +4.7 (flat)
     - 419 edges short at global route (3,705 over), none after detailed
       route
     - 0
     - 4,843
     - 53.5%
   * - :doc:`congestion_13` T24
     - top
     - flat timing
     - -11.13 (global route), 0 at the lockup latch (flow), +25.1 between
       registers (flat)
     - -22.16 (global route), 0 (flow)
     - +5.91 (global route), +6.7 (flow), +4.7 (flat)
     - 419 edges short at global route (3,705 over), as T23
     - 0
     - \-
     - \-
   * - :doc:`congestion_13` T25
     - top
     - global route
     - -19.04
     - -98.73
     - -1.78
     - 614 edges short (4,944 over)
     - not run
     - \-
     - \-
   * - :doc:`congestion_13` T26
     - top
     - flat timing
     - 0 at the lockup latch (global route and flow)
     - 0
     - +6.87 (global route), +14.7 (flow), +11.5 (flat)
     - 179 edges short (2,291 over)
     - 0
     - \-
     - \-
   * - :doc:`congestion_13` T27
     - top
     - global route
     - -74.32
     - -845.18
     - -3.04
     - 5,546 edges short (13,692 over)
     - not run
     - \-
     - \-
   * - :doc:`congestion_13` T28
     - top
     - global route
     - 0 at the lockup latch
     - 0
     - -1.45
     - 23 edges short (452 over)
     - not run
     - \-
     - \-
   * - :doc:`congestion_13` T29
     - top
     - flat timing
     - 0 at the lockup latch (global route and flow), +33.4 between registers
       (flat)
     - 0
     - +15.02 (global route), +11.4 (flow), +11.5 (flat)
     - 23 edges short (452 over), none after the hold pass (509 over)
     - 0
     - \-
     - \-
   * - :doc:`release_1_3` P17
     - partition
     - GDS, whole sign-off
     - +21.6 (global route), +27.5 (flow), +33.4 (sign-off)
     - 0
     - +13.3 (flow), +12.3 (sign-off)
     - 391 edges over (400 tracks), none short
     - 0
     - 4,471
     - 54.2%
   * - :doc:`release_1_3` T31
     - top
     - GDS, whole sign-off
     - +14.3 between registers (sign-off), +23.1 (flat)
     - 0
     - +9.6 (sign-off), +13.3 (flat)
     - none short in the router's final report (165 over after the hold
       pass), none after detailed route
     - 0
     - 4,693
     - 53.6%
   * - :doc:`eco_1_4` E1
     - top, ECO on T31
     - GDS, whole sign-off (nets rerouted 476, the goal 418)
     - +13.8 between registers (sign-off), +22.5 (flat)
     - 0
     - +9.4 (sign-off), +13.3 (flat)
     - none (the edit session's global route of the changed nets)
     - 0
     - 4,712
     - 53.6%
   * - :doc:`eco_1_4` E2
     - top, ECO on T31
     - GDS, whole sign-off
     - +14.0 between registers (sign-off), +22.8 (flat)
     - 0
     - +9.3 (sign-off), +13.3 (flat)
     - none (the edit session's global route of the changed nets)
     - 0
     - 4,712
     - 53.6%
   * - :doc:`release_1_5` P18
     - partition
     - GDS (flow's timing)
     - -20.2 (global route), -16.7 (flow), bank reads into the compare's
       result registers
     - -94.6
     - +13.0 (flow)
     - 1,144 tracks over on 992 edges, none short
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` P19
     - partition
     - GDS (flow's timing)
     - -9.9 (flow), the same paths
     - -58.5
     - +12.9 (flow)
     - 1,056 tracks over on 924 edges, none short
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` P20
     - partition
     - routed repair, stopped (a repeat of P19)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`release_1_5` P21
     - partition
     - GDS, sign-off's slack check
     - +10.8 (flow), +11.6 (sign-off)
     - 0
     - +12.9 (flow)
     - 1,212 tracks over on 1,061 edges, none short
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` P22
     - partition
     - GDS, whole sign-off
     - -0.65 (global route), +7.1 (flow), +8.8 (sign-off)
     - 0
     - +13.0 (flow), +12.6 (sign-off)
     - 1,009 tracks over on 880 edges, none short
     - 0
     - 4,466
     - 54.8%
   * - :doc:`release_1_5` P23
     - partition, global density 0.58
     - GDS (flow's timing), the partition's drop share
     - -27.0 (global route), -9.2 (flow)
     - -53.1
     - +14.8 (flow)
     - 740 tracks over on 681 edges, none short
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` P24
     - partition, power-density padding (cap 4 times the mean)
     - GDS, whole sign-off
     - +13.9 (global route), +19.1 (flow), +20.1 (sign-off)
     - 0
     - +12.8 (flow), +12.7 (sign-off)
     - 1,058 tracks over on 896 edges, none short
     - 0
     - 4,472
     - 54.5%
   * - :doc:`release_1_5` P25
     - partition, power-density padding (cap 6 times the mean)
     - GDS (flow's timing), the partition's drop share
     - -0.4 (global route), +11.4 (flow)
     - 0
     - +11.4 (flow)
     - 1,018 tracks over on 893 edges, none short
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` T32
     - top, on P18's views
     - GDS (flow's timing)
     - +15.4 (flow)
     - 0
     - +13.2 (flow)
     - not recorded
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` T33
     - top, on P21's views
     - flat timing (failed)
     - +11.7 (flow), -37.7 (flat, ``pe_`` outputs)
     - -574.0 (flat)
     - +13.2 (flow), -47.4 (flat at SS, ``ex_`` inputs)
     - not recorded
     - 0
     - \-
     - \-
   * - :doc:`release_1_5` T34
     - top, on P22's views
     - GDS, whole sign-off
     - +26.2 between registers (sign-off), +32.5 (flow), +7.1 (flat)
     - 0
     - +12.8 (sign-off), +13.0 (flat)
     - none short in the router's final report (98 over after the hold pass), none after detailed route
     - 0
     - 4,866
     - 54.1%
   * - :doc:`release_1_5` T35
     - top, on P24's views
     - GDS, whole sign-off (failed on the port skew of ``clk``)
     - +31.7 (flow), +19.1 (flat)
     - 0
     - +8.9 (flow), +16.4 and +4.4 (flat)
     - 524 tracks over on 519 edges after the hold pass, none short in the final report
     - 0
     - \-
     - 53.9%
   * - :doc:`release_1_5` T36
     - top, on P24's views, port registers of ``clk`` moved to their mean
     - GDS, whole sign-off
     - +42.5 (sign-off), +35.1 (flow), +19.1 (flat)
     - 0
     - +9.2 (sign-off), +9.0 (flow), +24.5 and +9.8 (flat)
     - 374 tracks over on 339 edges after the hold pass, none short in the final report
     - 0
     - 4,712
     - 53.9%

:doc:`stage_scripts` reran stages 8 to 11 of P14 and T20 with the stage
scripts that both levels now share, and gave both layouts unchanged, so it
adds no row.

Checks that are not layout runs have records of their own:
:doc:`mutant_proofs` (equivalence proofs of the mutants that survive the
testbench).

The drop analysis of the routed T20 top with the P14 partition, its
comparison with the sign-off and the coupled solve of both levels, is
recorded in :doc:`ir_coupled`. The same analysis with the activity of every
net, from a run of the virus workload on the final netlists, and its power
against the sign-off's by group, is recorded in :doc:`ir_gate`.

The supply grid changes that close the clock-cell limits at the propagated
power, runs G0 to G4 of both levels with their drop figures and their routing
and timing cost, are recorded in :doc:`ir_grid`.

The hand-off set built from runs P14 and T20, and its check against sign-off,
are recorded in :doc:`handoff`.

The closing sign-off of both levels on the rebuilt P14 and T20 layouts, and
the report lines of each check, are recorded in :doc:`signoff_final`. The
top's outline at 52% (runs A1 to A7) is recorded in :doc:`outline_top`.

The clean rebuild of release 1.0 from a new clone, its release sign-off of
both levels and the comparison of the README's figures with it are recorded
in :doc:`release`.

The sign-off and project checks of runs P15 and T21 are recorded in
:doc:`release_1_1`.

Release 1.2's RTL through global route and its first full builds (runs P16
and T22) are recorded in :doc:`place_12`, the supply grid runs G5 to G9 for
its partition activity in :doc:`ir_grid_12`, and the sign-off of runs P16 and
T23 in :doc:`release_1_2`.

The runs on the congestion of the top's global route at the spine's centre
(T24 to T29) are recorded in :doc:`congestion_13`, the grid runs G10 and G11
on the partition's own drop share in :doc:`ir_share_13`, and the sign-off of
runs P17 and T31 in :doc:`release_1_3`. The ECO of release 1.4 on T31 (runs
E1 and E2) is recorded in :doc:`eco_1_4`, and the layouts of release 1.5
(runs P18 to P25 and T32 to T36), with the macros timed at their corners and
the partition's power-density padding, in :doc:`release_1_5`.
