Apus-EDM integration
====================

Apus-EDM is delivered as one hard block, ``apus_edm``, of 244.080 x
341.820 um (83,431 um2) in ASAP7. It contains four copies of the probe partition
``apus_probe`` (107.136 x 162.540 um each), two flow-table macros and its own
logic, routed on M1 to M7 with a power grid on M8 and M9. It runs at 1.17 GHz
on ``clk`` and takes its configuration through a register port on a slower
asynchronous clock. This guide gives what you need to place the block in a
chip. The behaviour at the ports is defined in the interface specification
(*Apus-EDM interface*), and the figures below come from the final layouts,
partition run P15 and top run T21, unless a row or sentence names another
run.

The sign-off command gives SIGNOFF PASS for both levels, with nothing
pending. The top meets its die-area goal of at most 84,000 um2. The items that
are still open, and what was not checked, are listed at the end.

Hand-off views
--------------

You build the hand-off set with ``make handoff``. It copies the routed
layout, abstract and timing views of both levels into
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

On the P15 and T21 databases the check timed all 18 levels, modes and
corners and reproduced sign-off's slack in 72 of 72 figures, the largest
difference being 0.043 ps (see *Release 1.1: layouts P15 and T21 at the 52%
outline*).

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
     - North, x 107.484 to 136.656
     - M5 and M7, every free track (0.048 um on M5, 0.064 um on M7)
   * - ``clk``
     - 1
     - North, x 122.028
     - M5
   * - ``pe_ready``
     - 1
     - North, x 136.668
     - M5
   * - ``pe_*`` outputs
     - 256
     - North, x 137.616 to 235.024
     - M7, every second track (0.128 um), at least 0.25 um from a strap
   * - ``rp_*``, ``clk_rp``, ``rst_n``, ``rst_rp_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - 115
     - West, y 163.068 to 174.012
     - M4, at least one track (0.048 um) apart
   * - ``VDD``, ``VSS``
     - \-
     - M9 straps, fed at the bumps (see Power)
     - M9

The places are those of run T21. The west pins are on M4 because the M6
straps end at the west edge and pins on M6 beside them broke the end-of-line
rules.

No extractor pin stands over ``u_probe0``. Driven by the specification's
BUFx2, an input that descends 167 um over a partition reaches its first buffer
with a slew above the 320 ps limit. The outputs over ``u_probe1`` each have a
BUFx12f of their own at the foot of their descent.

The top uses M1 to M7 for signals and M8 and M9 for power alone, and its
abstract obstructs every layer from M1 to M9 over the whole block. You
therefore cannot route chip signals over the block. The abstract gives the
supply pins only where rails and straps reach the block's edge (M1, M2, M6,
M7 and M8). The M9 straps that the bumps land on are in the stream, not in
the abstract.

The partition's abstract, which you need only if you time or rebuild the
top, holds 269 signal pins on M6 along 48 um at one end of a long edge (the east
edge in R0, y 112.656 to 159.760 um), at least 0.128 um apart,
and its supply pins as M6 straps. The top places the north pair flipped in y,
so that every copy has its pins at the channel. It obstructs M1
to M6, so the top routes over it on M7.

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
rows come from the views of runs P15 and T21.

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
     - Pin capacitance, slow (fF)
   * - ``apus_edm`` ``clk``
     - 471.70 to 558.80
     - 340.40 to 401.41
     - 265.63 to 311.06
     - 2.535
   * - ``apus_edm`` ``clk_rp``
     - 451.86 to 502.08
     - 317.68 to 357.57
     - 240.83 to 273.89
     - 2.017
   * - ``apus_probe`` ``clk``
     - 247.81 to 295.52
     - 179.62 to 209.66
     - 140.57 to 161.21
     - 3.049

``clk_rp`` passes a chain of 5 delay buffers after its pin, which brings
the register port's flops to the latency of the ``clk`` registers (499.6
against 508.9 ps in the clock tree stage of T21), so that the shift between
the domains holds. Across the hierarchy, flat timing of T21 gives a clock
skew of 72.4 ps at the slow corner and 37.8 ps at the fast one, against a
limit of 100 ps.

The port budgets below count from the early and late arrival of the clock at
the block's reference register. The generated constraints of runs P15 and T21
hold these figures, the same in all three modes.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Slow, early and late (ps)
     - Typical, early and late (ps)
     - Fast, early and late (ps)
   * - ``apus_edm`` ``clk``
     - 488.5167 and 563.6306
     - 351.0096 and 404.0205
     - 271.6629 and 313.0458
   * - ``apus_edm`` ``clk_rp``
     - 460.3477 and 530.0734
     - 327.0567 and 374.3894
     - 249.6446 and 285.1216
   * - ``apus_probe`` ``clk``
     - 257.9642 and 307.5073
     - 185.6853 and 220.6258
     - 145.4278 and 170.9613

