Release 1.2 RTL through global route (P16 and T22)
====================================================

Runs P16 (partition) and T22 (top) take the release 1.2 RTL of the
integration branch (merge 5490317) through synthesis, both floorplans and
global route, with the flow of commit 4c9524c: the 50 um pin window, the
outlines derived from the synthesized cells, and the supply grid of run G9
(see "Supply grid for release 1.2's partition activity (G5 to G9)"). The
partition is taken to its timing views as well, since the top's floorplan
reads its abstract.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cells in release 1.1
     - Registers in release 1.1
   * - ``apus_probe``
     - 22,947
     - 5,483
     - 21,216
     - 4,992
   * - ``apus_edm``, own cells
     - 19,302
     - 6,890
     - 19,387
     - 6,919

The partition's cells at scan size come to 3,877.3 um2, 275 um2 more than in
release 1.1, which matches the write buffer and side bus of the plan.

Outlines
--------

Both floorplan stages derive the outline from the netlists with the rules of
release 1.1: flops at the size of their scan flops, the partition at 53% and
an aspect of 1.517 with its long edge on the spine, the top at 52% and 1.4:1
with the channel at most 12 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Starting area
     - Outline
     - Area
     - Starting utilization
     - Die-area goal
   * - ``apus_probe``
     - 9,495.2 um2 (cells 3,877.3, banks 5,617.9)
     - 108.864 x 165.240 um
     - 17,989 um2
     - 52.78%
     - 17,420 um2, missed by 569 um2
   * - ``apus_edm``
     - 44,499.4 um2 (cells 19,218.8, macros 25,280.6)
     - 247.104 x 346.680 um
     - 85,666 um2
     - 51.95%
     - 84,000 um2, missed by 1,666 um2

The top's first derivation gave 247.104 x 346.140 um (85,533 um2, 52.03%),
and its floorplan stage stopped:

.. code-block:: text

   die 247.104 x 346.140 um, 85533 um2, aspect 1.401, starting utilization 52.03% against 52%
   width 108.864 + 2.000 + 25.376 + 2.000 + 108.864
   height 165.240 + 11.952 + 165.240 + 3.708
   Error: floorplan.tcl, 88 north band of 3.708 um is below 4.0 um

The taller partitions leave the band 3.708 um. The stage now raises the die
by whole rows until the band holds 4 um, keeps the channel at 11.952 um, and
stops if the aspect then leaves 1% or the utilization half a point. One row
gives a band of 4.248 um at an aspect of 1.403. Taking the 0.32 um from the
channel instead would keep 85,533 um2, and was not chosen because the
channel carries the partitions' pins and the register port. Both levels miss
their locked die-area goals, so the goals must follow the new outlines.

Partition pins
--------------

The netlist has 321 ports (269 in release 1.1). The pin stage counts the
slots of the window at every second M6 track that keeps the straps' spacing:

.. code-block:: text

   pin window y 113.240 to 163.240 um (50.0 um): 19 M6 straps, 644 free tracks, 331 slots at every second track for 321 ports
   321 pins from y 113.296 to 162.704 um

In a throw-away run of the same stage with the release 1.1 window of 48 um
it stopped, as it must:

.. code-block:: text

   pin window y 115.240 to 163.240 um (48.0 um): 18 M6 straps, 620 free tracks, 318 slots at every second track for 321 ports
   Error: macros_pins.tcl, 110 the pin window of 48.0 um holds 318 pins at every second free M6 track, but the netlist has 321 ports; lengthen pin_span in flow/top/outline.tcl

Placement and global route
--------------------------

Slack is at the slow corner in ps. Placement figures are from the placement
report after scan stitch, global route figures from the end of that stage,
after its repair. Overflow is in tracks over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - P16
     - T22
   * - Placed utilization
     - 54.1%
     - 53.6%, all levels
   * - Setup WNS, TNS after placement
     - 0, 0 (worst +43.3)
     - 0, 0 (worst -0.0, a lockup latch)
   * - Setup WNS, TNS after global route
     - 0, 0 (worst +17.2)
     - 0, 0 (worst 0.0)
   * - Hold at global route
     - +12.9
     - +6.7
   * - Overflow at global route
     - 183 tracks on 180 edges, all with free tracks
     - 3,799 tracks on 3,009 edges, 343 edges short of tracks
   * - Tightest spot
     - 114% at (41.0, 82.1) um, above the bank pairs
     - 134% at (136.8, 165.3) um, at the spine's east side by the channel

The kick loop, from a bank output through ``displace`` back to a bank input,
has +124.3 ps after placement and +47.4 ps at global route, against
+35.8 ps at global route in release 1.1. It holds 296 gates and 17 hold
buffers in the routed partition (2,227 and 22 in release 1.1), so the
buffered row's registered select adds nothing to the loop.

The top's policy-engine descents end at x 201.488 um, and the M7 straps over
``u_probe1`` stand every 2.7 um from x 203.69 um. Of the congestion that the
router's report lists, 95% lies between x 100 and 175 um and y 150 and
200 um, the centre of the spine level with the channel, where the spine's
registers meet the four partitions' pins, now with the side bus. In release
1.1 (run T21) the top's global route ended 971 tracks over with no edge
short of tracks.

``make floorplan-check`` passes on both placed levels (52.8% and 52.0%
starting, 54.1% and 53.6% placed, 321 partition pins on M6, every scan flop
in a chain).

Beyond global route
-------------------

Both levels were then taken to their final databases with ``make layout``.
Both routed with no router marker, the partition's finish stage reads setup
+20.8 ps and hold +11.5 ps, the top's hold +9.0 ps, and flat timing of both
levels passes in every mode (hold +20.6 and +10.8 ps, skew 69.5 and
36.9 ps at the slow and fast corners).

An earlier build of the top, with the straps over ``u_probe1`` laid on the
band's tracks (runs G7 and G8), ended detailed routing with 1,399 router
markers, 1,235 of them in the channel between x 125 and 145 um. There the
descents' buffers, packed into 53 um beside the spine, met the east pair's
pins. With the descents as released the same netlists routed with none, and
the grid script was changed to halve the pitch only east of the descents.

The drop of these layouts could not be measured at the release 1.2
workload, because the workload run on this RTL fails its bench:

.. code-block:: text

   ERROR: tb/models/fakeram_256x128.sv:165: partition 1: kick 1 of an insert was not followed by a write within the step bound of 7 cycles
   BENCH FAIL: 2 errors

Failed or unchecked
-------------------

- The top's overflow at the spine centre is not resolved at global route,
  though detailed routing closes.
- The release 1.2 workload fails its bench, so no activity and no drop of
  these layouts at that workload exist.
- No equivalence check or sign-off run was made on P16 and T22.
- ``signoff/apus_edm.sources.toml`` and the locked die-area goals still
  hold release 1.1's figures.
