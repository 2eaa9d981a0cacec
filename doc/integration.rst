Apus-EDM integration
====================

Apus-EDM is delivered as one hard block, ``apus_edm``, of 247.536 x
346.680 um (85,816 um2) in ASAP7. It contains four copies of the probe partition
``apus_probe`` (108.864 x 165.240 um each), two flow-table macros and its own
logic, routed on M1 to M7 with a power grid on M8 and M9. It runs at 1.17 GHz
on ``clk`` and takes its configuration through a register port on a slower
asynchronous clock. This guide gives what you need to place the block in a
chip. The behaviour at the ports is defined in the interface specification
(*Apus-EDM interface*). Release 1.5 forms ``pe_match`` where a hit is first
presented and times the memory macros at their slow and fast corners, and
lays both levels out anew on release 1.2's outlines, pins and arrangement of
the partitions. Use the hand-off set of release 1.5, which ``make handoff``
builds from runs P24 (partition) and T36 (top), built by the flow of commit
eb7583e. The
sign-off figures, clock
latencies, open items and drop figures come from these runs. Pin places
that name runs P16 and T23 are those of release 1.2, which the pin scripts
give unchanged.

The memory macro has only a typical view in the kit. The flow, sign-off and
the hand-off's timing views use slow and fast views scaled from it by the
kit's own cell ratios between corners (1.5187 at SS on delays, slews and
checks, 0.7098 at FF on delays and slews, with the typical checks kept), and
keep a 10% derate on the macro on top. The slow and fast hand-off views
therefore carry the macros' paths inside the block at the scaled values.
Every figure on a path that starts or ends at one of the 18 macros rests on
these derived views and is an estimate, not a characterised result.

The partition and the top give SIGNOFF PASS, with nothing pending. The items
that are still open, and what was not checked, are listed at the end.

Hand-off views
--------------

You build the hand-off set with ``make handoff``. It copies the routed
layout, abstract and timing views of the partition and of the top into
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

The set of release 1.5 was built by ``make handoff`` from runs P24 and T36.
Its check timed all 72 figures (two levels, three modes, three corners and
four slacks) within 1 ps of sign-off, and the largest difference is 0.048 ps,
at the output setup slack of ``apus_probe`` in shift mode at the slow
corner. Both negative cases failed, as they must: the path check rejected
the constraint file that sources the sign-off helper, and the late arrival
5 ps later moved the partition's setup slack at the slow corner from 20.053
to 15.053 ps and its output setup slack from 76.422 to 81.422 ps, beyond the
1 ps limit.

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
``u_probe1``. The flow places these buffers as BUFx12f, but the sizing at
global route brought them down in run T36, to BUFx2 or BUFx3 for 246 of the
260 outputs and to BUFx4, BUFx4f or BUFx6f for the rest. Sign-off of T36
reads the worst slew of the whole top as 237.6 ps at the slow corner
(``rebuffer97/A``), against the 320 ps limit.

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
clocks, with 5% derates on cells and nets and 10% on the memory macros,
whose slow and fast views are scaled from their typical one.
Inside the block, every path between the two clocks ends at a two-flop
synchronizer or at a command-FIFO word that a synchronized pointer
qualifies, and is bounded to one core period. In shift mode the tester must
run both clocks from one source on the same edges, because the scan chain
that holds the register port's flops passes from one domain to the other
and keeps its hold check.

The timing views give the insertion delay from each clock pin, as their
minimum and maximum clock tree path at 0 ps input transition (rise). The
rows come from the views of runs T36 and P24.

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Pin capacitance, slow (fF)
   * - ``apus_edm`` ``clk``
     - 449.71 to 545.50
     - 323.51 to 393.01
     - 251.60 to 305.70
     - 2.509
   * - ``apus_edm`` ``clk_rp``
     - 432.79 to 463.77
     - 297.84 to 318.12
     - 219.84 to 234.90
     - 3.884
   * - ``apus_probe`` ``clk``
     - 196.97 to 280.54
     - 140.41 to 200.55
     - 108.81 to 155.43
     - 4.043

