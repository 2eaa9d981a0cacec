Apus-EDM layout
===============

The layout is built in two levels. The probe partition ``apus_probe`` is
placed once and used four times as a block. Its pins stand on M6 in the 50 um
of its spine edge nearest the channel. The south pair stands at y 0,
``u_probe2`` in R0 and ``u_probe3`` mirrored (MY). The north pair is flipped
in y, ``u_probe0`` in MX at (0, 177.192) um and ``u_probe1`` in R180 at
(138.672, 177.192) um, so that every copy turns its pins towards the centre of
the spine. The spine runs down the middle of the top from the north band to
the south edge. The tool that runs each step is listed in
``tools/README.rst``.

Running the flow
----------------

Every step runs through ``make`` from the repository root, at 4 threads. Each
stage reads the previous stage's database and writes its own database, DEF and
netlist under ``build/LEVEL/layout/``.

Both levels run the same stages in this order: floorplan, macros and pins,
grid, scan swap, global placement, detailed placement, scan stitch, clock
tree, global route, detailed route, routed repair and finish. The clock tree,
detailed route, routed repair, final database and view stages run the same
steps at both levels, from the shared scripts in ``flow/common/``. Each
level's own script sets only what differs, for example the top routing layer
(M6 in the partition, M7 at the top), and the top adds the delay buffers on
its partition clock pins and on ``clk_rp`` after its trees are built.

The memory macro ``fakeram_256x128`` comes with one timing view, characterised
at TT (0.7 V, 25 C). ``make macro-views`` (``scripts/macro_views.py``) writes
slow, typical and fast views from it into ``build/macro_views/``, and
synthesis, every layout stage, flat timing, the hand-off and sign-off read
them. The slow view multiplies every delay, output slew, setup and hold
check and the minimum period by the largest SS/TT ratio of the kit's RVT
buffer and register clock-to-output arcs (1.5187, first table entries), so
a read takes 331 ps and the input setup 76 ps. The fast view multiplies
delays and slews by the smallest FF/TT ratio (0.7098) and keeps the typical
checks, which the ratio would shorten. The constraints keep the 10% derate
of a typical-only view on the macro on top of these views, because they are
derived. Macro paths are therefore timed on an estimate of the macro's
corners, not on a characterised view.

In the partition the clock delays stage drives each bank's clock from a
BUFx12f and delays the clock of the registers that take the banks' read
data. Routed, the banks clock about 17 ps later than the tree's estimate,
because their clock pins stand at the far side of the banks from the
nearest leaf, and the read into the compare's result registers is the
partition's longest path. Each leaf net of those registers gets the weakest
buffer that keeps them within the latest of the other registers, so that
the partition's timing view keeps its latest clock path and the top's tree
stays balanced against the partitions' registers (record "Release 1.5").

The top also moves the clock buffer of each flow-table macro up the tree, one
step at a time, while the macro's clock arrives more than 15 ps after the
mean of the registers, and makes it a BUFx12f. The spine beside the north
macro holds no cells, so its nearest leaf stands about 140 um below the
macro's clock pin. Hung there in the first build of run T21, the macro's clock
arrived 141 ps after the registers that take its read data, and sign-off read
-8.8 ps from ``rd_out`` to the result registers of ``cooc``.

A macro clock that arrives more than half a delay stage (14 ps) before the
mean of the registers gets BUFx2 delay buffers in front of its clock buffer
instead. In the first build of release 1.2, flow-table macro 1 hung on a
shallow leaf and was clocked 61 ps before the registers, and flat skew across
the levels read 103.5 ps. In run T23 macro 1 arrives at 495.3 ps behind two
delay buffers and macro 0 at 501.0 ps with none, against 489.4 ps for the
registers (clock tree stage log).

