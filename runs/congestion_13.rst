Congestion at the spine's centre (T24 to T29)
=============================================

Runs T24 to T29 take the release 1.2 top through global route to find what
crowds the spine's centre level with the channel, and to clear it. Every run
uses the partition of run P16 and the top's netlist of T23, with the flow of
commit fe696b4 changed as the table below lists, and every layout command
runs on 4 threads. T24 is T23 rebuilt: its global-route DEF and congestion
report are byte-identical to T23's, and taken on through detailed route it
gives T23's recorded routed and flat figures exactly.

Figures are from the end of the global-route stage unless noted. Slack is in
ps, setup at the slow corner and hold at the fast one. Overflow is in tracks
over the router's adjusted capacity, and an edge is short when it has more
wires than free tracks. The cell and net counts come from ``make top-cuts``
(``scripts/route_cuts.py`` on the stage's saved guides), which counts a net
at a cut when one of its guides crosses it on a layer of the cut's direction.

Cause
-----

Of the 4,256 tracks of congestion in T24's report, 2,068 are horizontal in
the first 33 um of the east channel (x 136.7 to 170 um) and 1,599 vertical
in the spine's last 25 um below the channel. The router's tightest area is
the mouth of the east channel:

.. code-block:: text

   T24 [INFO GRT-9038] Overflow: 3705 tracks on 3261 gcell edges, 419 edges short of tracks.
   T24 [INFO GRT-9011] Tightest area (136.8, 165.3) (139.1, 167.6) um: 130% of what detailed routing can fill; 2.2% of the die is above 100%.

The east channel holds 4,690 cells (726.4 um2, 55.8% of its rows): 1,475
hold buffers, 415 egress cells, 295 register-port cells (policy words,
counters and insertion words), 240 descent buffers, 180 reorder queue slots
and 160 co-occurrence lanes. All of them reach the spine through the
channel's mouth, which the router gives 411 to 457 tracks over its 21 gcell
rows. The mouth carries 486 to 541 wires in every gcell column from x 137.4
to 141.9 um, and 20 or 21 of the 21 edges in each of those columns are short.

.. code-block:: text

   east mouth (x 138.972 um): 566 nets, M2 212, M4 229, M6 154
        84  u_regport to u_regport
        58  u_reorder to u_cooc
        52  u_egress to port pe_rec
        49  u_regport to u_dispatch
        49  clock
        40  u_dispatch to u_dispatch
        39  u_cooc to u_egress
        34  u_egress to port pe_fmap
     ends:
       491  east channel and spine
        28  east channel and u_probe1
        19  east channel and u_probe3

The placer pulls the egress lanes toward the 256 ``pe_*`` pins over
``u_probe1``, whose outputs descend on M7 to a buffer each in the channel
(243 of the 504 lane registers and 128 of the 256 pin selects sit there), and
it takes the rest of the channel as room for the spine, whose rows at y 100
to 140 um are 98% full. Each cell put there costs tracks at the mouth for
every net it shares with the spine. Part of the vertical overflow below the
channel has the same source, since 277 of the 1,303 nets that cross the
spine at y 155.24 um run to the east channel. The rest is the spine's own
traffic at 74% density there, which eased once the register port's logic
could move to the west channel (T26).

The other suspects were counted and ruled out:

.. list-table::
   :header-rows: 1

   * - Suspect
     - Finding in T24
   * - Side-bus register sets
     - Each stands at its own window's far end, where the ``dn_ins_*`` pins
       are (y 113 to 130 um south, 212 to 228 um north). Their nets are 93 of
       the 1,303 that cross the spine at y 155.24 um, and 23 of the 566 at
       the mouth.
   * - Channel-end pins of the four windows
     - 47 of the 566 nets at the mouth, and 18 of the 249 nets in the
       tightest area (``up_seq``, ``up_type``, ``up_flow``). The tightest
       area's nets use M2 91, M3 105, M4 79, M5 67, M6 61 and M7 43, and 39
       of them are clock nets.
   * - Reorder and dispatch registers
     - They take part as cells in the channel (reorder slots at x 174 to
       220 um), not through their place in the spine.
   * - Repair buffers
     - 6,930 hold buffers (588 um2, 5,150 of them on scan inputs), which add
       to the density of the spine and channel but drive only 1 of the 566
       nets at the mouth.

The west channel, by contrast, had been closed to logic beyond x 40 um since
run B6 to keep its tracks for the first extractor pins, which no longer descend
over ``u_probe0`` (no north pin stands there on the release 1.2 outline). It
held 316 um2 (24%), and 211 nets crossed its mouth.

Runs
----

T25 closed the east channel with a soft blockage. The mouth cleared, but the
channel's logic went into the spine, whose rows at y 100 to 160 um filled to
97 to 100%, and the hold repair found no room. T26 opened the west channel
instead: the register port's logic went there (1,117 cells), the spine below
the channel cleared (133 tracks over against 1,599), and the east mouth still
carried 575 nets. T27 held the east channel to 40% with a partial blockage,
which detailed placement takes as closed, so the channel lost every cell,
the descents' buffers included. T28 keeps the 40% blockage only while
global placement runs. The east mouth then carries 381 nets, 282 of them the
egress outputs to the ``pe_*`` pins and the co-occurrence lanes into the
egress, and the global route ends with 23 edges short.

T28's hold at global route missed by 1.45 ps on inputs to the ingress lane
registers. The stage repairs hold on the first route's wires. In a rerun of
T28's stage with reports between its steps, ``ex_seq[22]`` into
``u_ingress.lane_q[22]`` read +27.2 ps after the repair, and the final route
took that input's 95 um wire past the north macro about 24 ps faster and
left it at -2.5 ps. T29 adds a hold repair on the final routes, with its
893 buffers routed incrementally, and ends at +15.02 ps:

.. code-block:: text

   T29 [INFO GRT-9038] Overflow: 452 tracks on 448 gcell edges, 23 edges short of tracks.
   T29 [INFO GRT-9011] Tightest area (136.8, 160.7) (139.1, 163.0) um: 113% of what detailed routing can fill; 1.3% of the die is above 100%.
   T29 [INFO RSZ-0032] Inserted 893 hold buffers.
   T29 [INFO GRT-9010] 426 gcell edges exceed the adjusted capacity by 509 tracks; all have free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Overflow
     - Tightest spot
     - Setup
     - Hold
   * - T24
     - fe696b4
     - T23 rebuilt
     - 3,705 tracks on 3,261 edges, 419 short
     - 130% at (136.8, 165.3)
     - -11.13
     - +5.91
   * - T25
     - 50d408b
     - east channel soft-blocked
     - 4,944 tracks on 3,907 edges, 614 short
     - 139% at (108.3, 136.8)
     - -19.04
     - -1.78
   * - T26
     - 1ed7119
     - west channel open, east as T24
     - 2,291 tracks on 1,838 edges, 179 short
     - 126% at (139.1, 164.2)
     - 0.00
     - +6.87
   * - T27
     - b389bd6
     - T26 with the east channel held to 40% by a partial blockage
     - 13,692 tracks on 11,560 edges, 5,546 short
     - 140% at (123.1, 179.0)
     - -74.32
     - -3.04
   * - T28
     - 9046a2b
     - T26 with the 40% blockage during global placement alone
     - 452 tracks on 448 edges, 23 short
     - 113% at (136.8, 160.7)
     - 0.00
     - -1.45
   * - T29
     - 2d63314
     - T28 with hold repaired again on the final routes
     - 452 tracks on 448 edges, 23 short; after the hold pass 509 tracks on
       426 edges, none short
     - 113% at (136.8, 160.7)
     - 0.00
     - +15.02

The setup of 0.00 ps in T26 to T29 is the lockup latch ``scan_lockup_1``, as
at T23's sign-off, and the worst register paths of T26 and T28 have +12.04
and +9.53 ps (into ``u_cooc.out_lane_q``). T24's worst setup is -11.13 ps,
from ``u_flow_ram0`` into ``u_cooc.out_lane_q``. Reopened in a new session,
T29's database reads setup -1.63 ps (into ``u_regport.exec_addr[1]``) and hold
+14.71 ps, and T28's hold -1.57 ps, so the stage's own lines, which the table
gives, differ from a reopened database by up to 1.6 ps.
T24's database reads the same as its stage.

Before and after
----------------

T24 and T29 were taken through detailed route, the routed repair, the finish
stage and flat timing, and T26 as well for the skew:

.. list-table::
   :header-rows: 1

   * - Figure
     - T24 (T23)
     - T26
     - T29
   * - Edges short at global route
     - 419
     - 179
     - 23, none after the hold pass
   * - Nets across the east mouth
     - 566
     - 575
     - 382
   * - Nets across the west mouth
     - 211
     - 434
     - 496
   * - East channel, west channel
     - 55.8%, 24.3%
     - 46.5%, 54.9%
     - 20.2%, 59.9%
   * - Router markers
     - 0
     - 0
     - 0
   * - Finish stage, slow: setup, hold
     - 0 (lockup latch), +20.0
     - 0 (lockup latch), +39.1
     - 0 (lockup latch), +27.6
   * - Finish stage, fast: hold
     - +6.7
     - +14.7
     - +11.4
   * - Flat timing, worst register setup (slow)
     - +25.1
     - not read
     - +33.4
   * - Flat timing, hold slow and fast
     - +19.4, +4.7
     - +35.0, +11.5
     - +31.2, +11.5
   * - Flat clock skew, slow and fast
     - 46.1, 38.1
     - 63.7, 31.2
     - 59.5, 28.3

.. image:: images/release12_congestion_T23.png
   :width: 48%

.. image:: images/congestion13_T29.png
   :width: 48%

The maps show the congestion that the router's report lists at the end of
T23's (and T24's) global route, and at the end of T29's after the hold pass.

