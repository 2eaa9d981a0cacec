Apus-EDM integration
====================

Apus-EDM is delivered as one hard block, ``apus_edm``, of 247.536 x
346.680 um (85,816 um2) in ASAP7. It contains four copies of the probe partition
``apus_probe`` (108.864 x 165.240 um each), two flow-table macros and its own
logic, routed on M1 to M7 with a power grid on M8 and M9. It runs at 1.17 GHz
on ``clk`` and takes its configuration through a register port on a slower
asynchronous clock. This guide gives what you need to place the block in a
chip. The behaviour at the ports is defined in the interface specification
(*Apus-EDM interface*). Release 1.4 adds the statistics counter clear
(``CONTROL`` bit 3) as an ECO on release 1.3's routed top. It adds 211 cells
inside the top and changes no pin, port, outline, placement or clock-tree
cell, so everything at the block's edge stays as in release 1.3. Use the
hand-off set of release 1.4, which ``make handoff`` builds from the ECO's
top, run E2, and the partition, run P17. The sign-off figures, the open
items and the drop figures come from runs P17 and E2, or from T31 (release
1.3's top) where they say so. Pin places, clock latencies and budgets that
name runs P16 and T23 are those of release 1.2, whose outlines, pins and
arrangement of the partitions releases 1.3 and 1.4 keep.

The partition, release 1.3's top and the ECO's top give SIGNOFF PASS, with
nothing pending. The items that are still open, and what was not checked,
are listed at the end.

Hand-off views
--------------

You build the hand-off set with ``make handoff``. It copies the routed
layout, abstract and timing views of the partition and of the ECO's top into
``build/handoff/apus_probe/`` and ``build/handoff/apus_edm/``, generates the
constraints of each mode and corner, runs ``make handoff-check`` and then
writes ``MANIFEST.md5`` over the set. Each level's folder contains 18 files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The layout stream
   * - ``LEVEL.lef``
     - The abstract
   * - ``LEVEL.v``
     - The routed netlist
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - The parasitics of the sign-off extraction. ASAP7 has one RC set, so
       the three files hold the same values.
   * - ``LEVEL_MODE_CORNER.sdc``
     - The constraints of the ``func``, ``shift`` and ``mbist`` modes at each
       corner

The constraint files are self-contained. The port budgets of the sign-off
constraints count from the mean clock arrival inside the block, which
sign-off measures with a procedure of its own. The generator replaces that
procedure by the early and late arrival of the clock at the register nearest
the mean, written as numbers in ps, so there is one file for each mode and
corner. Every file ends with ``set_propagated_clock``, because these
arrivals assume the routed clock trees. Do not edit the generated files.
Change the constraints in ``flow/constraints`` and run ``make handoff``
again.

``make handoff-check`` fails when a hand-off file names a path outside the
folder, or when a level, mode and corner timed from the folder alone misses
sign-off's worst setup or hold slack, overall or at the outputs, by more than
1 ps. Time the set as sign-off does, with on-chip variation, recovery and
removal checks and clock gating checks on. Note that the kit's sequential
libraries must be read without the condition on the clock gates' falling
``CLK`` to ``GCLK`` arc. With that condition, a clock gate whose enable is
held at 1 passes no rising edge, and the gated registers go untimed in shift
mode. The build writes such copies to ``build/handoff_check/liberty``. The
top is timed with the partition's timing views.

The set of release 1.2 was built by ``make handoff`` from runs P16 and T23.
Its check timed all 72 figures (two levels, three modes, three corners and
four slacks) within 1 ps of sign-off, and the largest difference is 0.049 ps,
at the output setup slack of ``apus_edm`` in shift mode at the fast corner.
Both negative cases failed, as they must. The path check rejected the
constraint file that sources the sign-off helper, and the late arrival 5 ps
later moved the partition's output setup slack at the slow corner from 79.129
to 84.129 ps, beyond the 1 ps limit.

Pins
----

The signal pins of the top stand on its north edge and on its west edge at
the mouth of the channel. Every extractor pin, ``clk`` and ``pe_ready`` (638
pins) stand in a head block over the spine, on every M5 and M7 track that the
supply straps leave free, and their wires drop through the spine. The other
256 policy-engine pins stand over ``u_probe1`` on M7 and descend to the
channel. Both groups follow the order of ``flow/pins/north_order.txt`` from
west to east, except ``clk``, which takes the slot nearest the centre of the
spine. That file lists the extractor lanes 0 to 3, each as ``ex_valid``,
``ex_ready``, ``ex_type``, ``ex_flow``, ``ex_seq`` and ``ex_data`` from bit 0
up, then ``clk``, then ``pe_ready`` and the policy-engine lanes 0 to 3, each
as ``pe_valid``, ``pe_status``, ``pe_match``, ``pe_fidx``, ``pe_rec``,
``pe_fmap``, ``pe_type``, ``pe_flow`` and ``pe_seq``. If you change the order
to suit the chip, the top must be laid out again.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge and place (um, from the block's lower-left corner)
     - Layer and spacing
   * - ``ex_*``
     - 636
     - North, x 109.068 to 138.396
     - M5 and M7, every free track (0.048 um on M5, 0.064 um on M7)
   * - ``clk``
     - 1
     - North, x 123.756
     - M5
   * - ``pe_ready``
     - 1
     - North, x 138.444
     - M5
   * - ``pe_*`` outputs
     - 256
     - North, x 138.896 to 214.416
     - M7, every second track (0.128 um), at least 0.25 um from a strap
   * - ``rp_*``, ``clk_rp``, ``rst_n``, ``rst_rp_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 115
     - West, y 165.756 to 176.652
     - M4, at least one track (0.048 um) apart
   * - ``VDD``, ``VSS``
     - \-
     - M9 straps, fed at the bumps (see Power)
     - M9

The places are the pin centres of run T23. The west pins are on M4 because
the M6 straps end at the west edge and pins on M6 beside them broke the
end-of-line rules.

No extractor pin stands over ``u_probe0``. Driven by the specification's
BUFx2, an input that descends 167 um over a partition reached its first
buffer with a slew above the 320 ps limit (run B10). Each north output has a
buffer of its own at the foot of its descent, which is about 170 um long over
``u_probe1`` in T23. The flow places these buffers as BUFx12f, but the sizing
at global route brought them down in run T23, to BUFx2 or BUFx3 for 246 of
the 260 outputs and to BUFx4 or BUFx6f for the rest. Sign-off of T23 reads
their worst slew as 295.4 ps at the slow corner, against the 320 ps limit.

The top uses M1 to M7 for signals and M8 and M9 for power alone, and its
abstract obstructs every layer from M1 to M9 over the whole block. You
therefore cannot route chip signals over the block. The abstract gives the
supply pins only where rails and straps reach the block's edge (M1, M2, M6,
M7 and M8). The M9 straps that the bumps land on are in the stream, not in
the abstract.

The partition's abstract, which you need only if you time or rebuild the
top, holds 321 signal pins on M6 in a 50 um window at one end of a long edge
(the east edge in R0, y 113.296 to 162.704 um), at least 0.128 um apart, and
its supply pins as M6 straps. The top places the north pair flipped in y, so
that every copy has its pins at the channel. It obstructs M1 to M6, so the
top routes over it on M7.

Release 1.2 changed the partition's ports for the insert side bus, which
carries a hashed entry to all four partitions in one cycle. The partition
has 321 ports against 269 in release 1.1:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``dn_mark``
     - 1
     - in
     - Marks the command that this partition takes in a broadcast cycle
   * - ``dn_ins_valid``
     - 1
     - in
     - Broadcast of a hashed insert entry, in the cycle of a marked command
   * - ``dn_ins_fp``, ``dn_ins_b1``
     - 40, 10
     - in
     - Fingerprint and first bucket of the entry
   * - ``dn_ins_rec``, ``dn_ins_fidx``
     - 20, 3
     - in
     - Record ID and field index of the entry
   * - ``up_pass``
     - 1
     - out
     - The result is a hash pass, which returns its fingerprint and first
       bucket in the result fields
   * - ``dn_rec``, ``dn_fidx``, ``up_ins_invalid``
     - 20, 3, 1
     - removed
     - The record ID and field index now come with the broadcast entry, and
       an invalid field is seen in the hash pass's result

The ports are described in the section Partition interface of *Apus-EDM
implementation plan*. The top drives each partition's side bus from a
register set of its own, placed at the partition's pins like the spine
registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and memory BIST modes
     - Shift mode
     - Notes
   * - ``clk``
     - 854.7 ps (1.17 GHz)
     - 10,000 ps (100 MHz)
     - Every ``ex_`` and ``pe_`` port is synchronous to it
   * - ``clk_rp``
     - 4,000 ps (250 MHz), asynchronous to ``clk``
     - 10,000 ps (100 MHz), from the same source as ``clk``
     - Every ``rp_`` port is synchronous to it

The constraints add 25 ps of setup and 8 ps of hold uncertainty to both
clocks, with 5% derates on cells and nets and 10% on the memory macros.
Inside the block, every path between the two clocks ends at a two-flop
synchronizer or at a command-FIFO word that a synchronized pointer
qualifies, and is bounded to one core period. In shift mode the tester must
run both clocks from one source on the same edges, because the scan chain
that holds the register port's flops passes from one domain to the other
and keeps its hold check.

The timing views give the insertion delay from each clock pin, as their
minimum and maximum clock tree path at 0 ps input transition (rise). The
top's rows come from the views of run T23 and the partition's row from those
of run P16.

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Pin capacitance, slow (fF)
   * - ``apus_edm`` ``clk``
     - 466.58 to 535.40
     - 333.59 to 382.87
     - 254.57 to 299.41
     - 2.318
   * - ``apus_edm`` ``clk_rp``
     - 415.81 to 450.25
     - 287.79 to 312.02
     - 214.19 to 232.58
     - 3.113
   * - ``apus_probe`` ``clk``
     - 234.45 to 288.89
     - 167.05 to 200.60
     - 129.14 to 151.27
     - 2.704

``clk_rp`` passes a chain of 10 delay buffers after its pin, which brings
the register port's flops to the latency of the ``clk`` registers (488.3
against 489.4 ps in the clock tree stage of T23), so that the shift between
the domains holds. Each partition clock pin has two delay buffers in front of
it. Across the hierarchy, flat timing of T23 gives a clock skew of 46.1 ps at
the slow corner and 38.1 ps at the fast one, against a limit of 100 ps. The
first build of release 1.2 read 103.5 ps at the slow corner, because
flow-table macro 1 was clocked 61 ps before the registers. Two delay buffers
in front of its clock buffer now bring it to 495.3 ps, against 489.4 ps for
the registers.

