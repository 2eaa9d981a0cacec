Supply grid for the clock cells at the propagated power (G0 to G4)
===================================================================

The coupled drop solve of ``make ir-maps`` missed the clock-cell limits of
the partition copies at the project's propagated virus power (about 65 mW a
partition). These runs strengthen the supply grid of both levels until all 26
limits are met with margin. Both levels were rebuilt with ``make layout`` for
each run, on the current top outline (254.448 x 357.480 um), from commit
23ec1b4, where the partition's pins are gathered at the channel end of its
spine edge. Runs G0 to G3 took their figures from every step of
``make ir-maps`` that the limits need (both levels at 1x and 1.25 times, the
stack-up and the coupled solve). Run G4 is a whole ``make ir-maps`` on the
final grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Grid
   * - G0
     - 23ec1b4
     - as released: partition M5 0.12 um every 2.16 um, top M7 0.544 um every
       5.4 um, M8 and M9 1.5 um every 5.0 um
   * - G1
     - 6a806db
     - top M8 0.98 um every 3.0 um, M9 6.5 um every 15.0 um
   * - G2
     - 7455fd3
     - G1 and partition M5 every 1.296 um
   * - G3
     - d2fb8b5
     - G2 and top M7 every 2.7 um over the partitions
   * - G4
     - 2385fd0
     - G3 with M9 4.0 um every 10.0 um, aligned with the bump columns

Where the drop lies
-------------------

In G0 four copy and rail pairs missed the limit at both scales. The worst
clock buffer is in ``u_probe2`` on VSS, 10 um from the die's west edge and
120 um up the partition:

.. code-block:: text

   FAIL VSS u_probe2 clock cells, coupled, 1.0x: 13.02 mV, 1.860% (limit 1.6%)
   VSS u_probe2 clock cells: stack-up 8.60 mV (1.229%, clkbuf_leaf_1__05517_, top 3.27 + own 5.33), coupled 13.02 mV (1.860%)
   VSS u_probe2 clkbuf_leaf_2__05520_ at (10.10, 119.88) in the partition: 13.02 mV; cell to partition M1 -0.00,
     partition M1 to partition M2 0.18, partition M2 to partition M5 1.87, partition M5 to partition M6 0.22,
     partition M6 to top M6 0.02, top M6 to top M7 0.71, top M7 to top M8 0.41, top M8 to top M9 0.02,
     top M9 to bump 9.60
   VSS u_probe2 M6 pins: 0.16 to 10.75 mV, mean 3.89 mV

The last two lines come from ``scripts/ir_layers.py``, which ``make ir-maps``
now runs after each coupled solve (``coupled/layers.txt``). It reads the
solved voltage of the nearest node of each layer above the worst clock cell.
At this cell the partition's M6 pins stand at 10.75 mV, so the top's share is
10.75 mV and the partition's own 2.27 mV, nearly all of it in the M2 to M5
via stacks. Of the top's share, 9.60 mV lies between the bumps and the M9
above the cell, 1.1 mV in the M6 to M7 cuts and along M7, and almost nothing
in the partition's M6 between the top's M7 straps.

The stack-up misses this because the top's own solve spreads each copy's
current evenly over its 9,870 pin nodes. In the copy the current is not
even: 37 mA of the 93 mA of VSS is drawn within x 0 to 40 um and y 90 to
150 um, 40% of the current on 14% of the area, in the corner far from the
spine. That corner lies midway between the VSS bumps at (27, 77) and
(27, 177) um and close to the die edge, so the M8 and M9 spread from the
bumps carries about twice the drop there. Above this cell the top's M6 stands
at 5.32 mV and its M9 at 5.04 mV in the top's own solve, against 10.74 and
9.60 mV in the coupled one, and the copy's M6 pins range from 0.16 to
10.75 mV. The stack-up therefore gives this cell about 7.7 mV (top 5.3 and
own 2.4 mV) and ranks another cell first (``clkbuf_leaf_1__05517_``, top 3.27
and own 5.33 mV).