``clk_rp`` passes a chain of delay buffers after its pin, which brings the
register port's flops to the latency of the ``clk`` registers, so that the
shift between the domains holds. Each partition clock pin has two delay
buffers in front of it. Across the hierarchy, flat timing of T36 gives a
clock skew of 81.9 ps at the slow corner and 47.4 ps at the fast one,
against a limit of 100 ps; the partition's own registers span 78.7 ps of it
at the slow corner. The top's clock tree stage moves a port register of
``clk`` that lies more than 20 ps from the port registers' mean to a leaf
near it, or the clock gate in front of it up the tree (in T36 one register
and one gate). Inside the partition, the registers that take
the banks' read data clock up to 22 ps later than their leaves would, within
the latest of the other registers, so the partition view's latest clock path
is not raised by them.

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
   * - ``apus_edm`` ``clk`` (T36)
     - 470.6 to 546.7
     - 341.1 to 392.7
     - 265.6 to 306.1
   * - ``apus_edm`` ``clk_rp`` (T36)
     - 434.5 to 501.3
     - 297.4 to 343.0
     - 218.9 to 251.7
   * - ``apus_probe`` ``clk`` (P24)
     - 239.7 to 284.6
     - 170.3 to 200.7
     - 130.7 to 153.6

Sign-off measured the mean arrivals, also the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``apus_edm`` ``clk`` (T36)
     - 508.6
     - 366.9
     - 285.8
   * - ``apus_edm`` ``clk_rp`` (T36)
     - 467.9
     - 320.2
     - 235.3
   * - ``apus_probe`` ``clk`` (P24)
     - 262.1
     - 185.5
     - 142.1

Balance your clock tree so that the chip's registers at the block's ports
are clocked at the reference arrivals. In sign-off of T36 the ``clk``
registers at the ports lie within 12.6 ps of the mean at the slow corner and
the ``clk_rp`` ones within 2.5 ps (36.2 ps in shift mode, at the lockup
latch), against limits of 42.7 ps and 200 ps (500 ps in shift mode). In the
partition (P24) the ``clk`` registers at its ports lie within 30.4 ps.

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
   * - ``apus_probe`` (P24)
     - +20.1
     - +149.7
     - +12.7
     - +7,722.2
   * - ``apus_edm`` (T36)
     - +42.5
     - +191.9
     - +9.2
     - +4,707.8

The partition's worst setup path runs from the input ``dn_valid`` into the
command queue's count ``u_cmd_queue.count[3]``, within its port budget; its
worst bank read, a macro path estimated on the scaled slow view, has
+25.1 ps. The top's worst setup path runs from the read data of
``u_flow_ram0`` into the same macro's write data, the flow table's
read-modify-write, also a macro path and an estimate. The top also checks
each partition clock pin against the minimum period of the partition's
view: +19.1 ps at ``u_probe0/clk``. The top's worst hold is +9.2 ps at the
fast corner, from the input ``ex_flow[8]`` into ``u_ingress.lane_q[72]``,
within its port budget, and its worst setup in shift mode is the path from
``scan_lockup_1`` into the register port's read-data synchronizer. The
figures are those of the sign-off reports of P24 and T36.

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

The drop analysis (``make ir-maps``) ran on the routed T36 top and its four
P24 partitions at the typical corner (0.7 V), with the power-virus activity
of release 1.5's workload run. The top's network and the four copies'
networks were solved as one, fed from ideal bumps.

The analysis takes the toggles of the register bits from the RTL run and
lets the timer carry them through the logic. That gives each partition 67.6
to 67.7 mW with each bank at 6 mW, well above sign-off's own 54.8 mW for the
partition. It is the higher estimate and is the one the requirements are
judged on. ``make ir-maps IR_ACTIVITY=gate``, which takes the activity of
every net from a run of the same workload on the final netlists, was not run
on P24 and T36.