The port budgets below count from the arrival of the clock at the block's
reference register, the register nearest the mean arrival. A ``-max`` budget
counts from its late arrival and a ``-min`` budget from its early one. The
hand-off constraints carry these two arrivals as numbers
(``core_edge_early`` and ``core_edge_late`` for ``clk``, ``rp_edge_early``
and ``rp_edge_late`` for ``clk_rp``). They are the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Slow, early to late (ps)
     - Typical, early to late (ps)
     - Fast, early to late (ps)
   * - ``apus_edm`` ``clk`` (T23)
     - 470.7 to 545.3
     - 336.7 to 389.2
     - 260.1 to 299.3
   * - ``apus_edm`` ``clk_rp`` (T23)
     - 416.4 to 485.0
     - 289.3 to 334.9
     - 216.1 to 249.2
   * - ``apus_probe`` ``clk`` (P16)
     - 243.6 to 287.4
     - 172.8 to 205.0
     - 134.6 to 156.7

Sign-off measured the mean arrivals, also the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``apus_edm`` ``clk`` (T23)
     - 508.0
     - 363.0
     - 279.7
   * - ``apus_edm`` ``clk_rp`` (T23)
     - 450.7
     - 312.1
     - 232.7
   * - ``apus_probe`` ``clk`` (P16)
     - 265.5
     - 188.9
     - 145.6