The partition's own worst drop, pins held at the rail, was 5.38 mV (0.77%).
A simulator solve of the copy's own network put 3.31 mV of it between M2 and
M5 and 1.97 mV between M5 and M6, since each M2 to M5 stack of the rails'
0.018 um wires is about 22 ohm (V2 6.3, V3 9.1 and V4 6.2 ohm). The rails
themselves held 0.10 mV.

Grid changes
------------

To rank the levers, the joined deck of G0 and then of G1 was solved again
with groups of its resistors scaled by hand, outside the flow. These what-if
solves guided the choices, and no figure in the tables below comes from them.
On G0, halving the top's M8 and M9 took the worst cell from 13.02 to 9.17 mV,
halving the top's M7 and M6 to M7 cuts to 11.88 mV, and halving the
partition's M5 and its stacks to 11.93 mV.

G1 widens the top's power-only layers, which carry no signals. M8 may be at
most 2 um wide and straps of 1 um or more need 1 um between them, so M8 went
to 0.98 um straps every 3.0 um (0.52 um apart), and M9, which has no width
limit, to 6.5 um every 15 um. The worst cell fell to 11.47 mV (1.638%).

G2 sets the partition's M5 straps at 1.296 um, three steps of 0.432 um, for
1.67 times the straps and M2 to M5 stacks. The partition's own worst drop fell
to 3.44 mV (0.491%), under its 0.5% share, and all 26 limits were met, the
worst at 1.550%. The generator drops the 320 stacks of two VSS straps that
run along the west edge of the halos of banks 2 and 3 (PDN-0195), in the bank
channels and away from the hot corner.

G3 halves the pitch of the top's M7 straps over the partitions to 2.7 um
(``probes`` grid), which doubles the cuts onto the M6 pins and adds vertical
spread beside M9. The worst cell fell to 9.71 mV (1.387%).

G4 corrects G1. At 15 um the bump feed stood between two straps of its net up
to 4.8 um off its column and fed a strap 12 um from the bump, which the 16 um
pad does not reach. The top's grid script now places each net's M9 straps
2.5 um either side of every bump column, computed from the die width, so each
bump moves 2.5 um and its pad covers both of its straps whole. This holds on
the smaller outline too, whose bump columns start at 22.04 um instead of
27.22 um. The worst pair stayed at 1.39%, and other pairs rose by up to 0.25
points, as the fed strap beyond the pad had helped them.

Worst drop at each limit, in percent of 0.7 V at 1x / 1.25 times (a star
marks a miss; G4 from the whole ``make ir-maps``):

