Supply grid for release 1.2's partition activity (G5 to G9)
=============================================================

Release 1.2 raises the partition's logic activity in the workload by about a
tenth. Run T21 met the clock-cell limit at 1.557% (VSS, ``u_probe1``), so the
grid is planned again before the new RTL is laid out. The new workload could
not be simulated yet, so these runs take the release 1.1 RTL and its
propagated activity, and scale the standard-cell power of every partition
copy by 1.1 with ``make ir-coupled IR_PROBE_LOGIC_SCALE=1.1``. The banks keep
their 6 mW, and the top's own cells are not scaled. At that power each copy
draws 69.3 to 69.6 mW instead of 65.3 mW.

``make ir-coupled`` solves both levels and the joined network at 1x only and
writes the drop layer by layer at each copy's worst clock cell. The solve is
linear, so every figure at 1.25 times is 1.25 times the one given here, and
a 1x drop under 1.6% is also under 2.0% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Grid
   * - T21
     - rebuild of release 1.1 (a643fd1)
     - as released: partition M5 every 1.296 um, top M7 every 2.7 um over
       the partitions and 5.4 um over ``u_probe1``
   * - G5
     - df84516: partition pins in the 50 um window of release 1.2
     - as T21
   * - G6
     - c143273
     - G5 with the partition's M5 every 0.864 um over its west half
   * - G7
     - 76192bf, partition of G5
     - G5 with the top's M7 over ``u_probe1`` on the band's tracks, every
       2.7 um east of the descents
   * - G8
     - 76192bf
     - G6 and G7
   * - G9
     - 4c9524c, partition of G6
     - G6 with the top's M7 over ``u_probe1`` as released where the pins
       descend, and every 2.7 um east of them

The T21 rebuild gave the recorded figures of P15 and T21 (partition global
route 42 edges over by 43 tracks, setup +18.1 ps, flat hold +13.5 ps, flat
skew 72.4 and 37.8 ps). Each G run is a whole ``make layout`` on the 1.1 RTL.

Where the drop lies
-------------------

At 1.1 times the partition's logic power the worst clock cell of T21 reads
1.707%, and that of G5, whose partition placement moved with its pins,
1.667%. Both sit in ``u_probe1`` on VSS, 4 to 12 um from the die's east edge,
midway between the VSS bumps at y 170.9 and 270.9 um. Most of the drop lies
between the bumps and the M9 above the cell:

.. code-block:: text

   VSS u_probe1 clkbuf_leaf_2__05520_ at (11.83, 120.42) in the partition: 11.67 mV; cell to partition M1 -0.00,
     partition M1 to partition M2 0.12, partition M2 to partition M5 0.79, partition M5 to partition M6 0.32,
     partition M6 to top M6 0.14, top M6 to top M7 0.70, top M7 to top M8 0.25, top M8 to top M9 0.00,
     top M9 to bump 9.35
   VSS u_probe3 clkbuf_leaf_0__05520_ at (4.10, 120.42) in the partition: 10.49 mV; cell to partition M1 -0.00,
     partition M1 to partition M2 0.34, partition M2 to partition M5 0.70, partition M5 to partition M6 0.28,
     partition M6 to top M6 0.03, top M6 to top M7 0.18, top M7 to top M8 0.12, top M8 to top M9 0.17,
     top M9 to bump 8.66

``u_probe3`` stands at the same distance from the edge and from its bumps,
with M7 every 2.7 um. Its cell reads 1.2 mV less, 0.5 mV of it in the M6 to
M7 cuts and 0.7 mV in the spread above M7, which M7 shares with M8 and M9 at
the die edge. The partition's own share is 1.2 mV. The partition's own worst
drop, with its pins held at the rail, is 3.51 mV (0.501%), just over its
0.5% share. M8 and M9 already carry as much metal as their rules allow
(runs G1 and G4).

The plan
--------

Two levers remain, each with a track cost.

The top's M7 over ``u_probe1``. A what-if on G5's routed top, with the grid
drawn again at 2.7 um over ``u_probe1`` and the signal wires left as they
were, took that copy's worst cell from 11.67 to 10.30 mV. The copies at
2.7 um kept their figures to 0.01 mV, so the redrawn grid matches the flow's
elsewhere. At 2.7 um the policy-engine pins lose their tracks, however:
every pin keeps 0.25 um from a strap, both the straps over the partition and
the core's straps in the band above it. In the released grid the two sets
are 0.756 um apart, so each 2.7 um leaves 7 slots, and the 256 descents take
97 um of the partition's 107 um. Counted with the flow's own rule over
``u_probe1``:

.. list-table::
   :header-rows: 1

   * - M7 over ``u_probe1`` (1.1 outline)
     - Slots for the 256 descents
   * - as released (5.4 um, off the band's tracks)
     - 274
   * - 5.4 um on the band's tracks
     - 505
   * - 2.7 um on the band's tracks
     - 188
   * - 2.7 um off the band's tracks
     - 97

The grid script first laid the straps over ``u_probe1`` on the band's
tracks at 5.4 um where the pins descend, which fits the 256 descents into
53 um (x 137.6 to 190.1 um), and added a second set midway from x 192.35 um
(runs G7 and G8). The cost was 5.4% of the top's M7 tracks (1,125,947 to
1,064,618), and both runs routed without a marker on the 1.1 RTL. On the
release 1.2 netlists, however, the same grid left 1,399 router markers in the
channel beside the spine, where the packed descents' buffers met the east
pair's pins, and the released descents routed with none (see "Release 1.2
RTL through global route (P16 and T22)"). The script now keeps the descents
as released and halves the pitch only east of where they end, which it finds
from a first build of the grid (G9). On the 1.1 outline the descents end at
x 235.0 um and the dense straps cover the last 4.6 um of ``u_probe1``, at a
cost of 0.8% of the top's M7 tracks. On the release 1.2 outline they end at
x 201.5 um, and the dense straps cover the 43 um from x 203.69 um to the
die edge, where the hot corner stands.

The partition's straps over its front-end rows. The M6 straps run along the
rows, but the front end's rows are also the pin window (y 113.2 to 163.2 um
on the release 1.2 outline). M6 straps every 2.7 um there would take the
window from 644 free tracks to 513, counted with the pin stage's rule, and
leave 259 slots for 321 pins, so M6 stays. The M5
straps were set at 0.864 um over the west half of the partition, where the
hash stage and the worst cells stand, and stay at 1.296 um east of it, under
the command queue and its wires to the pins. That shortens the rails' run to
a via stack and adds half as many stacks there. The cost is 13% of the
partition's M5 tracks (272,327 to 235,741), and the generator drops the
stacks of one more VDD strap along a bank's halo (PDN-0195 at x 24.73 um,
159 stacks, in the bank rows).

Drop
----

Worst drop in percent of 0.7 V at 1x, with the partition's logic power at
1.1 times (limits 1.6% at clock cells and 2.4% on each rail):

.. list-table::
   :header-rows: 1

   * - Figure
     - T21
     - G5
     - G6
     - G7
     - G8
     - G9
   * - VSS clock cells
     - 1.707 (``u_probe1``)
     - 1.667 (``u_probe1``)
     - 1.561 (``u_probe1``)
     - 1.499 (``u_probe3``)
     - 1.411 (``u_probe3``)
     - 1.536 (``u_probe1``)
   * - VDD clock cells
     - 1.035
     - 0.986
     - 0.932
     - 0.916
     - 0.869
     - 0.930
   * - VSS rail
     - 1.708
     - 1.754
     - 1.595
     - 1.599
     - 1.456
     - 1.575
   * - VDD rail
     - 1.160
     - 1.178
     - 1.002
     - 1.117
     - 1.017
     - 1.000
   * - Partition's own worst, 0.5% share
     - 0.540
     - 0.501
     - 0.414
     - 0.501
     - 0.414
     - 0.414

Each lever alone leaves something short. With the M7 change alone (G7),
``u_probe1``'s worst cell reads 10.32 mV, as in the what-if, and the worst
clock cell is ``u_probe3``'s at 1.499%, but the partition's own drop stays at
0.501%, over its 0.5% share. The M5 change alone (G6) brings the partition
to 0.414% and leaves the clock cells at 1.561%, only 2.4% under the limit.

G8 takes both and meets every limit. The worst clock cell is ``u_probe3``'s
at 1.411% (9.88 mV), 12% under 1.6%, and 1.764% at 1.25 times. The copy
whose grid changed at the top reads less:

.. code-block:: text

   VSS u_probe1 clkbuf_leaf_4__05520_ at (6.16, 120.42) in the partition: 9.72 mV; cell to partition M1 0.00,
     partition M1 to partition M2 0.17, partition M2 to partition M5 0.64, partition M5 to partition M6 0.21,
     partition M6 to top M6 0.02, top M6 to top M7 0.18, top M7 to top M8 0.11, top M8 to top M9 0.15,
     top M9 to bump 8.26
   VSS u_probe3 clkbuf_leaf_4__05520_ at (6.16, 120.42) in the partition: 9.88 mV; cell to partition M1 0.00,
     partition M1 to partition M2 0.16, partition M2 to partition M5 0.60, partition M5 to partition M6 0.20,
     partition M6 to top M6 0.01, top M6 to top M7 0.19, top M7 to top M8 0.12, top M8 to top M9 0.15,
     top M9 to bump 8.44

Against G5, the M6 to M7 step of ``u_probe1`` fell from 0.70 to 0.18 mV and
the spread above M7 from 9.60 to 8.52 mV. The margin is close to the 13%
that G4 left on the earlier outline.