Balance your clock tree so that the chip's registers at the block's ports
are clocked at the reference arrivals. In sign-off of T23 the ``clk``
registers at the ports lie within 16.3 ps of the mean at the slow corner and
the ``clk_rp`` ones within 3.1 ps, against limits of 42.7 ps and 200 ps.

Both resets are active low and asynchronous at the pin. Each passes a
two-flop synchronizer in both clock domains, and the constraints bound the
path from each reset pin to those synchronizers to one core period, with no
hold check. The specification requires that:

- both clocks run while either reset is low
- each reset stays low for at least 8 ``clk_rp`` cycles (32 ns)

Assert both resets at power-up, because together they act as a core reset.
The specification sets no order for their release. ``rst_rp_n`` alone
resets only the register port, and the core keeps running.

.. list-table::
   :header-rows: 1

   * - Event
     - What the ports show
   * - ``rst_n`` falls
     - ``ex_ready`` falls within 3 ``clk`` cycles. The register port closes
       within 3 ``clk_rp`` cycles. ``pe_valid`` is zero from the moment the
       core enters reset, within 4 ``clk_rp`` plus 4 ``clk`` cycles, and
       results that had not been delivered are lost.
   * - ``rst_n`` rises
     - The tables are cleared in about 260 ``clk`` cycles. ``ex_ready``
       rises and the register port opens only when that clear has finished.
       Every register holds its reset value.
   * - ``rst_rp_n`` falls alone
     - The register port closes within 3 ``clk_rp`` cycles. Commands not yet
       executed are discarded, and a read in progress is dropped without an
       acknowledgement.
   * - ``rst_rp_n`` rises alone
     - The port opens again within 4 ``clk_rp`` plus 4 ``clk`` cycles. A
       request still presented then is taken as a new one.