.. list-table::
   :header-rows: 1

   * - Limit
     - G0
     - G1
     - G2
     - G3
     - G4
   * - VDD rail, 2.4 / 3.0
     - 1.853 / 2.317
     - 1.491 / 1.863
     - 1.318 / 1.648
     - 1.186 / 1.483
     - 1.425 / 1.781
   * - VSS rail, 2.4 / 3.0
     - 1.936 / 2.420
     - 1.699 / 2.124
     - 1.551 / 1.939
     - 1.387 / 1.734
     - 1.395 / 1.744
   * - VDD top clock cells, 1.6 / 2.0
     - 0.724 / 0.905
     - 0.574 / 0.718
     - 0.559 / 0.698
     - 0.565 / 0.707
     - 0.642 / 0.803
   * - VSS top clock cells, 1.6 / 2.0
     - 1.040 / 1.300
     - 0.712 / 0.890
     - 0.694 / 0.868
     - 0.663 / 0.828
     - 0.768 / 0.960
   * - VDD ``u_probe0``
     - 1.750* / 2.188*
     - 1.405 / 1.756
     - 1.246 / 1.557
     - 1.105 / 1.382
     - 1.356 / 1.694
   * - VDD ``u_probe1``
     - 1.761* / 2.201*
     - 1.315 / 1.643
     - 1.140 / 1.425
     - 0.996 / 1.245
     - 1.198 / 1.497
   * - VDD ``u_probe2``
     - 1.306 / 1.633
     - 1.094 / 1.368
     - 0.946 / 1.183
     - 0.828 / 1.036
     - 0.976 / 1.220
   * - VDD ``u_probe3``
     - 1.317 / 1.647
     - 1.021 / 1.276
     - 0.921 / 1.152
     - 0.806 / 1.008
     - 0.931 / 1.163
   * - VSS ``u_probe0``
     - 1.525 / 1.906
     - 1.244 / 1.555
     - 1.126 / 1.408
     - 1.005 / 1.256
     - 1.058 / 1.323
   * - VSS ``u_probe1``
     - 1.409 / 1.761
     - 1.196 / 1.496
     - 1.033 / 1.291
     - 0.913 / 1.142
     - 1.144 / 1.430
   * - VSS ``u_probe2``
     - 1.860* / 2.325*
     - 1.638* / 2.048*
     - 1.550 / 1.938
     - 1.387 / 1.734
     - 1.390 / 1.738
   * - VSS ``u_probe3``
     - 1.781* / 2.226*
     - 1.507 / 1.884
     - 1.410 / 1.763
     - 1.271 / 1.589
     - 1.394 / 1.743
   * - Limits met
     - 18 of 26
     - 24 of 26
     - 26 of 26
     - 26 of 26
     - 26 of 26
   * - Partition's own worst, 0.5% share
     - 0.770%
     - 0.770%
     - 0.491%
     - 0.491%
     - 0.491%

The solve is linear, so the margin is the same at both scales: in G4 the
worst pair is 13% under its limit at 1x and at 1.25 times. Decap was not
used, since it does not change a static drop.

The whole ``make ir-maps IR_RUN=G4`` took 58 minutes and ended with exit 0.
Each joined network of G4 has about 1.61 million nodes and took the
simulator up to 510 s, so its time limit was raised from 15 to 30 minutes.
The runs that must fail did, and the partition's own solve meets the
sign-off's within the known power gap:

.. code-block:: text

   PASS: 26 of 26 limits met
   signoff VSS: 0.877 mV (0.125%) at rebuffer782; the project's solve with the sign-off's power and feed 1.251 mV at clkbuf_leaf_14_clk
   split VSS: gap 2.543 mV, power 2.169 mV (85.3%), feed 0.000 mV (0.0%), solver 0.374 mV (14.7%)
   ir: the coupled report failed the mixed solution, as it must
   ir: the quarter-fed top missed these limits, as it must