.. list-table::
   :header-rows: 1

   * - Figure (runs P24 and T36)
     - Propagated, 1x
     - Propagated, 1.25x
   * - Power, all levels
     - 304.0 mW
     - 380.0 mW
   * - Supply current, VDD
     - 433.681 mA
     - 542.100 mA
   * - Supply current, VSS
     - 433.594 mA
     - 542.094 mA
   * - Worst drop, VDD
     - 7.25 mV (1.035%)
     - 9.06 mV (1.294%)
   * - Worst drop, VSS
     - 9.66 mV (1.380%)
     - 12.08 mV (1.725%)
   * - Worst clock cell of a partition
     - 9.65 mV (1.378%)
     - 12.06 mV (1.723%)
   * - Worst clock cell of the top
     - 5.91 mV (0.844%)
     - 7.39 mV (1.055%)
   * - Limit, rails and clock cells
     - 2.4% and 1.6%
     - 3% and 2%

At 1.25 times virus power the block takes 1.725% of the 3% from the bumps
down at the propagated power, which leaves 1.27 points (8.92 mV of 0.7 V)
for the chip's own grid, bumps and package. Sign-off's own power for the top
is 255.1 mW, because its activity comes from a per-pin annotation of the same
workload, and its own drop check of T36 reads 1.365% on VDD, in ``u_probe1``
at (193.4, 260.4) um, against the top's 1.9%.

The worst VSS drop and the worst clock cell are in ``u_probe3``: the clock
cell ``clkbuf_leaf_1__06016_`` at (241.1, 129.1) um reads 1.378% against the
1.6% limit at 1x, and ``u_probe1`` follows at 1.362%. The worst VDD drop is
in ``u_probe0``, and the worst clock cell of the top's own tree is a leaf of
``clk_rp`` at the west edge (``clkbuf_leaf_6_clk_rp``, VDD, 0.844%). Every
copy and rail pair meets its limits in the solve of both levels together.
The IR maps are in the section Results of *Apus-EDM layout*, and every clock
cell's figure is in the table "Worst clock cells of the coupled drop solve".

The partition's own drop, with its supply pins held at the rail, reads
0.364% to 0.370% on VSS with the activity of each copy in turn and 0.456% to
0.463% at 1.25 times, against its 0.5% and 0.625% share (run P24,
``build/ir/apus_probe``). On VDD it reads 0.296% to 0.300%. The worst spot is
at (75.1, 144.2) um in the partition's own coordinates, the normalize stage's
logic from ``s1_keep`` to ``s2_field``, which the partition's detailed
placement now spreads by padding the cells that draw the most power per
area. Sign-off's own analysis of P24 gives 0.088% on VDD and VSS, with its
54.8 mW. The top alone reads 0.939% on VSS against its 1.9% share.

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
     - 1,859
     - yes
   * - 1
     - ``u_probe0``, 1
     - 448
     - 1,818
     - no
   * - 2
     - ``u_probe0``, 2
     - 440
     - 1,810
     - no
   * - 3
     - ``u_probe0``, 3
     - 439
     - 1,809
     - yes
   * - 4
     - ``u_probe1``, 0
     - 440
     - 1,809
     - yes
   * - 5
     - ``u_probe1``, 1
     - 440
     - 1,810
     - no
   * - 6
     - ``u_probe1``, 2
     - 440
     - 1,810
     - no
   * - 7
     - ``u_probe1``, 3
     - 439
     - 1,809
     - yes
   * - 8
     - ``u_probe2``, 0
     - 440
     - 1,809
     - yes
   * - 9
     - ``u_probe2``, 1
     - 440
     - 1,810
     - no
   * - 10
     - ``u_probe2``, 2
     - 440
     - 1,810
     - no
   * - 11
     - ``u_probe2``, 3
     - 440
     - 1,810
     - no
   * - 12
     - ``u_probe3``, 0
     - 439
     - 1,808
     - no
   * - 13
     - ``u_probe3``, 1
     - 440
     - 1,810
     - no
   * - 14
     - ``u_probe3``, 2
     - 440
     - 1,810
     - no
   * - 15
     - ``u_probe3``, 3
     - 440
     - 1,810
     - no