While the port is closed ``rp_ack`` stays low and ``rp_rdata`` reads zero.
The whole sequence is given in the section Clocks and resets of
*Apus-EDM interface*.

Port timing
-----------

The budgets are the delays outside the block that the constraints allow,
measured from the reference arrivals above. An input budget is the latest
time after the clock edge at which the chip may present the value at the
pin, and an output budget is the time that the chip's wire and register
need after the pin. The rest of the period belongs to the block. The inputs
are driven by a ``BUFx2_ASAP7_75t_R`` and the outputs carry 5 fF in these
figures. Every ``-min`` budget is 0 ps, so an input must hold until the
early arrival and an output may change from then on.

.. list-table:: Top ``apus_edm``
   :header-rows: 1

   * - Ports
     - Clock
     - Functional and memory BIST (ps)
     - Shift (ps)
     - Left to the block in functional mode (ps)
   * - ``ex_valid``, ``ex_data``, ``ex_type``, ``ex_flow``, ``ex_seq``,
       ``pe_ready`` (inputs)
     - ``clk``
     - 340
     - 340
     - 514.7
   * - ``ex_ready``, ``pe_*`` (outputs)
     - ``clk``
     - 385
     - 385
     - 469.7
   * - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata`` (inputs)
     - ``clk_rp``
     - 2,000
     - 2,000
     - 2,000
   * - ``rp_ack``, ``rp_rdata`` (outputs)
     - ``clk_rp``
     - 2,000
     - 2,000
     - 2,000
   * - ``scan_en``, ``scan_in`` (inputs)
     - ``clk``
     - 170
     - 2,000
     - 684.7
   * - ``scan_out`` (outputs)
     - ``clk``
     - 170
     - 2,000
     - 684.7
   * - ``rst_n``, ``rst_rp_n``
     - none
     - 854.7 from the pin to the synchronizers
     - 10,000
     - \-

The north inputs are registered right after their wires. The extractor lane
registers load their data at every edge at which ``ex_ready`` is high, so
``ex_valid[i]`` reaches only the two valid flops of its lane. ``pe_ready``
reaches 18 flops, the select that steers the egress's two output slots, 16
copies of it and a delivered flag. Neither reaches a clock gate.