T29's arrangement is kept in the flow (commit 610e29f). It clears the short
edges and gains setup and hold everywhere, but its flat skew at the slow
corner is 59.5 ps against T23's 46.1 ps:

.. code-block:: text

   T24 top        6619 registers, latency 533.6 to 570.4 ps, mean 545.6 ps
   T24 u_probe0   5483 registers, latency 533.5 to 578.0 ps, mean 544.7 ps
   T24 u_probe2   5483 registers, latency 535.1 to 579.6 ps, mean 546.3 ps
   T29 top        6619 registers, latency 510.9 to 561.4 ps, mean 527.6 ps
   T29 u_probe1   5483 registers, latency 525.9 to 570.4 ps, mean 537.1 ps

The clock tree stage gives each partition pin two delay buffers, set on
placement estimates. With the spine's logic out of the congested mouth, the
top's routed tree runs about 18 ps earlier against T23, the partitions' about
9 ps, and the top's own spread grows from 36.8 to 50.5 ps (``u_cooc`` and
the east channel's registers at 511 ps, the side-bus set of ``u_probe1`` at
561 ps). The tree stage foresaw this much (CTS-0912: 13.8 ps of its own skew,
and up to 34.9 ps more from routing). A whole delay stage less on the
partition pins moves them 28 ps and would give about 65 ps, so the skew
cannot be won back at the partition pins. It calls for a top tree that holds
its spread after routing.