The routed repair stage (``10_eco``) extracts the routed wires and repairs
hold to a margin of 8 ps and setup to 10 ps in the partition and 30 ps at the
top, at the slow and fast corners. Detailed routing leaves a few paths short
of the margins that the repair at global route aimed at, and these are fixed
here rather than by another pass of global routing. The top aims further
because sign-off's extraction read the flow-table reads into ``cooc`` 19.8 ps
worse than the flow's. The setup of the two lockup latches is left to
sign-off in this stage, because a latch that borrows reads a slack of exactly
zero and stopped the repair short of its aim. The top's flow constraints
repair the hold of the scan outputs 15 ps tighter than sign-off does, because
flat timing counts their budget from the mean arrival over the partitions'
registers too, which lies later than the top's own.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``probe-ci``
     - Partition through global placement (about 10 s), as continuous
       integration runs it
   * - ``probe-report``
     - Partition through scan stitch, with ``report.txt``, ``setup_paths.txt``
       and the drop files ``ir_VDD.csv`` and ``ir_VSS.csv``
   * - ``probe-views``
     - LEF abstract and slow, typical and fast timing views in
       ``build/apus_probe/views/``, each corner in a session of its own
   * - ``top-report``
     - Top through scan stitch, with the same reports, and the bump feed
       points in ``signoff/apus_edm.sources.toml``
   * - ``layout``
     - Both levels, both pictures and the floorplan check
   * - ``floorplan-check``
     - Utilization, keep-outs, pin sides and order, macro orientation, routing
       layers, scan chains and the scan enable tree of both placed levels

The partition's views are written from constraints without a driving cell
(``apus_probe_view.sdc``), because a driving cell on ``clk`` would be counted
into every arc of the view. Synthesis of the top reads the slow view once it
exists, so a new partition layout also rebuilds the top netlist.

The CI flow stops with an error on an endpoint that no constraint reaches, on a
constraint that matches nothing, on a macro that is turned, overlaps another or
lies outside the die, and on a supply pin that is not joined to its net.

Floorplan
---------

Utilization is judged as starting utilization: the synthesized standard
cells of all levels, flops at the size of their scan flops (every DFFHQN is
swapped for an SDFH after the floorplan), plus the macros, over the die. Each
level's floorplan stage sums it from its netlist and writes it to
``starting_area.tcl`` in its layout folder. ``make floorplan-check`` judges
it at 53% for the partition and 52% for the top, within half a point, and
prints the placed figure beside it.