The scan stitch stages of runs P24 and T36 put 1,369, 1,370, 1,370 and
1,370 flops in the partition's chains and 7,095 top flops in the top's
segments, 29,011 scan flops in all. A chain's output is inverted where the
chain has an odd number of inverting stages, because the scan flop has only
an inverted output. The lengths and inversions in the table were measured by
``make scan-sim``, which shifts a pseudo-random stream through every chain of
the final netlists of P24 and T36 with ``scan_en`` high and finds each
chain's length and inversion from its output. All 16 chains of T36 hold the
29,011 scan flops, and 31,501 later bits matched with no mismatch and no
unknown. In the partition alone (P24) the four chains hold its 5,479 scan
flops, only chain 0 is inverted, and 5,737 bits matched. The runs with one
scan input tied low and with two scan inputs swapped between chains failed
on both levels, as they must. The run has no cell delays, so the shift
timing rests on sign-off's shift mode.

``scan_en`` is a plain input with no synchronizer. It drives the scan flops
and the clock gates' test enable through a buffer tree built by location at
a fanout of 16 (251 repeaters in 11 levels after placement in run T36, repair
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
sign-off's gate simulation of the final netlists of P24 and T36. The memory
BIST mode of the constraints holds the memory wrappers on their test ports
and is timed at the core clock.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State and reason
   * - Memory macro timing
     - The kit has only a typical view of ``fakeram_256x128``. Its slow and
       fast views are scaled from it by the kit's own cell ratios, so every
       figure on a macro path is an estimate. The thinnest are the
       partition's bank read (+25.1 ps at sign-off) and the flow table's
       read-modify-write at the top (+42.5 ps).
   * - Flat clock skew
     - 81.9 ps at the slow corner and 47.4 ps at the fast corner across the
       hierarchy (run T36), against the limit of 100 ps, 66.2 ps in T34 and
       46.1 ps in release 1.2. The top's registers arrive from 528.2 to
       587.1 ps and the partitions' from 508.9 to 590.8 ps; each partition's
       own registers span 78.7 ps.
   * - Port skew of the top
     - The ``clk`` registers at the top's ports lie within 12.6 ps of the
       mean arrival at the slow corner, against sign-off's limit of 42.7 ps,
       after the clock tree stage moved one register and one clock gate
       (run T36). Before that move (run T35) one register stood 54.0 ps
       from the mean and sign-off failed.
   * - Global route of the top
     - The final report reads 339 gcell edges over by 374 tracks after the
       hold pass, none short of tracks (run T36). Detailed routing and the
       routed repair end with 0 violations.
   * - Drop at clock cells
     - Met at the propagated power in every copy and rail pair, with the
       least margin at ``u_probe3`` on VSS (1.378% against 1.6% at 1x,
       1.723% against 2% at 1.25 times) and ``u_probe1`` next (1.362%). A
       chip grid that adds drop above the block's bumps eats into this
       margin first.
   * - Partition's own drop
     - Met at the project's propagated power with power-density padding in
       the partition's detailed placement: 0.370% on VSS against the 0.5%
       share at 1x and 0.463% against 0.625% at 1.25 times (run P24). The
       first layout on the scaled macro views (P22) read 0.556%. The
       partition's placement depends on the workload run, whose register
       activity sets the padding.
   * - North output buffers
     - The BUFx12f that the flow places at the foot of each north output's
       descent is sized down at global route (246 of 260 to BUFx2 or BUFx3 in
       T36). Sign-off's worst slew anywhere at the slow corner is 237.6 ps,
       at ``rebuffer97/A``, against 320 ps.
   * - Hold margin
     - The top's hold slack at the fast corner is +9.2 ps in sign-off, from
       the input ``ex_flow[8]`` into the ingress registers, and +9.8 ps in
       flat timing, on the ``ex_`` inputs into the same registers.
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
       project's power, which is the higher estimate. The analysis with the
       netlist run's activity (``IR_ACTIVITY=gate``) was not repeated on
       P24 and T36.
   * - Scan
     - Shift was simulated on the netlists of P24 and T36 without cell
       delays. The capture cycle and the change of ``scan_en`` between shift
       and capture were not timed, and no test patterns were generated.
   * - Flat timing
     - Uses the stages' own extraction rather than the sign-off one.
