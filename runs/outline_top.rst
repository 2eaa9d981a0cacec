Top outline at 52% starting utilization (A1 to A7, B1 to B9)
============================================================

These runs tried to lay the top out on the outline that the starting
utilization gives. The starting area is 43,394 um2: 4 x 3,602 um2 of
partition cells and 4 x 5,618 um2 of banks, 3,705 um2 of top cells (flops at
scan size) and two flow-table macros of 1,404 um2. At 52% and 1.4:1 the die
is 244.080 x 341.820 um (83,431 um2, 52.0%), which leaves a spine of 25.808 um
between the partition halos and 16.740 um for the channel and the band
together: a channel of 4.052 um at its halo minimum and a band of 12.688 um.
The partition outline stayed as frozen, and each run started from the
partition of run P14 and the top netlist of run T20.

Three arrangements were tried, each judged at global placement and global
route. None of them routed, so the top keeps the first-pass outline of run
T20 (254.448 x 357.480 um, 90,960 um2, 47.7% starting utilization), and the
die-area goal stays pending with that figure. The last arrangement can be
rebuilt by applying ``runs/outline52/arrangement_a7.patch`` to the commit
that adds this record.

.. image:: images/outline52_attempts.png

From left to right: placement and first global-route overflow of A2, A3 and
A7. In the maps, red marks gcell edges over their capacity.

Arrangement 1: flow-table macros in the middle of the spine (A1, A2)
---------------------------------------------------------------------

The macros stood one above the other on the east side of the spine, with
their top edge 110 um below the band, so that ingress, egress, dispatch and
reorder held the spine head, and ``cooc`` the strip beside the macros and
the spine below them. The north pins took every M5 and M7 track that the
core straps leave free, 23 um west of ``clk`` and 10 um east.

.. code-block:: text

   A1 GRT-9012 6% of the die asks for more than detailed routing can fill, up to 207% near (136.8, 327.2) um
   A1 GRT-1285 1994 nets must cross the edge of the area from (106.0, 167.0) to (137.4, 341.8) um, 1683 tracks
   A2 GRT-9012 4% of the die, up to 208% near (96.9, 327.2) um, 2027 gcell edges short of free tracks
   A2 GRT-1285 1520 nets must cross the edge of the area from (106.0, 112.3) to (118.0, 161.9) um, 1373 tracks

In A1 the placer spread the ingress logic along the whole band, and its
wires ran back into the spine head along the band's few horizontal tracks.
A2 closed the band east of the pin block to cells. The overflow then moved
to the 6.8 um strip beside the macros, where the south partitions' pins (60
to 150 um above their lower edge), both macros' pins and the logic placed
there met: ``reorder`` and ``cooc`` had gone below the macros, so the
north partitions' results and the egress results ran past the macros too.

Arrangement 2: flow-table macros at the south end of the spine (A3)
--------------------------------------------------------------------

With the macros from the die's south edge up to 170 um, the spine head
above them was 159 um long, ``reorder`` and ``cooc`` sat just above the
macros, and only the south partitions' buses ran past them.

.. code-block:: text

   A3 GRT-9012 2% of the die asks for more than detailed routing can fill, up to 143% near (99.2, 330.6) um
   A3 35 gcell edges short of free tracks

The strip beside the macros cleared. The overflow stood in the band at the
west end of the pin block, where the extractor pins over ``u_probe0`` turned
into the band and the band's cells took the same tracks.

Arrangement 3: a strap-free pin block and a closed band (A4 to A7)
-------------------------------------------------------------------

A4 left the band under the pin block free of M5 and M7 straps (routing
obstructions during grid generation, removed after it), so that the pins
took every M5 and M7 track: 17.4 um west of ``clk`` and 7.0 um east. A5 gave
M5 to M7 a global-route adjustment of 0.15 in place of 0.25. A6 closed the
band to cells outside the register port's west end (hard east of the pin
block, soft from 60 um to the pin block), and A7 closed it hard from 60 um to
the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gcell edges short
     - Worst
     - Spine head crossing
   * - A4
     - strap-free pin block
     - 5
     - 139%
     - 2,023 nets, 2,033 tracks
   * - A5
     - M5 to M7 at 0.15
     - 5
     - 140%
     - band west 605 nets, 651 tracks
   * - A6
     - band closed but the register port
     - 22 (2 with 0.20 and 0.10)
     - 140%
     - 2,065 nets, 2,126 tracks
   * - A7
     - band closed hard to the spine
     - 7 (first route)
     - 126%
     - 2,131 nets, 2,335 tracks