The flow keeps the grid of G9, because the packed descents of G7 and G8 do
not route on the release 1.2 netlists. On the 1.1 outline its dense straps
reach only the last 4.6 um of ``u_probe1``, and the worst clock cell reads
1.536%, 4% under the limit, with ``u_probe1``'s M6 to M7 step still at
0.95 mV. On the release 1.2 outline they cover the 43 um east of the
descents, the hot corner included. A what-if on G6's routed top, with a
second set from 65.45 um inside ``u_probe1`` (where the 1.2 outline starts
it) and the signal wires left as they were, took that copy's worst cell from
10.93 to 9.66 mV. The worst clock cell was then ``u_probe3``'s at 1.411%, as
in G8, which is the figure to expect on the release 1.2 outline at this
power. The release 1.2 layouts themselves could not be solved (see below).

Routing and timing cost
-----------------------

Overflow is that of the last global route, in tracks. Slack is from the
finish stage of each level (setup at the slow corner, hold at the fast one).
Flat timing of every run reads a setup slack of 0.0 ps on a path through a
lockup latch, as T21 does, so only its hold and skew are given.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition: M5 tracks, overflow, markers, setup, hold
     - Top: M7 tracks, overflow, markers, hold
     - Flat hold, skew slow / fast (ps)
   * - T21
     - 272,327, 43, 0, +18.1, +13.5
     - 1,125,947, 971, 0, +14.2
     - +13.5, 72.4 / 37.8
   * - G5
     - 272,327, 15, 0, +18.8, +13.1
     - 1,125,947, 234, 0, +11.2
     - +11.7, 76.3 / 49.6
   * - G6
     - 235,741, 20, 0, +21.9, +13.0
     - 1,125,947, 1,645 (66 edges short), 0, +8.2
     - +9.1, 76.9 / 39.9
   * - G7
     - as G5
     - 1,064,618, 1,742, 0, +12.4
     - +12.4, 76.8 / 48.6
   * - G8
     - as G6
     - 1,064,618, 441, 0, +11.3
     - +11.3, 85.0 / 53.5
   * - G9
     - as G6
     - 1,116,803, 1,359, 0, +14.2
     - +20.4, 109.4 / not run

Every run routed without a marker at both levels and kept positive setup
and hold slack in its own stages. The partition's tightest spot fell from
105% to 103% of what detailed routing can fill. The top is synthesized again from each new
partition view, so its placement changes between runs, and its overflow
moves between 234 and 1,742 tracks with no trend from the grid. The flat
skew at the slow corner rose to 85.0 ps in G8 and to 109.4 ps in G9, where a
few top registers were clocked at 460.5 ps against a mean of 509.1 ps, and
G9's flat timing stopped on the 100 ps limit. The release 1.2 layouts on
G9's grid read 69.5 ps.

Failed or unchecked
-------------------

- The activity is scaled, not simulated. The release 1.2 workload fails its
  bench on the integration branch, and the 1.1 register activity does not
  annotate the 1.2 netlists (the side bus has none), so the drop of the
  release 1.2 layouts was not measured.
- The flat skew of G9 on the 1.1 RTL (109.4 ps) misses its limit. The early
  top registers were not traced.
- Only the 1x solve was made. The 1.25 times figures follow from linearity,
  and no run of the whole ``make ir-maps`` (orientation check, stack-up,
  comparison with sign-off, negative runs) was made on G5 to G8.
- The two M7 what-ifs left the signal wires where G5 and G6 routed them.
  They rank the lever and stand in for the 1.2 outline's figure, which was
  not measured.
- No sign-off run was made on G5 to G8.

Measured on the release 1.2 layouts
-----------------------------------

The release 1.2 workload passes its bench once the bench of that release is
in (its memory model had kept release 1.1's step bound of 7 cycles). ``make
ir-maps`` then solved the top of run T23 with the partitions of run P16 at
the release 1.2 workload's own activity, with the grid of G9:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1x
     - 1.25 times
     - Limit at 1x and 1.25 times
   * - Worst clock cell (VSS, ``u_probe3``)
     - 1.419%
     - 1.774%
     - 1.6% and 2%
   * - Worst rail (VSS)
     - 1.489%
     - 1.861%
     - 2.4% and 3%
   * - Partition alone, worst (VSS, ``u_probe1``)
     - 0.671%
     - 0.840%
     - 0.5% share

The clock-cell figure is the 1.411% that the what-if above estimated. The
early top register of G9's flat skew was flow-table macro 1's clock pin, which
the clock stage now delays (run T23, flat skew 46.1 ps). The partition alone
reads 0.671% at two cells at (73.5, 138.2) um in ``u_probe1``, 0.8 mV above
their neighbours, in the east half, where the M5 straps keep 1.296 um. This
misses the partition's 0.5% share at the project's propagated power, while
the sign-off's own partition drop is 0.11%. It was not traced further.