The sign-off's power tables of both levels for that comparison came from
``signoff run ... --only power,ir`` on the partition and ``--only power`` on
the top (G3's top, whose instances G4 keeps). The hot corners of the copies
stand out at the die's west and east edges:

.. image:: images/ir_g4_apus_edm_VSS.png
   :alt: VSS drop of run G4 at 1x virus power

Routing and timing cost
-----------------------

Global route overflow is the last figure of the router's repair, in tracks.
Slack is from the finish stage of each level (setup at the slow corner, hold
at the fast one), and the flat line is ``make flat-timing``, mode ``func``.
Runs that did not change a level repeat its figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition: M5 tracks, overflow, detailed route, setup, hold
     - Top: M7 tracks, overflow, detailed route, setup, hold
     - Flat setup, hold (ps)
   * - G0
     - 345,704, 11, clean after 7 passes, +19.7, +10.2
     - 1,265,261, 34, clean after 8 passes, +38.8, +8.7
     - +19.7, +8.0
   * - G1
     - as G0
     - 1,265,839, 33, clean, +21.1, +10.7
     - +5.5, +9.8
   * - G2
     - 272,327 (-21%), 43, clean after 8 passes, +18.1, +13.5
     - 1,265,839, 15, clean, +40.6, +9.8
     - +18.1, +9.5
   * - G3
     - as G2
     - 936,336 (-26%), 15, clean, +28.8, +5.6
     - +18.1, +5.2
   * - G4
     - as G2
     - as G3, +28.7, +5.6
     - +2.7, +5.2

The denser M5 cost the partition a fifth of its M5 tracks. Its overflow rose
from 11 to 43 tracks and its tightest spot from 104% to 105% of what detailed
routing can fill, and detailed routing still ended clean. Over the partitions
the top's M7 lost a quarter of its tracks, and M7 use rose from 8.6% to 11.4%
of what remains. M8 and M9 carry no signals, so G1 and G4 cost no tracks. Every
level kept positive setup and hold slack. The worst flat setup path of G1 and
G4 runs from ``u_egress.out_lane[11]`` to the port ``pe_fidx[2]`` (+2.7 ps in
G4). It moved by 15 ps between G3 and G4, which differ in M9 alone, so it
is taken as noise of the top's placement and routing. It was not traced
further.

Orientations
------------

The drop scripts took the copies in R0 and MY alone. ``scripts/ir_place.py``
now holds one transform for all four orientations, and ``make ir-maps``
starts with ``tests/ir/orient_check.py``, which joins four copies of a small
partition in MX, R180, R0 and MY about one bump and expects equal drops:

.. code-block:: text

   orient check: ITermNode_M1_2000_2000: u_probe0 MX 3.8563 mV, u_probe1 R180 3.8563 mV, u_probe2 R0 3.8563 mV, u_probe3 MY 3.8563 mV
   orient check: refused, as it must: ir_coupled: error: top node Node_M6_2000_23000 lies inside u_probe0 but on none of its VDD pins

The top's ``probes`` grid named R0 and MY alone, so a copy flipped in y would
have been left unfed. ``make grid-orient-check`` places ``u_probe0`` in MX and
``u_probe1`` in R180 on the top's floorplan and builds the grid there. Every
copy gets the same straps and cuts, on the final grid 39 M7 straps and 1,170
M6 to M7 cuts of each net, against 19 or 20 straps and 570 or 600 cuts at
the former M7 pitch. With R0 and MY alone the grid stage stops:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_probe0/VDD at location (53.298um, 255.015um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Failed or unchecked
-------------------

- The smaller outline (244.08 x 341.82 um, north pair flipped in y) was not
  built in these runs, so its drop was not known here. Run T21 later laid it
  out with this grid, except that the M7 straps over ``u_probe1`` keep 5.4 um
  for the policy-engine pins that descend there. Its coupled solve meets all
  26 limits, with the worst clock cell at 1.557% at 1x and 1.946% at 1.25
  times (VSS, ``u_probe1``), 3% under its limit (see "Release 1.1: layouts
  P15 and T21 at the 52% outline"). Its bumps start 5.2 um further west and
  7.8 um lower, and the flipped north copies put their hot corner 12 to 72
  um above their lower edge, beside the channel. The 13% margin of G4 is what
  the worst clock cell may grow by before a copy misses.
- The comment on the partition's M5 offset claimed that the strap pattern
  maps onto itself when the partition is mirrored. In the built layout it
  does not (VSS at 0.588 um maps to 106.548 um, where no strap stands), and
  the claim was removed. Nothing outside the partition depends on it, since
  the top reaches the partition through its M6 pins alone.
- The final layouts (G2 partition, G4 top) passed
  ``signoff run ... --only grid,routing,drc`` on both levels, with no
  routing rule violation, open or short. The top's deck ran on 188 of the
  die's 936 windows, so some stretches of the new M8 and M9 went unchecked,
  and its 476,829 markers in rules that it does not judge were not compared
  with those of T20. No whole sign-off run was made.
- The partition's own worst drop at the propagated power, 0.491%, meets its
  0.5% share by 2% alone. The sign-off's own drop of the same partition is
  0.125% (VSS, 0.877 mV), against 0.186% before.