A6 was the only run whose first global route finished. After the repair at
global route its second route still left gcell edges short of tracks (2 with
adjustments of 0.20 and 0.10, and more iterations changed nothing), and the
repair had not recovered timing:

.. code-block:: text

   A6 before repair  worst slack max -139.59  (u_dispatch ... spine_command_q[170] -> u_probe0/dn_data[118])
   A6 after repair   worst slack max -95.44   (u_dispatch.g_part[3].stage_command_q[116])
   T20 at the same point: -49.97 before repair, +39.62 after

The cause is the same in every run of this arrangement: the spine head is
29.8 um wide between the partitions, and about 2,100 nets cross its edges,
894 of them north pins that must drop into it, against 2,100 to 2,300 tracks
at the router's settings. The partitions' M1 to M6 obstructions leave no
other way down, since M7 over the partitions can be reached only from the
band and the 4 um channel. Each micron of spine costs about 0.4 points of
utilization, so the head cannot widen at 52%.

The early drop analysis of the flow's report stage (estimated currents, the
bump feed points of each outline) was run on the placed A7 top as well. The
52% die keeps its bump pitch, but the band under the strap-free pin block has
no M5 or M7 strap, so its cells draw along their rails from the straps on
either side, and the skid buffer's clock gate of ``ex_ingress`` stands there:

.. code-block:: text

   A7   ir drop VDD 42.90 mV, 6.810%, at 533 clock cells 42.91 mV   (u_ingress.u_skid_gate.u_icg, 109.89, 329.67 um)
   T20  ir drop VDD 4.45 mV, 0.706%, at 449 clock cells 4.45 mV

So the strap-free pin block that R15 asks for also needs its own supply
under the pins (for example M3 or M6 straps between the pin tracks) before
it can carry logic. That was not tried.

Not tried: placing the ingress registers in the band under a wider pin
block and taking their outputs down M7 over the north partitions to a
dispatch at the channel, or splitting ``dispatch`` by partition pair. Both
change the data flow of the spine head and were left for a later change.
Detailed routing was not started on any of these runs, because none ended
global routing without overflow.

Fourth arrangement: entry at the centre of the spine (B1 to B9)
----------------------------------------------------------------

This arrangement moves where the north traffic enters the spine, rather than
its settings. The die is the 52% outline (244.080 x 341.820 um, 83,431 um2,
52.01% starting), with an 11.976 um channel and a 4.764 um band:

- The partition gathers its pins at the channel end of its spine edge (48 um
  of it), and the north pair is flipped in y (MX west, R180 east) with its
  origin on the M6 track grid (174.516 um), so that all four copies face the
  centre of the spine.
- One flow-table macro stands at each end of the spine, so that the full
  width of the spine is free from 88 to 249 um.
- The north pins are split by the tracks that each way down has: 370 (the
  last extractor pins, ``clk`` and ``pe_ready``) over the spine head, 268
  extractor pins over ``u_probe0`` and 256 policy-engine pins over
  ``u_probe1``, on M7, descending about 167 um to the channel. The register
  port and test pins stand on the west edge at the channel's mouth.