Balance your clock tree so that the chip's registers at the block's ports
are clocked at these arrivals. A ``-max`` budget counts from the late
arrival and a ``-min`` budget from the early one.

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
   * - ``dn_*``, ``rst_n`` (inputs)
     - ``clk``
     - 385
     - 385
   * - ``up_*`` (outputs)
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
implementation plan*.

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
   * - ``apus_probe`` (P15)
     - +25.9
     - +174.3
     - +12.3
     - +7,728.0
   * - ``apus_edm`` (T21)
     - 0 (+40.6 between registers)
     - +107.2
     - +13.3
     - +4,549.4

The top's setup figure of 0 is the lockup latch ``scan_lockup_1``, which
borrows from its open phase the time that the path from ``u_probe0``'s scan
output needs. The worst path between registers has +40.6 ps, from the read
data of ``u_flow_ram0`` into ``u_cooc``.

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
     - x = 29.72 + 50i, y = 28.74 + 50j, where i + j is even
   * - ``VSS``
     - 17
     - x = 24.72 + 50i, y = 28.74 + 50j, where i + j is odd

Here i runs from 0 to 4 and j from 0 to 6. The sources file used by
sign-off and by the drop analysis feeds each bump at 8 points, one every
4 um along each of its two straps (144 VDD and 136 VSS points).
``scripts/bump_sources.py`` writes these points from the top's layout, so
the pattern follows the grid if the grid changes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M7
     - 0.544 um every 5.4 um, every 2.7 um over ``u_probe0``, ``u_probe2``
       and ``u_probe3``
   * - M8
     - 0.98 um every 3.0 um for each net, 0.52 um apart
   * - M9
     - 4.0 um every 10.0 um for each net, 1 um apart, 2.5 um either side of
       each bump column

Over ``u_probe1`` the M7 straps keep 5.4 um, because the policy-engine pins
descend there on the M7 tracks between them.

The drop analysis (``make ir-maps``) ran on the routed T21 top and its four
P15 partitions at the typical corner (0.7 V), with the power-virus activity
of the workload run. The top's network and the four copies' networks were
solved as one, fed from ideal bumps.

By default the analysis takes the toggles of the register bits from the RTL
run and lets the timer carry them through the logic. That gives each
partition 65.3 mW, well above sign-off's own 54.0 mW. ``make ir-maps
IR_ACTIVITY=gate`` takes the activity of every net from a run of the same
workload on the final netlists instead (39.4 mW a partition in the solve,
with each bank at 6 mW). The first is the higher estimate and is the one the
requirements are judged on, and the second is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Propagated, 1x
     - Propagated, 1.25x
     - Netlist run, 1x
     - Netlist run, 1.25x
   * - Power, all levels
     - 292.0 mW
     - 365.0 mW
     - 186.0 mW
     - 232.5 mW
   * - Supply current, VDD
     - 417.209 mA
     - 521.512 mA
     - 265.791 mA
     - 332.239 mA
   * - Supply current, VSS
     - 417.122 mA
     - 521.505 mA
     - 265.704 mA
     - 332.233 mA
   * - Worst drop, VDD
     - 7.45 mV (1.064%)
     - 9.31 mV (1.330%)
     - 3.51 mV (0.501%)
     - 4.38 mV (0.626%)
   * - Worst drop, VSS
     - 10.91 mV (1.558%)
     - 13.64 mV (1.948%)
     - 4.47 mV (0.639%)
     - 5.59 mV (0.799%)
   * - Worst clock cell of a partition
     - 10.90 mV (1.557%)
     - 13.62 mV (1.946%)
     - 3.34 mV (0.477%)
     - 4.18 mV (0.597%)
   * - Worst clock cell of the top
     - 5.27 mV (0.753%)
     - 6.59 mV (0.941%)
     - 3.82 mV (0.545%)
     - 4.77 mV (0.681%)
   * - Limit, rails and clock cells
     - 2.4% and 1.6%
     - 3% and 2%
     - 2.4% and 1.6%
     - 3% and 2%

At 1.25 times virus power the block takes 1.948% of the 3% from the bumps
down at the propagated power, which leaves 1.05 points (7.36 mV of 0.7 V)
for the chip's own grid, bumps and package. With the netlist run's activity
it takes 0.799%. Sign-off's own power for the top is 250.8 mW, because its
activity comes from a per-pin annotation of the same workload.

At the propagated power the peaks lie in the partitions, on their outer
edges away from the spine. The worst VSS and VDD drops are both at
instances of ``u_probe1`` (north-east), where the top's M7 straps keep their
5.4 um pitch, and so is the worst clock cell, a leaf buffer of
``u_probe1`` on VSS at 1.557% against the 1.6% limit at 1x. Every copy and
rail pair meets its limits. The worst clock cell of the top's own tree is a
leaf buffer on the east side of the channel (``clkbuf_leaf_5__07496_``,
VDD). The IR maps are in the section Results of *Apus-EDM layout*, and every
clock cell's figure is in the tables "Worst clock cells of the coupled drop
solve" and "Worst clock cells of the coupled drop solve with the netlist
run's activity".