The partition of run P17, whose M5 straps repeat at 0.864 um over its whole
width (see "Partition drop share at release 1.3"), moves the skew too. With
T23's arrangement and that partition, the top's registers read 534.7 to
590.3 ps against the partitions' 540.7 to 588.0 ps, and the flat skew is
55.6 ps at the slow corner, with 237 edges short at global route. The
latest registers there are 175 of ``u_dispatch`` and ``u_regport`` on one
branch of five buffers below the trunk. Release 1.3 is therefore built with
T29's arrangement on P17 (run T31), and gives back skew margin either way:

.. list-table::
   :header-rows: 1

   * - Figure
     - T23 (P16)
     - T23's arrangement on P17
     - T31 (T29's arrangement on P17)
   * - Edges short at global route
     - 419
     - 237
     - 11 in the router's last pass (138 tracks over on 138 edges); its
       final report and the hold pass's end with every edge holding free
       tracks (140 and 165 edges over)
   * - Router markers
     - 0
     - 0
     - 0
   * - Finish stage: setup slow, hold fast
     - 0 (lockup latch), +6.7
     - +27.9, +8.6
     - +23.1, +14.2
   * - Flat timing, hold slow and fast
     - +19.4, +4.7
     - +28.6, +9.4
     - +27.1, +13.3
   * - Flat clock skew, slow and fast
     - 46.1, 38.1
     - 55.6, 28.5
     - 63.5, 40.8

T31's router reads 11 edges short in its last pass and none in its final
report. They are left, because detailed routing and the routed repair end
with no marker, and the sign-off's DRC, LVS and timing are judged on the
routed layout (see the record of release 1.3). Its global-route stage reads
setup -28.3 ps and hold +15.0 ps at its end, and the finish stage +23.1 ps
and +14.2 ps.

One attempt to centre the top's register leaves on the partitions'
registers was made in the tree stage: the partition's view stage wrote the
spread of its registers' latency behind its clock pin (260.8 to 304.8 ps),
and every leaf whose registers arrived more than half a delay stage before
the middle of that spread got delay buffers. On the placement estimates of
the tree stage, 532 of the top's leaves took one stage, so the whole top
tree moved by one stage rather than its spread narrowing, and the stage then
stopped in the flow-table macros' step on a macro clock net. It was not
pursued, and is not in the flow.

Failed or unchecked
-------------------

- A control run, T30, of T23's arrangement with T29's hold pass was seeded
  from a build that had by then moved to another partition and top netlist,
  and was discarded. The hold pass alone on T23's arrangement is untested.
- A fresh global route of a stage's final placement does not repeat the
  stage's own: T24's placement rerouted whole gave 3,622 tracks on 3,231
  edges with 726 short, and T29's 474 tracks on 465 edges with none short.
  Only the stage figures above are compared.
- The sign-off command, the top's report stage (which writes the bump
  sources under ``signoff/``), the GDS stream and merge, the timing views,
  the hand-off, equivalence and the scan run were not run on T26 or T29.
  Register setup in flat timing is the router's timer, not sign-off's.
- The 5,150 hold buffers on scan inputs (440 um2) were left as they are.