Each run was judged at global placement and global route, starting from the
partition with gathered pins (run P15's pins). From B6 on, the RTL has the
registered north inputs (``ex_valid`` reaches only the lane valid flops, and
``pe_ready`` only a select register and its copies).

.. image:: images/outline52_centre.png

From left to right: first global-route congestion of B1, B3 and B8, and the
placed top of B9. In the maps, red marks gcell edges over their capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Timing at global route (setup)
     - Detailed route
   * - B1
     - the arrangement above
     - first route 1,564 gcell edges short, up to 175%
     - not reached
     - not run
   * - B2
     - B1, with ingress, dispatch, reorder and egress held between the macros
     - 321,028 gcell edges short, 54% of the die over
     - not reached
     - not run
   * - B3
     - B1, with the spine beside the north macro closed to cells
     - first route 18 short (135%), after repair 26 short (137%)
     - -138.6 ps
     - not run
   * - B4
     - B3, with the band over the spine closed too
     - none short, tightest 137%, 4.0% of the die over 100%
     - -78.3 ps
     - not run
   * - B5
     - B4, with each north pin's buffer under its way down and the band
       obstructed below M7 over the partitions
     - none short, tightest 146%, 1.3% over 100%
     - -73.4 ps
     - 4,131 markers
   * - B6
     - B5, with the registered north inputs and the west channel soft-blocked
       beyond the register port
     - none short, tightest 132%, 2.9% over 100%
     - +4.7 ps
     - 109 markers, -2.7 ps
   * - B7
     - B6, with M7 at a 0.10 adjustment and the pins 0.3 um clear of the
       straps over the partitions
     - none short, tightest 117%, 1.1% over 100%
     - +20.4 ps
     - not run
   * - B8
     - B7, without the band obstructions
     - none short, tightest 121%, 1.3% over 100%
     - -12.1 ps
     - 0 markers, -1.6 ps
   * - B9
     - B8, with a routed repair stage and the scan outputs' hold repaired
       15 ps tighter
     - as B8
     - as B8
     - 0 markers, +11.7 ps, flat +11.7 ps

B1 and B2. The first global route of B1 overflowed along the whole north
half of the spine. Counting nets with pins on both sides of a cut across the
spine, 756 to 1,104 nets cross it beside the north macro, where the spine
has about 975 vertical tracks at the router's adjustment (M3, M5 and M7
beside the macro, M5 and M7 over it). The placer had put logic beside the
north macro and in the band over the spine, and their nets ran past the
macro. Holding the spine's data path between the macros (B2) made it worse:
the 12,600 cells with flat names stayed free and 5,582 cells went beside the
north macro.

.. code-block:: text

   B1 GRT-9012 5% of the die asks for more than detailed routing can fill, up to 175% near (102.6, 240.5) um ... 1564 gcell edges short of free tracks
   B2 GRT-9012 54% of the die asks for more than detailed routing can fill, up to 3878% near (136.8, 174.4) um ... 321028 gcell edges short of free tracks

B3 and B4. Closing the spine beside the north macro to cells (B3), and then
the band above it (B4), leaves only the head block's own wires to pass the
macro: the cut there fell from 875 nets to 370, and the global route ended
with no gcell edge short of free tracks. Timing then pointed at the long
pins. A port buffer at the top of a descent drove 66 fF down to the lane
register (B3), and an output's last buffer drove a 167 um descent with a
623 ps slew at the pin (B4):

.. code-block:: text

   B4 pe_seq[44] (output)   rebuffer7108/Y (BUFx4) 58.4 fF, slew 623.1 ps at the pin   slack -78.32

B5. Each north input's buffer now stands in the channel directly under its
pin (over the spine, in the first row below the north macro), and each north
output gets a BUFx12f there. That moved the worst path to ``ex_valid[0]``,
which reached the lane registers' clock gate (-73.4 ps, the case that the
registered north inputs answer). Detailed routing left 4,131 markers, 3,226 of
them in the west half of the channel, where the register port, lane registers
and dispatch cells filled the rows that the first extractor pins and the
register port must cross to reach the spine.

B6 to B9. With the registered north inputs and the west channel soft-blocked
beyond the register port's 40 um, setup was met at global route and detailed
routing left 109 markers, 89 of them in the band: the router jogged some
descents on M6 into the obstruction there, because a pin whose gcell was
mostly covered by an M7 strap had no track left to go down. Keeping the pins
0.3 um clear of the straps and giving M7 a 0.10 adjustment (B7) cleared the
band's overflow, and without the band obstructions (B8) detailed routing left
no marker. The last 1.6 ps of setup (a register-port path through the hold
buffers of its clock crossing) and 2.6 ps of hold that flat timing found at
two scan outputs are repaired on the routed wires (B9):

.. code-block:: text

   B8 slow: setup wns -1.6 ps, tns -1.7 ps, hold wns 17.4 ps   (flow)
   B8 func fast: hold wns -2.5 ps (flat timing, u_regport.exec_addr[11] to scan_out[12])
   B9 slow: setup wns 11.7 ps, tns 0.0 ps, hold wns 30.4 ps   (flow)
   B9 func slow: setup wns 11.7 ps, hold wns 29.5 ps, skew 64.9 ps (flat timing)
   B9 func fast: setup wns 203.8 ps, hold wns 9.2 ps, skew 48.4 ps (flat timing)

The arrangement of B9 is the top's layout from here on (run T21, with the
supply grid of the drop analysis). What limits it is the west half of the
channel and the head block: the first extractor pins and the register port
take most of the channel's horizontal tracks, and the spine beside the north
macro holds no cells.