Test
----

Scan replaces every flop. The top has 16 chains, and chain ``c`` runs from
the pin ``scan_in[c]`` straight into ``scan_in[c mod 4]`` of partition
``u_probe(c div 4)``, through that partition chain of 1,247 flops, and then
through a segment of the top's own flops to ``scan_out[c]``. Chain 0 ends
with the 490 flops of the register port on ``clk_rp``. A lockup latch on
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
     - 1,737
     - yes
   * - 1
     - ``u_probe0``, 1
     - 428
     - 1,675
     - yes
   * - 2
     - ``u_probe0``, 2
     - 429
     - 1,676
     - no
   * - 3
     - ``u_probe0``, 3
     - 428
     - 1,675
     - yes
   * - 4
     - ``u_probe1``, 0
     - 429
     - 1,676
     - no
   * - 5
     - ``u_probe1``, 1
     - 427
     - 1,674
     - no
   * - 6
     - ``u_probe1``, 2
     - 428
     - 1,675
     - yes
   * - 7
     - ``u_probe1``, 3
     - 428
     - 1,675
     - yes
   * - 8
     - ``u_probe2``, 0
     - 428
     - 1,675
     - yes
   * - 9
     - ``u_probe2``, 1
     - 434
     - 1,681
     - yes
   * - 10
     - ``u_probe2``, 2
     - 428
     - 1,675
     - yes
   * - 11
     - ``u_probe2``, 3
     - 428
     - 1,675
     - yes
   * - 12
     - ``u_probe3``, 0
     - 428
     - 1,675
     - yes
   * - 13
     - ``u_probe3``, 1
     - 428
     - 1,675
     - yes
   * - 14
     - ``u_probe3``, 2
     - 428
     - 1,675
     - yes
   * - 15
     - ``u_probe3``, 3
     - 428
     - 1,675
     - yes

A chain is inverted where it has an odd number of inverting stages, because
the scan flop has only an inverted output. ``make scan-sim`` shifted a
pseudo-random stream through every chain of the final netlists of runs P15
and T21 with ``scan_en`` held high, found these lengths and counted all 26,869
scan flops in the chains. That run has no cell delays, so the shift timing
rests on sign-off's shift mode.

``scan_en`` is a plain input with no synchronizer. It drives the scan flops
and the clock gates' test enable through a buffer tree of three levels, and
is held low in functional use.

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
In the testbench ``ex_ready`` stayed low for 2,830 ``clk`` cycles when BIST
started on an idle block, and for 2,929 cycles when it started with
candidates in every stage and an insert running. The status read was
acknowledged at most 628 ``clk_rp`` cycles after it was taken. The bist_fault
run gives every macro a stuck-at-one on bit 3 of word 0x5a, and BIST then
reads 0x0003_FFFF in ``BIST_FAIL`` (all 18 macros) with ``STATUS`` bit 1
set. Both runs pass on the RTL and in sign-off's gate simulation of the
final netlists (P15 and T21). The memory BIST mode of the constraints holds the
memory wrappers on their test ports and is timed at the core clock.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State and reason
   * - Drop at clock cells
     - Met at the propagated power in every copy and rail pair, with the
       least margin at ``u_probe1`` on VSS (1.557% against 1.6% at 1x,
       1.946% against 2% at 1.25 times), where the top's M7 straps keep
       5.4 um for the policy-engine pins. A chip grid that adds drop above
       the block's bumps eats into this margin first.
   * - Flow-table idle cycles
     - In the 7,000-cycle virus window the flow-table macros are idle in 587
       and 588 cycles (0.916 accesses a cycle each), against the requirement of
       both busy in every cycle. Inserts leave gaps in the result stream.
       The drop figures above carry this activity.
   * - Crosstalk
     - Not analysed at either level, and the specification sets no limit
       for it. The repair step that buffers nets into
       and over the partitions against crosstalk was turned off, because it
       overflowed global routing (run T8).
   * - Typical corner
     - Timed only by sign-off's slack figures and by the hand-off check.
       Flat timing of both levels ran at the slow and fast corners alone.
   * - Drop analysis
     - Static only, from ideal bumps at 0.7 V with no package. Dynamic drop
       and decoupling were not analysed, and the coupled solve uses the
       project's power, which is the higher estimate. The netlist run counts
       no glitches and gives no toggles to the 6.9% of a copy's pins whose
       nets stay unknown in the window.
   * - Scan
     - Shift was simulated without cell delays. The capture cycle and the
       change of ``scan_en`` between shift and capture were not timed, and
       no test patterns were generated.
   * - Hand-off set
     - The pulse-width and minimum-period items of the sign-off report, and
       recovery and removal apart from the worst slack, are not compared.
       The views, abstracts and streams are checked for outside paths
       only, and the set was read in the sign-off timer alone.
   * - Flat timing
     - Uses the stages' own extraction rather than the sign-off one.