.. list-table:: Partition ``apus_probe``
   :header-rows: 1

   * - Ports
     - Clock
     - Functional and memory BIST (ps)
     - Shift (ps)
   * - ``dn_*``, ``rst_n`` (inputs), the side bus ``dn_mark`` and
       ``dn_ins_*`` included
     - ``clk``
     - 385
     - 385
   * - ``up_*`` (outputs), ``up_pass`` included
     - ``clk``
     - 555
     - 555
   * - ``scan_en`` (input)
     - ``clk``
     - 450
     - 2,000
   * - ``scan_in`` (inputs), ``scan_out`` (outputs)
     - ``clk``
     - 170
     - 2,000

The partition's ``scan_en`` gets 450 ps because the top needs about 270 ps
beyond its own 170 ps to reach all four partitions. The partition budgets
are derived in the section Partition port budgets of *Apus-EDM
implementation plan*. The side bus takes the budget of the other ``dn_``
ports, so each partition's side-bus registers at the top must stand at its
pins, as the spine registers do. Driven from one shared register set in the
spine, the side bus of the first release 1.2 build missed setup by 307.6 ps
at the slow corner at the pins of ``u_probe2``.

Note that sign-off holds ``scan_en`` at 0 in the functional and memory BIST
modes and at 1 in shift mode. Its budget is therefore timed only by the
layout flow and carried in the timing views, and the change of ``scan_en``
between shift and capture is not timed by sign-off.

Sign-off slack on these constraints:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ps)
     - Setup, typical (ps)
     - Hold, fast (ps)
     - Setup in shift mode, slow (ps)
   * - ``apus_probe`` (P17)
     - +33.4
     - +159.3
     - +12.3
     - +7,728.9
   * - ``apus_edm`` (T31)
     - +14.3
     - +152.5
     - +9.6
     - +2,573.3
   * - ``apus_edm`` (E2, release 1.4)
     - +14.0
     - +152.3
     - +9.3
     - +2,574.5

The top's worst setup path runs from the read data of ``u_flow_ram0`` into
``u_cooc.out_lane_q[8]``. The lockup latch ``scan_lockup_1`` no longer
binds (+224.1 ps at the fast corner, the only corner where it is the worst
path). The top's worst hold is +9.6 ps at the fast corner, from
``ex_seq[0]`` to its lane register, and its worst setup in shift mode is the
path from ``scan_lockup_2`` to ``scan_out[0]``. The figures are those of the
sign-off reports of P17 and T31, and in the last row of E2, whose worst
paths are the same.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top grid was designed for
VDD and VSS bumps that alternate on a 50 um grid centred on the die, 5
columns by 7 rows, with a pad of 16 um. Each bump stands between two M9
straps of its own net, 2.5 um off the grid's column, where its pad covers
both of them whole. Place your bumps,
or your own M9 and redistribution feed, at these centres:

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Centres (um)
   * - ``VDD``
     - 18
     - x = 26.268 + 50i, y = 23.34 + 50j, where i + j is even
   * - ``VSS``
     - 17
     - x = 21.268 + 50i, y = 23.34 + 50j, where i + j is odd

Here i runs from 0 to 4 and j from 0 to 6. The sources file used by
sign-off and by the drop analysis feeds each bump at 8 points, one every
4 um along each of its two straps (144 VDD and 136 VSS points, from the
feed files of run T23).
``scripts/bump_sources.py`` writes these points from the top's layout, so
the pattern follows the grid if the grid changes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M7
     - 0.544 um every 5.4 um, every 2.7 um over ``u_probe0``, ``u_probe2``
       and ``u_probe3`` and over ``u_probe1`` from x 217.622 um
   * - M8
     - 0.98 um every 3.0 um for each net, 0.52 um apart
   * - M9
     - 4.0 um every 10.0 um for each net, 1 um apart, 2.5 um either side of
       each bump column

Over ``u_probe1`` the M7 straps keep 5.4 um up to x 214.416 um, because the
policy-engine pins descend there on the M7 tracks between them, and repeat
at 2.7 um east of the last descent. Inside the partition the M5 straps
repeat at 0.864 um over its whole width.

