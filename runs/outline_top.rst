Top outline at 52% starting utilization (A1 to A7)
==================================================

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