Both outlines are derived from the netlists. The partition's floorplan stage
sizes its die at 53% and an aspect of 1.517, with the long edge on the spine.
It stops when the starting utilization misses 53% by more than half a point,
when the bank row no longer fits across its core, or when the pin window
would reach down into the banks' halo. The top's floorplan stage derives the
52% outline from the starting area at an aspect of 1.4 and fits the spine,
channel and band into it. Where the band would come out under 4 um, the die
grows by whole rows until it holds the band, and the aspect must then stay
within 1% and the utilization within half a point. The stage stops when the
spine is under 24 um, the channel over 12 um or the band under 4 um. The
arrangement and the runs that chose it are in the run record "Top outline at
52% starting utilization", and the release 1.2 outlines in the record
"Release 1.2 RTL through global route (P16 and T22)".

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition cells (scan size) and banks
     - 3,877.3 um2 and 4 x 1,404.5 um2 (runs P16 and P17)
   * - Partition outline
     - 108.864 x 165.240 um, 52.8% starting (52.78%), 54.2% placed (run P17)
   * - Partition core
     - 0.54 um inside the die, 1.08 um on the pin edge
   * - Partition pins
     - 321 on M6 on the east edge (in R0), y 113.296 to 162.704 um, in the
       50 um window from y 113.240 to 163.240 um
   * - Top starting area
     - 44,598.3 um2, of which 19,317.6 um2 cells and 25,280.6 um2 macros
       (run T31; 44,604.9 um2 in T23, whose top netlist was synthesized
       against P16's view)
   * - Top width
     - 108.864 + 2.000 + 25.808 + 2.000 + 108.864 = 247.536 um
   * - Top height
     - 165.240 + 11.952 + 165.240 + 4.248 = 346.680 um (aspect 1.401)
   * - Top die area
     - 85,816 um2
   * - Top utilization
     - 52.0% starting (51.97%), 53.6% placed (run T31)
   * - Flow-table macros
     - ``u_cooc.u_flow_ram0.u_ram`` at (119.664, 256.416) um and
       ``u_cooc.u_flow_ram1.u_ram`` at (119.664, 2.016) um, both R0
   * - North pins
     - 638 over the spine head, x 109.068 to 138.444 um, ``clk`` at
       123.756 um, and 256 over ``u_probe1``, x 138.896 to 214.416 um
   * - West pins
     - 115 on M4, y 165.756 to 176.652 um

The top widths are partition, halo, spine, halo and partition. The heights are
south partition, channel, north partition and north band. The north pair's
origin is set on the top's M6 track grid (177.192 um), so that the pins of the
flipped copies land on M6 tracks, and the channel takes what is left below it.

The pin window of the partition is 50 um long. The pin stage places the pins
on every second M6 track that keeps its spacing to the straps, and the
window of run P16 holds 331 such slots for the 321 ports. At the 48 um of
release 1.1 it holds 318, and the stage stops with an error.

The flow-table macros stand one at each end of the spine, with their pins
facing west, so that the full width of the spine is free between them. That
middle stretch holds ingress, dispatch, reorder and egress, level with the
channel where all four partitions have their pins. Each partition has a
side-bus register set of its own there, placed at its pins like the spine
registers. In the first build of release 1.2, whose policy-engine descents
were still packed beside the spine as in the grid of runs G7 and G8, one
shared set missed setup by 307.6 ps at the slow corner to the side-bus pins
of ``u_probe2``.

The north pins are split by the tracks that each way down has. The head
block over the spine holds every extractor pin, ``clk`` and ``pe_ready`` (638
pins) on every M5 and M7 track that the straps leave free, with ``clk`` on
the slot nearest the centre of the spine. Their wires drop through the spine
head. The other 256 policy-engine pins stand over ``u_probe1`` on M7, the only
layer that the top has there, on every second track at least 0.25 um from a
strap, and descend about 170 um to the channel. A pin nearer to a strap than
that leaves its gcell no track for the descent. No extractor pin stands over
``u_probe0``, because a 167 um descent driven by the specification's BUFx2
broke the 320 ps slew limit at its buffer (7 to 12 pins in sign-off's
electrical check, worst 0.348 ns). Run B10 moved those 268 pins into the head
block. The register port, ``clk_rp``, ``rst_rp_n``, ``rst_n`` and the test
pins stand on M4 on the west edge at the channel's mouth.

Placement is blocked in these places:

- the west channel from 40 um to the spine (soft), so that the register
  port's logic stays in the first 40 um and the channel keeps its horizontal
  tracks for the register port and the wires to the spine
- the spine beside the north macro, from its halo up to 4 um below its top
  edge (hard), because cells there pull their nets past the macro, where the
  head block's wires take most of the vertical tracks
- the top 4 um beside the north macro and the band over the spine (soft), so
  that the buffer that hangs the macro on the clock tree stands beside its
  clock pin
- the band over the partitions (hard)

The taps and end caps under the hard blockages are removed after tap
insertion. In run B10 the whole strip beside the north macro was hard, the
macro's clock buffer was pushed 85 um below it, and the macro's clock reached
it with a 125 ps slew and 147 ps of skew against ``cooc``.

After global placement every input port gets a BUFx4f, and the buffer of each
north input is moved under the pin's way down, to the first row below the
north macro for a pin of the head block and to the channel for a pin over a
partition. Each north output gets a BUFx12f at the same place. Repair is kept
off these nets, so no load hangs on the long wire above the buffer. The
buffers themselves are still sized at global route, and in run T23 that
sizing brought 246 of the 260 down to BUFx2 or BUFx3 and the rest to BUFx4
or BUFx6f. Sign-off of T23 reads their worst slew as 295.4 ps at the slow
corner, against the 320 ps limit.

Inside the partition the banks sit along the south edge in two facing pairs.
Each pair shares a 10.18 um pin channel that holds the bank registers, and
the pairs are 9.94 um apart (run P16). The front end fills the rows from the
pins towards the far end.

The partition's detailed placement pads the cells that draw the most power
per area (``flow/probe/power_padding.tcl``). It propagates the workload's
register activity of each of the four copies over the globally placed
netlist with placement parasitics, takes each cell's highest power over the
copies, and gives every cell whose power per cell area exceeds four times
the mean of all standard cells enough empty sites beside it that its power
over the padded width stays within that cap, at most 8 sites a side. The
padding is written to ``power_padding.txt`` in the layout folder, and every
later stage that legalizes applies it again. ``make`` builds the activity of
the placed netlist from the workload run (``flow/ir.mk``), so the
partition's layout depends on that run. In run P24 it padded 2,398 cells
with 12,452 sites, cells that draw 48.8% of the standard cells' power, and
every padded cell kept its room through to the final layout. Without it,
timing-driven placement packed the normalize stage's logic from ``s1_keep``
to ``s2_field`` into a 4 x 4 um window that drew 1.05 mW (run P22), and the
partition's own drop share missed its 0.5% (see "Drop analysis").

The core of the partition stops short of the die edge on every side. Rails and
straps that touch the die edge become supply pins on M1, M2 and M5, which the
top cannot reach, so the abstract must carry M6 supply pins alone.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - 0.018 um rails
     - 0.018 um rails
   * - M5
     - 0.12 um every 0.864 um (to x 106.860 um), one pitch of 1.296 um at
       the pin edge
     - 0.12 um every 2.16 um
   * - M6
     - 0.288 um every 5.4 um (supply pins)
     - 0.288 um every 5.4 um
   * - M7
     - none
     - 0.544 um every 5.4 um, every 2.7 um over ``u_probe0``, ``u_probe2``
       and ``u_probe3`` and over ``u_probe1`` east of the policy-engine
       descents (from x 217.622 um)
   * - M8
     - none
     - 0.98 um every 3.0 um, 0.52 um apart
   * - M9
     - none
     - 4.0 um every 10.0 um, 1 um apart, aligned with the bump columns

Each pitch is that of one net, and VDD and VSS straps alternate at half of it.
The M5 pitch must be a multiple of 0.432 um, because at 2.7 um some via stacks
from M2 to M5 miss the M3 and M4 tracks and are dropped, which doubled the
partition's drop. The M5 straps repeat at 0.864 um over the whole width of the
partition, which shortens the rails' run to a via stack and adds half as many
stacks as 1.296 um. With 1.296 um east of the middle (up to release 1.2), the
normalize stage's suffix counters there drew the partition's worst own drop.
The dense stretch ends after an even number of 1.296 um pitches, so that the
last straps at the pin edge stay on the 0.432 um grid. The generator still
drops the 480 stacks of three VSS straps that run along the west edge of the
halos of banks 1, 2 and 3 (x 25.59, 52.374 and 79.158 um, y 0.54 to 86.4 um,
PDN-0195 in the grid stage's log of run P17). They lie beside the banks, away
from the front end's rows.
The cut pitch between M6 and M7 is 0.078 um and between M8 and M9 0.114 um,
to keep the cut spacing rules. M8 straps of 1 um or more need 1 um between
them and may be at most 2 um wide, so M8 stays under 1 um at 0.52 um spacing.
M9 has no width limit.

Over ``u_probe1`` the M7 straps keep the core's 5.4 um as far as the
policy-engine pins descend, because the descents run on M7 and need the
tracks between the straps. East of the last descent they repeat at 2.7 um,
as over the other copies, which feeds the copy's side away from the spine,
where its worst clock cells stand. In run
T23 the descents end at x 214.416 um and the dense straps start at
x 217.622 um (grid stage log). Straps every 2.7 um laid on the band's tracks
over the whole of ``u_probe1`` (runs G7 and G8) packed the descents and their
buffers into 53 um beside the spine, and that top ended detailed routing with
1,399 router markers, most of them in the channel where the east pair's pins
are. The grid definitions of both levels are in ``flow/probe/grid.tcl`` and
``flow/top/grid.tcl``. The drop figures that chose them are in the run
records "Supply grid for the clock cells at the propagated power (G0 to G4)"
and "Supply grid for release 1.2's partition activity (G5 to G9)".

The bumps alternate between VDD and VSS on a 50 um grid centred on the die
(5 x 7 bumps). The top's grid script places the M9 straps from the die width,
so that one net's straps stand 2.5 um west and the other's 2.5 um east of
every bump column, 10 um apart. Each bump is moved by 2.5 um to stand between
two straps of its own net, where its 16 um pad covers both of them whole. Each
bump feeds both at a point every 4 um along each.
``scripts/bump_sources.py`` writes these points for the drop analysis and for
sign-off, and must be run again whenever the top grid changes
(``make top-report`` does so).

The drop estimate takes 0.2 transitions a cycle on data, the clocks at their
own rate and 6 mW for each bank. The clock trees are built in the report's
session only, because with ideal clocks each clock gate carries the power of
its whole gated net in one spot. The partition is fed at its M6 pins, and each
partition copy draws its own estimate at the top. The partition views still
give ``clk`` the unbuffered clock net of the placed partition (about 300 fF),
so the top's estimate leaves the partitions' clock pins off its tree.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and
Vt, with ``scan_en`` on SE. After global placement ``scan_en`` gets a tree of
BUFx6f buffers, built by location with a fanout of 16. The placer is kept off
``scan_en`` until then.

After detailed placement the flops are stitched by location. The partition has
four chains from ``scan_in[c]`` to ``scan_out[c]``, each with a buffer at its
output pin. At the top, chain ``c`` enters partition ``c / 4`` at its
``scan_in`` pin straight from the port, leaves it at ``scan_out``, and runs
through a share of the top's flops, taken by location near that pin, to the
top's ``scan_out[c]``. The 490 ``clk_rp`` flops of the register port close
chain 0, behind a DLLx1 lockup latch on ``clk``, and a second DLLx1 on
``clk_rp`` follows the last of them ahead of ``scan_out[0]``, as after every
group of a smaller clock domain. The second stage of a
synchronizer always follows its first stage, so no chain ends on a first
stage.

The partition's constraints give ``scan_en`` 450 ps outside, because the top
needs about 270 ps beyond its own input budget to reach the four partitions.

``make scan-sim`` shifts a pseudo-random stream through every chain of the
final netlists of both levels with ``scan_en`` held high, finds each chain's
length from its output, and checks every later bit against the input at that
length, inverted where the chain has an odd number of stages (SDFH has only
QN). The lengths must add up to the scan flops of the netlists. The same run
on a copy with one scan input tied low, and on one with two scan inputs
swapped between chains, must fail. The run has no cell delays, so shift
timing is left to the sign-off timing in shift mode.

On runs P16 and T23 every chain locked and matched its input with no
mismatch and no unknown bit:

.. code-block:: text

   PASS scan apus_probe: 4 chains hold 5479 flops, 5737 bits checked
   PASS scan apus_edm: 16 chains hold 29023 flops, 31521 bits checked

Of the partition's chains only chain 3 (1,369 flops) is inverted. Of the
top's, chains 1, 2, 3, 5, 7, 8, 9, 13 and 15 are inverted, and the lengths
and inversions of all 16 are listed in *Apus-EDM integration*. The tied copy
left one chain stuck at 0 on each level (chain 1 of the partition, chain 4
of the top). In the swapped copy of the partition, chains 0 and 2 each
carried the other's input. In the one of the top, the chains came to 28,706
flops against the netlist's 29,023. Both failed, as they must. The logs are
in ``build/scan_sim/probe`` and ``build/scan_sim/top``.

Drop analysis
-------------

``make ir-maps`` measures the static drop of both routed levels at power-virus
activity. The testbench's workload is simulated with a dump, and the toggles
and duty of every register bit over its virus window annotate the final
netlists. The timer carries that activity through the logic. Each bank and
flow-table macro draws the 6 mW that the requirements give a macro accessed
in every cycle. Note that sign-off adds these 6 mW to the macro's Liberty
power instead, which gives a partition's four banks 14.1 mW more. The
partition is solved once for each copy's activity, and the top is solved fed
at its bumps with each copy drawing its own power. Both are solved at 1x and
at 1.25 times.

``make ir-maps IR_ACTIVITY=gate`` runs the same analysis into
``build/ir_gate`` with the activity of every net, after
``make virus-activity-gate`` has run the workload on the final netlists of
both levels and dumped the virus window. The propagated activity
overstates the power of the XOR cells about tenfold, so the netlist
run is the closer estimate (15.4 mW of standard cells a partition against
sign-off's 16.0 mW in run T21). On runs P17 and T31 it gives each partition
40.3 mW, banks included, and meets 46 of 46 limits, with the worst rail at
0.673%. The requirement rows are still judged on the propagated activity,
which is the higher estimate.

The virus window is 7,000 ``clk`` cycles of the workload run and opens 40
cycles after the virus traffic starts, once its first hits have reached the
flow table. The extractor presents four candidates with distinct identifiers
in every cycle, one for each partition, so each partition takes one lookup in
every cycle and reads two of its four banks for it. Every second group
carries one hit for each flow-table macro, which reads the flow's row in one
cycle and writes it back in the next, so a macro is busy in every cycle. One
group in 64 leaves a lane empty, and the register port keeps an insert
waiting, so a hash pass fills every such place. The engine of a displacing
insert reads one bank a cycle beside the lookups and writes its rows back
through the write buffer. The figures of the window are in the table below.
The sign-off bench run (``make bench``, ``test=workload``) and the simulator
run that ``make virus-activity`` makes for the drop analysis give the same
stimulus in every cycle and the same figures.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.2 workload run, seed 1)
     - Value
   * - Window
     - 7,000 cycles
   * - Lookups a cycle, each partition
     - 0.996 (109 of the window's groups hold a hash pass)
   * - Idle partition-cycles
     - 0
   * - Inserts that displaced an entry, and entries displaced
     - 66 and 116
   * - Accesses a cycle, flow-table macros 0 and 1
     - 1.000 and 1.000 (0 idle cycles each)

``make virus-requirements`` judges the window from the FIGURE lines of the
workload run, and fails on a missing figure. Release 1.2 meets every
condition. Release 1.1 did not, because an insert took a place in every
partition and a displacing insert held lookups back, which left the
flow-table macros idle in 587 and 588 of the 7,000 cycles. The record
"Release 1.2 testbench: workload figures and insert tests" holds both runs.

The solver then writes the supply network of each level and net as a SPICE
deck. The top's deck and the four copies' decks, each copy with the currents
of its own activity, are joined at the copies' M6 supply pins and solved
together by ngspice. Each pin is drawn in both decks, so it is rebuilt as one
chain through the nodes of both. The partition is then fed only where the
top's V6 vias land on its pins, at the voltage that the top's network gives
there, as in the chip. In run T31 the joined network holds about 1.73 million
nodes per net. The run stops before the solve if a joined network exceeds
3 million nodes, and the simulator is held to 16 GB. A solution whose
sources deliver more than 0.1% more or less current than its sinks draw is
rejected.

The worst drop of each rail over the instances of both levels is judged
against 2.4% at 1x and 3% at 1.25 times, and the worst drop at the clock
buffers and gates of the top and of each copy against 1.6% and 2%. The
earlier nearest-pin stack-up is printed beside each figure as a cross-check.
It adds the top's drop at a clock cell's nearest pin, with each copy's
current spread evenly over its pins, to the cell's own drop with every pin
node held at the ideal rail. In run T23 at 1x it reads 0.21 to 0.65 points
below the coupled solve at the partitions' worst clock cells. The worst clock
cells of each rail and level are listed in the table "Worst clock cells of
the coupled drop solve", which ``make ir-maps`` writes.

Inside the top, the partition is fed through its M6 supply pins from the top
grid, and only the coupled solve models that. The partition's own analysis
and the sign-off's ir check both hold every M6 pin node at the ideal rail
(the solver feeds a block at its supply pins whatever ``-source_type`` says),
and give the same solution to 1 uV with either feed. They differ in power.
The project's propagated activity gives the partition 68.0 to 68.1 mW, banks
included (run P17, the four copies' activities), where the sign-off's
per-pin annotation of the same workload gives 54.9 mW. Over the four copies'
activities the partition's own figure is 0.446% to 0.447% on VSS and 0.384%
to 0.386% on VDD, under its 0.5% share (0.560% and 0.481% at 1.25 times,
against 0.625%). The worst VSS node lies at (31.1, 106.4) um in the
partition's own coordinates, among the hash rounds' XOR cells. Up to
release 1.2 the M5 straps east of the middle stood every 1.296 um, and the
normalize stage's suffix counters there read 0.671% (run P16, see "Partition
drop share at release 1.3"). ``make ir-maps`` judges each level's own share
and repeats the comparison with the sign-off in ``build/ir/reconcile`` from
the sign-off's last partition run, and fails if that run read another
layout. On run P17, with the activity of ``u_probe0``:

.. list-table::
   :header-rows: 1

   * - Power
     - VDD
     - VSS
   * - Project, propagated activity (68.1 mW)
     - 2.695 mV (0.385%)
     - 3.132 mV (0.447%)
   * - Sign-off's instance powers in the project's solve (54.9 mW)
     - 0.842 mV (0.120%)
     - 0.811 mV (0.116%)
   * - Sign-off's own check
     - 0.619 mV (0.088%)
     - 0.595 mV (0.085%)

The power accounts for 89.3% of the gap on VDD and 91.5% on VSS, and the
feed for none of it. Sign-off places its worst drop at a bank and a macro
clock buffer, the project's solve with sign-off's power at clock buffers.
The project keeps its own power, which is the higher estimate.

The run stops when the top's deck, solved alone, differs from the solver by
more than 1% at the partition pins. A top fed from the west quarter of its
bumps must miss limits that the full feed meets in the coupled solve, and the
1.25x coupled solution read against the 1x networks must be rejected. On
runs P17 and T31 the full feed meets 46 of 46 limits, with the top's deck
within 0.028% of the solver at the pins. The quarter-fed top misses 28 of
them (11.916% on VSS at 1x), and both solutions of the wrong scale are
rejected.

Hand-off
--------

``make handoff`` fills ``build/handoff/LEVEL/`` for both levels and writes
``MANIFEST.md5`` over the set. Each level's folder holds:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``
     - the stream, the abstract and the routed netlist
   * - ``LEVEL_CORNER.lib``
     - the timing view of the slow, typical and fast corner
   * - ``LEVEL_CORNER.spef``
     - the parasitics of the sign-off extraction (ASAP7 has one RC set, so
       the three corners' files hold the same values)
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of the ``func``, ``shift`` and ``mbist`` modes at each
       corner

The hand-off constraints are self-contained. Sign-off's constraints count
the port budgets from the mean clock arrival, which they measure through the
sign-off command's helper. ``scripts/handoff_sdc.tcl`` reads each mode's
sign-off constraints on the routed layout with the sign-off parasitics, in a
session of the timer that sign-off runs, and writes them out with every
sourced file inlined. The helper's call is replaced by the arrival of the
clock at the register nearest the mean, as two numbers in ps. Every ``-max``
budget counts from the late arrival and every ``-min`` budget from the early
one, on inputs and outputs alike, as the timer counts from a reference pin. Because these numbers differ by corner, there is one file
for each mode and corner. The files end with ``set_propagated_clock``,
because the arrivals assume the routed trees. You must not edit them; change
the sign-off constraints in ``flow/constraints`` and run ``make handoff``
again.

Time the set as sign-off does: with on-chip variation, recovery and removal
checks and clock gating checks on, and with the kit's sequential libraries
from which the condition on the clock gates' falling ``CLK`` to ``GCLK`` arc
is removed. With that condition, a clock gate whose enable or test enable is
held at 1 passes no rising edge in OpenSTA, and the gated registers go
untimed in shift mode. The build writes such copies to
``build/handoff_check/liberty``. The top is timed with the partition's
timing views, as sign-off times it.

``make handoff-check`` runs with ``make handoff``. It fails when:

- a hand-off file names a path outside the folder (an absolute path,
  ``../``, a project folder such as ``build/`` or ``flow/``, an environment
  variable, or a constraint file that sources or reads a file); in a GDS
  stream only its names, labels and properties are read
- a level, mode and corner, timed from the hand-off folder alone, misses
  sign-off's worst setup or hold slack, or the worst setup or hold slack at
  the outputs, by more than 1 ps
- a session stops, or a figure is missing from the sign-off report

The hand-off session reads the netlist, the parasitics, the constraints and
(for the top) the partition's timing views from the hand-off folder, and the
kit's Liberty and LEF where the ASAP7 platform installs them. Two negative
cases run in every check and must fail: a constraint file that sources the
sign-off helper, and the partition's functional constraints at the slow
corner with the clock's late arrival 5 ps later.

The set of release 1.2 was built from runs P16 and T23, 18 files a level,
and every file passed the path check (36 of 36). All 72 slack figures lie
within 1 ps of sign-off. The largest differences are 0.043 ps in the
partition (shift mode, typical corner, output setup) and 0.049 ps in the top
(shift mode, fast corner, output setup). Both negative cases failed:

.. code-block:: text

   FAIL apus_probe_func_slow.sdc:125: absolute path /opt
   FAIL apus_probe_func_slow.sdc:125: loads a file source
   apus_probe func  slow    output_setup     84.129    79.129  +5.000  FAIL output_setup/func/SS

The per-corner results are in ``build/handoff_check``. The reference arrivals
that the generated constraints carry, and the top's insertion delays from its
timing views, are listed in *Apus-EDM integration*.


Release sources
---------------

The RTL, testbench and model in ``rtl/``, ``tb/`` and ``model/`` are those of
release 1.3 and stay frozen. The changes of later releases are patches in
``eco/``, which ``make eco-copy`` applies in order to a copy in
``build/eco/src/``, with ``patch -p1`` and no fuzz, before it writes a design
file that names the copy's sources. A hunk that does not apply stops the
build. ``eco/counter_clear.patch`` adds the counter clear of release 1.4 and
``eco/threshold_presented.patch`` forms ``pe_match`` where a hit is first
presented (release 1.5). To change the last patch, edit the copy and run
``make eco-diff``, which writes it again against the frozen sources with the
earlier patches applied.

The top is synthesized from the copy, and its netlist depends on a stamp of
the copy's RTL content (``build/eco/rtl.sha``), so a patch that changes only
the testbench leaves the synthesis and layout in place. The partition's RTL
is the frozen one.

In release 1.5 the first partition on the scaled macro views (P22) read
0.547% to 0.556% on VSS, at the normalize stage's logic from ``s1_keep`` to
``s2_field``, which its placement packed into a 4 x 4 um window. With the
power-density padding of detailed placement (see "Floorplan"), P24 reads
0.364% to 0.370% on VSS and 0.296% to 0.300% on VDD over the four copies'
activities (0.456% to 0.463% on VSS at 1.25 times), still worst at that
stage's logic, at (75.1, 144.2) um. The project's power of the partition is
67.6 to 67.7 mW, and the sign-off's 54.8 mW.

Release 1.4 added the counter clear to release 1.3's routed top as an ECO
stage, which the scripts in ``flow/eco/`` and ``flow/eco/counter_clear.mk``
still hold. Release 1.5 lays both levels out anew, so the Makefile no longer
includes them, and they run at the commit that the README names.


Results
-------

The current layouts are runs P24 and T36, release 1.5: release 1.2's
outlines (108.864 x 165.240 um and 247.536 x 346.680 um), the patched
sources, the macros timed on their scaled views, the partition's
power-density padding and the top's port registers of ``clk`` moved to
their mean. Both were routed by ``make layout`` with no router marker. The
runs and their sign-off excerpts are in the record "Release 1.5: the macros
at their corners, the threshold at presentation and flat timing on slack".
The layouts of earlier releases are recorded in their own run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - P24
     - T36
   * - Setup, slow corner, finish stage (ps)
     - +19.1
     - +35.1
   * - Hold, fast corner, finish stage (ps)
     - +12.8
     - +9.0
   * - Global route overflow, final report
     - 1,058 tracks on 896 gcell edges, none short of tracks
     - 374 tracks on 339 gcell edges after the hold pass, none short of
       tracks
   * - Tightest gcell at global route
     - 114% at (38.8, 82.1) um
     - 115% at (126.5, 257.6) um
   * - Router markers after detailed routing and repair
     - 0
     - 0
   * - Flat timing of both levels, slow and fast corners
     - \-
     - setup +19.1 ps, hold +24.5 and +9.8 ps, skew 81.9 and 47.4 ps
   * - Hand-off check, largest difference from sign-off
     - 0.048 ps, 36 of 36 figures within 1 ps
     - 0.042 ps, 36 of 36 figures within 1 ps
   * - Scan shift run
     - 4 chains, 5,479 flops
     - 16 chains, 29,011 flops

The finish figures are from ``final.txt`` of each level, the overflow from
the last GRT-9010 and GRT-9038 lines of the global route logs, flat timing
from ``build/apus_edm/flat``, the hand-off check from
``build/handoff_check`` and the shift run from ``build/scan_sim``. The IR
maps below are those of runs P24 and T36 at 1x virus power and the
propagated activity, from the coupled solve, the partition's from its worst
copy (``u_probe3`` on VSS).

.. image:: images/ir_apus_edm_VSS.png
   :alt: VSS drop of the top, run T36

.. image:: images/ir_apus_probe_VSS.png
   :alt: VSS drop of the partition in its worst copy, run T36

The table of all runs is in ``runs/runs.rst``.