The drop analysis (``make ir-maps``) ran on the routed T23 top and its four
P16 partitions at the typical corner (0.7 V), with the power-virus activity
of the release 1.2 workload run. The top's network and the four copies'
networks were solved as one, fed from ideal bumps.

The analysis takes the toggles of the register bits from the RTL run and
lets the timer carry them through the logic. That gives each partition 68.0
to 68.1 mW with each bank at 6 mW, well above sign-off's own 54.7 mW for the
partition. It is the higher estimate and is the one the requirements are
judged on. ``make ir-maps IR_ACTIVITY=gate``, which takes the activity of
every net from a run of the same workload on the final netlists, was not run
on P16 and T23, so this release has no drop figures at the netlist run's
activity.

.. list-table::
   :header-rows: 1

   * - Figure (runs P16 and T23)
     - Propagated, 1x
     - Propagated, 1.25x
   * - Power, all levels
     - 308.0 mW
     - 385.0 mW
   * - Supply current, VDD
     - 439.481 mA
     - 549.352 mA
   * - Supply current, VSS
     - 439.394 mA
     - 549.346 mA
   * - Worst drop, VDD
     - 7.97 mV (1.138%)
     - 9.96 mV (1.422%)
   * - Worst drop, VSS
     - 10.42 mV (1.489%)
     - 13.03 mV (1.861%)
   * - Worst clock cell of a partition
     - 9.94 mV (1.419%)
     - 12.42 mV (1.774%)
   * - Worst clock cell of the top
     - 7.03 mV (1.004%)
     - 8.78 mV (1.255%)
   * - Limit, rails and clock cells
     - 2.4% and 1.6%
     - 3% and 2%

At 1.25 times virus power the block takes 1.861% of the 3% from the bumps
down at the propagated power, which leaves 1.14 points (7.97 mV of 0.7 V)
for the chip's own grid, bumps and package. Sign-off's own power for the top
is 255.9 mW, because its activity comes from a per-pin annotation of the same
workload, and its own drop check of T23 reads 1.367% on VDD, in ``u_probe1``
at (193.4, 260.4) um, against the top's 1.9%.

The worst VSS drop is at an instance of ``u_probe3`` (south-east) at
(243.2, 133.4) um, 4 um from the die's east edge, and so is the worst clock
cell, a buffer of ``u_probe3`` on VSS at (240.4, 131.2) um with 1.419%
against the 1.6% limit at 1x. ``u_probe1`` follows at 1.404%. Its M7 straps
repeat at 2.7 um only east of the descents, and its worst clock cell sits
there, at (244.9, 210.1) um. The worst VDD drop is at the buffers of the
north outputs in the channel at the foot of the last descents, at
(212.8, 174.7) um. Every copy and rail pair meets its limits (26 of 26 in
``build/ir/summary.txt``). The worst clock cell of the top's own tree is a
leaf buffer in the east half of the channel (``clkbuf_leaf_13__07680_``,
VDD, at (227.7, 173.1) um). The IR maps are in the section Results of
*Apus-EDM layout*, and every clock cell's figure is in the table "Worst
clock cells of the coupled drop solve".

The partition's own drop, with its supply pins held at the rail, misses its
0.5% share at the project's power. Solved alone with the activity of each
copy in turn, the partition reads 0.661% to 0.671% on VSS and 0.503% to
0.511% on VDD (run P16, ``build/ir/apus_probe``). The worst VSS figure,
0.671% with the activity of ``u_probe1``, is one rail node at (73.5, 138.2) um
in the partition's own coordinates, shared by an XNOR2 and an AND2 that the
propagated activity gives 37.6 and 41.7 uW, about 35 times their power in
sign-off. The next node off that spot reads 0.558%, and one more spot at
(33.0, 106.4) um reads 0.52%. Sign-off's own analysis of P16 gives 0.110% on
VDD and 0.107% on VSS, at the banks, with its 54.7 mW. The project's solver
given sign-off's instance powers reads 0.128% and 0.122%, so the power
accounts for 96% of the gap on VDD and 97% on VSS. Sign-off passes the
partition on its own figure.

Test
----

Scan replaces every flop. The top has 16 chains, and chain ``c`` runs from
the pin ``scan_in[c]`` straight into ``scan_in[c mod 4]`` of partition
``u_probe(c div 4)``, through that partition chain of 1,369 or 1,370 flops,
and then through a segment of the top's own flops to ``scan_out[c]``. Chain 0
ends with the 490 flops of the register port on ``clk_rp``. A lockup latch on
``clk`` stands ahead of them and a second one on ``clk_rp`` follows them
ahead of ``scan_out[0]``. These two latches are the only ones in the block,
and they add no shift cycle. Hold ``rst_n`` and ``rst_rp_n`` high during
shift, as the shift run does.

.. list-table::
   :header-rows: 1

   * - Chain
     - Partition and chain
     - Top flops
     - Length
     - Output inverted
   * - 0
     - ``u_probe0``, 0
     - 490 (``clk_rp``)
     - 1,860
     - no
   * - 1
     - ``u_probe0``, 1
     - 441
     - 1,811
     - yes
   * - 2
     - ``u_probe0``, 2
     - 443
     - 1,813
     - yes
   * - 3
     - ``u_probe0``, 3
     - 442
     - 1,811
     - yes
   * - 4
     - ``u_probe1``, 0
     - 440
     - 1,810
     - no
   * - 5
     - ``u_probe1``, 1
     - 441
     - 1,811
     - yes
   * - 6
     - ``u_probe1``, 2
     - 440
     - 1,810
     - no
   * - 7
     - ``u_probe1``, 3
     - 440
     - 1,809
     - yes
   * - 8
     - ``u_probe2``, 0
     - 441
     - 1,811
     - yes
   * - 9
     - ``u_probe2``, 1
     - 441
     - 1,811
     - yes
   * - 10
     - ``u_probe2``, 2
     - 444
     - 1,814
     - no
   * - 11
     - ``u_probe2``, 3
     - 441
     - 1,810
     - no
   * - 12
     - ``u_probe3``, 0
     - 440
     - 1,810
     - no
   * - 13
     - ``u_probe3``, 1
     - 441
     - 1,811
     - yes
   * - 14
     - ``u_probe3``, 2
     - 440
     - 1,810
     - no
   * - 15
     - ``u_probe3``, 3
     - 442
     - 1,811
     - yes

The scan stitch stages of runs P16 and T23 put 1,370, 1,370, 1,370 and
1,369 flops in the partition's chains and 7,107 top flops in the top's
segments, 29,023 scan flops in all. A chain's output is inverted where the
chain has an odd number of inverting stages, because the scan flop has only
an inverted output. The lengths and inversions in the table were measured by
``make scan-sim``, which shifts a pseudo-random stream through every chain of
the final netlists of P16 and T23 with ``scan_en`` high and finds each
chain's length and inversion from its output. All 16 chains of T23 hold the
29,023 scan flops, and 31,521 later bits matched with no mismatch and no
unknown. In the partition alone (P16) the four chains hold its 5,479 scan
flops, only chain 3 is inverted, and 5,737 bits matched. The runs with one
scan input tied low and with two scan inputs swapped between chains failed
on both levels, as they must. The run has no cell delays, so the shift
timing rests on sign-off's shift mode.

``scan_en`` is a plain input with no synchronizer. It drives the scan flops
and the clock gates' test enable through a buffer tree built by location at
a fanout of 16 (251 repeaters in 9 levels after placement in run T23, repair
buffers included), and is held low in functional use.

The memory BIST runs March C- at the core clock on all 18 macros and is
controlled through the register port:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use in BIST
   * - 0x002
     - ``CONTROL``
     - Write 1 to bit 0 to start
   * - 0x001
     - ``STATUS``
     - Bit 0 rises when the run has finished, bit 1 is set when a fault was
       found
   * - 0x003
     - ``BIST_FAIL``
     - Bit ``4p+b`` is bank ``b`` of partition ``p``, bits 16 and 17 are
       flow-table macros 0 and 1

To run it:

1. Write 0x1 to ``CONTROL``.
2. Read ``STATUS``. The read is held until the run has finished, and a
   write in the meantime is acknowledged while the command FIFO has room.
3. Check ``STATUS`` bit 0, then bit 1, and read ``BIST_FAIL`` for the
   failing macros.
4. Load the table again. BIST ends with a clear of every table, and keeps
   keys, policies, the threshold and the counters.

The block first delivers every accepted candidate and finishes any insert.
In the release 1.2 testbench ``ex_ready`` stayed low for 2,830 ``clk`` cycles
when BIST started on an idle block, and for 2,933 cycles when it started with
candidates in every stage and an insert running. No read of the bist run was
acknowledged later than 666 ``clk_rp`` cycles after it was taken, the held
status read included. The bist_fault run gives every macro a stuck-at-one on
bit 3 of word 0x5a, and BIST then reads 0x0003_FFFF in ``BIST_FAIL`` (all 18
macros) with ``STATUS`` bit 1 set. Both runs pass on the RTL and in
sign-off's gate simulation of the final netlists of P16 and T23. The memory
BIST mode of the constraints holds the memory wrappers on their test ports
and is timed at the core clock.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State and reason
   * - Flat clock skew
     - 63.5 ps at the slow corner and 41.0 ps at the fast corner across the
       hierarchy (run E2, 40.8 ps in T31), against the limit of 100 ps and
       46.1 ps in release 1.2. The top's registers arrive from 506.0 to 557.1 ps and the
       partitions' from 524.2 to 569.5 ps, so the top's earliest registers
       (``u_egress`` and ``u_dispatch``) set the spread. Sign-off's own clock
       skew is 45.5 ps.
   * - Flat register setup
     - +22.8 ps on the flow-table read into ``u_cooc`` in flat timing of
       E2 (T31 +23.1 ps), against +25.1 ps in release 1.2. Sign-off reads
       the same path at +14.0 ps (T31 +14.3 ps, release 1.2 +10.7 ps).
   * - Global route of the top
     - The router's last pass reads 11 gcell edges short of tracks, and its
       final report none (140 edges over by 143 tracks, 165 by 165 after the
       second hold pass). Detailed routing and the routed repair end with 0
       violations.
   * - Drop at clock cells
     - Met at the propagated power in every copy and rail pair, with the
       least margin at ``u_probe3`` on VSS (1.414% against 1.6% at 1x,
       1.768% against 2% at 1.25 times) and ``u_probe1`` next (1.395% and
       1.744%). A chip grid that adds drop above the block's bumps eats into
       this margin first.
   * - Partition's own drop
     - 0.447% on VSS and 0.386% on VDD at the project's propagated power
       (run P17), under the 0.5% share, with 11% to spare on VSS.
   * - North output buffers
     - The BUFx12f that the flow places at the foot of each north output's
       descent is sized down at global route (249 of 260 to BUFx2 or BUFx3 in
       T31). Sign-off's worst slew anywhere at the slow corner is 239.2 ps
       against 320 ps.
   * - Hold margin
     - The top's hold slack at the fast corner is +9.6 ps in sign-off and
       +13.3 ps in flat timing of T31, from the extractor inputs to their
       lane registers.
   * - Crosstalk
     - Not analysed at either level, and the specification sets no limit
       for it. The repair step that buffers nets into
       and over the partitions against crosstalk was turned off, because it
       overflowed global routing (run T8).
   * - Typical corner
     - Timed by sign-off and by the hand-off check, which time the top with
       the partition's timing views. Flat timing of both levels ran at the
       slow and fast corners alone.
   * - Drop analysis
     - Static only, from ideal bumps at 0.7 V with no package. Dynamic drop
       and decoupling were not analysed, and the coupled solve uses the
       project's power, which is the higher estimate. With the netlist
       run's activity (40.3 mW a partition) the same analysis of P17 and
       T31 meets every limit, with the worst rail at 0.673%.
   * - Scan
     - Shift was simulated on the netlists of P16 and T23 without cell
       delays. The capture cycle and the change of ``scan_en`` between shift
       and capture were not timed, and no test patterns were generated.
   * - Flat timing
     - Uses the stages' own extraction rather than the sign-off one.
