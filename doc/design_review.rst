Design review
=============

Before design work, the plan was read against the requirements case by case,
working concrete cases through it and keeping the faults that could be shown
(R1 to R14). A second set of cases followed (S1 to S4). Every fault of these
two sets was fixed in the plan or the specification before the unit's RTL was
written. A third set (R15 to R19) came from the outline that the starting
utilization gives, after the first full pass, and is judged on the layout
runs at that outline. A fourth set (R20 to R23) came from the arrangement
that enters the spine at its centre, and is judged on runs B1 to B9 and the
layouts of runs P15 and T21. A fifth set (R24 to R30) came from release
1.2's change to the insert path, read before its RTL was written. A sixth set
(R31 to R34) came from release 1.4's counter clear, which is added to the
routed top of release 1.3 as an ECO. A seventh set (R35 to R37) came from
faults found in release 1.4 and is mended in release 1.5.

The last column names the testbench run (``+test=NAME``) or the layout run
that covers the case. A run that does not yet pass is marked as a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Four hits of one flow and one record in one cycle are serialized on
       the flow-table macro, one every second cycle, so the match leaves
       after 29 cycles.
     - high
     - Hits of one flow and record in one retire group merge into one
       read-modify-write. A flow-table bank conflict is defined, and
       latency is judged without one.
     - ``cooc`` (four hits in one cycle, latency at most 26),
       ``workload`` (full rate with a hit on each macro every second cycle)
   * - R2
     - A kick step that is denied its banks in one partition decides on the
       macro output of another request's read, so the copies diverge.
     - high
     - A denied step reads its bucket again. No engine decision depends on
       bank grants.
     - ``make model`` (pipeline model, free grants); ``table`` (inserts
       under lookup traffic, then every stored key looked up on every lane)
   * - R3
     - With the stash full, an insert kicks out a stored entry, which is
       then lost in all four copies while the status blames the insert.
     - high
     - An insert starts only when a stash entry is free and is otherwise
       refused before any write.
     - ``table`` (load until the first refusal, then look up every
       acknowledged entry)
   * - R4
     - Partial acceptance on ``ex_ready`` lets a later candidate of one flow
       overtake an earlier one on a higher lane.
     - medium
     - All four ``ex_ready`` bits come from one register, high only when
       four candidates fit.
     - ``handshake`` (held lanes, random gaps, per-flow ``pe_seq`` order)
   * - R5
     - The result credit loop had no fixed length, and a reorder depth
       below 16 cannot give full rate.
     - medium
     - The loop is fixed at 4 cycles edge by edge, and ``REORDER_DEPTH`` is
       16.
     - ``workload`` (``lookups_per_cycle`` at depth 16)
   * - R6
     - A reset of one domain alone replays old register commands or creates
       false FIFO entries, and the port acknowledges while the core is in
       reset.
     - high
     - Each reset is seen in both domains, the FIFO is emptied by a flush
       handshake, and the core enters reset only after the port has closed.
     - ``resets`` (each reset alone and both, at the minimum length, in each
       phase of a transfer, FIFO empty, part full and full)
   * - R7
     - A lookup misses an entry that the engine is moving: it is in neither
       bucket, the stash nor the carried entry as the compare sees them.
     - high
     - The stash and carried entry are compared with their values just
       after the lookup's read edge.
     - ``make model`` (pipeline model); ``table`` (victim looked up in every
       cycle around kick steps)
   * - R8
     - Macro contents are unknown at power-up, so the first insert kicks in
       one copy and not in another, and results are unknown.
     - high
     - Every macro is cleared after ``rst_n`` and after BIST before any port
       opens.
     - every run from random macro contents in gate-level simulation;
       four-state simulation after reset (``make xcheck``)
   * - R9
     - BIST started during traffic corrupts results in flight, and no mode
       times the BIST select register.
     - medium
     - BIST start is a barrier, a clear follows it, ``func`` times the
       select as a live register and only ``mbist`` holds it.
     - ``bist`` (candidates in every stage, an insert running, then reload
       and lookups on every lane); sign-off timing in ``mbist``
   * - R10
     - The north band cannot carry the extractor bus sideways to the spine.
     - high
     - The 894 north pins stand in one block centred on the spine, on M5 and
       M7 at two-track spacing.
     - top global route with partition abstracts (run T17: 21 edges over
       by one track each, all where the router had free tracks; detailed
       routing closed with no marker)
   * - R11
     - The spine cannot hold the two flow-table macros, and the outline sum
       exceeds the die.
     - high
     - A 36 um spine with the macros stacked, an outline-sum check in the
       floorplan script, and the 52% target stated with its shortfall.
     - top floorplan stage (outline check); ``scripts/check_floorplan.tcl``
       in CI; macro legality in the early sign-off check
   * - R12
     - The drop split does not close against the clock-buffer limit.
     - high
     - The clock-buffer stack-up is the binding figure, and an early static
       drop run sizes the grid before the outline freezes.
     - early drop estimate of both placed levels (run T7: 1.27% at clock
       cells over both levels); sign-off drop of the routed levels (runs P14
       and T17: 0.18% and 1.73%); ``make ir-maps`` on the routed levels at
       virus activity (run T20: worst clock cell 1.21% at 1x and 1.52% at
       1.25 times, VSS in ``u_probe2``)
   * - R13
     - The credit loop as first drawn was five cycles against four credits,
       3.2 lookups a cycle.
     - medium
     - As R5.
     - ``workload`` (all-miss phase with ``pe_ready`` high)
   * - R14
     - The one-cycle kick loop has no room for hold buffers at the macro
       pins.
     - medium
     - ``alt()`` from the macro output, the victim mux last, the test
       select as the only mux after it, and hold delay on the registered
       inputs only.
     - partition timing after routing (run P14: setup met at every
       endpoint), and ``make kick-loop``, which counts 9 hold buffers among
       the 2,095 gates from a bank output back to a bank input (run P14)
   * - S1
     - An identifier loaded for two records is stored twice, and a lookup
       matches both.
     - high
     - An insert first looks for its fingerprint in both buckets and the
       stash and replaces that entry in place.
     - ``table`` (second load of one identifier after it has moved,
       including into the stash)
   * - S2
     - The stash survives BIST, so after it inserts are refused and old
       identifiers still hit.
     - high
     - The clear after BIST also empties the stash and the carried entry.
     - ``bist`` (BIST with a full stash, then reload)
   * - S3
     - Match results depend on which hits happen to retire together.
     - high
     - Results are defined as if hits were applied one at a time in
       acceptance order, and merged lanes report their own bitmap.
     - ``cooc`` (merged and split groups give the same results)
   * - S4
     - The register port acknowledges a write after the core has entered
       reset, and a read pending at a reset waits forever.
     - high
     - The core enters reset only after the port has closed, and a request
       still presented when the port reopens is taken as new.
     - ``resets`` (``rst_n`` falling in each phase of a write and a read)
   * - R15
     - A pin block on every M5 and M7 track does not hold the extractor
       pins, because the straps under it take about a fifth of the slots.
     - high
     - The slot list is built from the tracks that the straps leave free,
       and the band under the block is kept free of M5 and M7 straps (runs A4 to
       A7).
     - the pin stage stops when the slots are too few (runs A1 to A7: 648
       strap-free slots for 636 pins west of ``clk``, then 837 with the
       band free of straps); global route of the 52% outline still
       overflowed in the band beside the block (runs A3 to A5), and the early drop of run A7
       read 6.8% at a clock gate in the strap-free band, a miss
   * - R16
     - The channel and the band cannot both keep their first-pass depths at
       52%.
     - high
     - The channel at its halo minimum and a band of about 13 um.
     - the outline script's fit check (4.052 um channel and 12.688 um band
       at 52%, runs A1 to A7); none of these outlines routed, so the top
       keeps the first-pass outline, a miss
   * - R17
     - Beside the flow-table macros the spine loses a quarter of its
       vertical tracks.
     - high
     - The macros go to the south end of the spine, so that only the south
       partitions' buses pass them (runs A3 to A7).
     - run A2 (macros in the middle: 1,520 nets against 1,373 tracks beside
       them) against run A3 (macros at the south end: that strip clear)
   * - R18
     - Changing the partition's aspect would reopen a fixed outline and
       gains nothing.
     - medium
     - The partition keeps 107.136 x 162.540 um.
     - the partition floorplan stops when its starting utilization misses
       53% (52.9%, run P14), and the locked die-area goal of 17,420 um2
   * - R19
     - The north input paths lengthen when the spine head grows.
     - medium
     - Their registers are placed nearest the pins, and a remaining miss is
       answered in the RTL with the report as its reason.
     - flat timing after the routed top (run T20: setup met in every mode);
       at 52% no top routed, and the repair at global route of run A6 left
       -95.4 ps on ``dispatch`` stage registers, a miss at that outline
   * - R20
     - The west half of the channel cannot carry the extractor traffic if
       all extractor pins stand over ``u_probe0``: about 610 nets against
       about 520 tracks.
     - high
     - The north pins are split by the tracks that each way down has: 370
       over the spine head, 268 extractor pins over ``u_probe0`` and 256
       policy-engine pins over ``u_probe1``.
     - global route of runs B1 to B9 at both channel edges; the west half
       still overflowed while logic stood in it (run B5: 3,226 of 4,131
       router markers there), and with the channel soft-blocked beyond the
       register port detailed routing left none (runs B8, B9)
   * - R21
     - Two flow-table macros stacked at one end of the spine reach its
       centre.
     - high
     - One macro at each end of the spine, which leaves full-width spine
       from 88 to 249 um.
     - the placed top and its global route (runs B1 to B9); the spine beside
       the north macro must also stay free of cells, or the cut there
       carries 756 to 1,104 nets against about 975 tracks (runs B1 to B3);
       closed to cells it carries 370 (run B4)
   * - R22
     - ``ex_valid`` and ``pe_ready`` miss by about 100 ps at 52%, and a
       blanket register stage on the north buses costs about 1,780 scan
       flops.
     - high
     - ``ex_valid`` feeds only the lane valid flops and the lane data loads
       from the ``ex_ready`` register; ``pe_ready`` selects between two
       output slots through a registered select (4 flops more in the egress);
       each north pin's buffer stands under its way down
     - flat timing at SS after global placement and routing (run B5:
       ``ex_valid[0]`` to the lane clock gate at -73.4 ps; runs B6 to B9
       with the change: met, flat setup +11.7 ps in run B9)
   * - R23
     - One partition abstract cannot gather its pins at opposite ends.
     - medium
     - The north pair is flipped in y (MX west, R180 east) with its origin on
       the M6 track grid (174.516 um), and the partition is laid out and
       signed off again with its pins at the channel end of its spine edge.
     - the partition's sign-off (run P15), the top's pin check in the
       floorplan check, and the coupled drop solve on the flipped copies
   * - R24
     - With the stash full and both buckets of an insert full, its entry is
       carried from its mark while the first decision waits for free banks,
       so a lookup in between hits an entry that is then refused.
     - high
     - With a free stash entry an insert is never refused. With the stash
       full, ``issue`` holds the marked command until the first decision.
     - the testbench's refusal test (``+test=table+refusal``, the entry
       looked up in every cycle from before its ``INS_GO``), the partition
       unit bench's stash-full mark cases and the pipeline model's refusal
       case, all passing
   * - R25
     - With kick steps that need two given banks, full-rate random lookups
       leave them free in one cycle of four or eight, so at a starvation
       threshold of 64 an insert's mean service time (about 60 cycles)
       exceeds the 40-cycle arrival rate.
     - high
     - A write buffer of one row for each bank, so a step needs one bank
       (free in half of all cycles), and a threshold of 24 (a step starves
       with a chance of 2^-24). The buffered row enters the kick loop
       through a select registered a cycle ahead.
     - the workload run's engine holds (``virus_engine_holds``, 0), and the
       kick loop at SS: +124.3 ps after placement, +47.4 ps at global route,
       296 gates with 17 hold buffers in the routed partition (run P16,
       ``make kick-loop``)
   * - R26
     - An insert followed at once by a policy write: the write enters the
       command streams about 20 cycles before the broadcast, and a group in
       between sees the new policy with the old table.
     - high
     - The core executes no register command after an insert's until its
       broadcast or its refusal.
     - the order test (``+test=config+order``: a policy write, a flow clear
       and a key write right after an insert under full traffic, against the
       model), passing, and the register port unit bench
   * - R27
     - A pass placed like a flow clear takes a dispatch cycle and idles
       three partitions, and splitting a full group to make room costs
       about 400 um2 at the top.
     - high
     - The pass takes the free place of a group of three candidates or
       fewer, the workload leaves a lane empty at a fixed interval, and
       after 96 cycles of full groups the pass takes a cycle of its own.
     - the workload run's ``virus_probe_idle_cycles`` (0) and the fallback
       test (``+test=handshake+fallback``: only full groups, four single-cycle
       stalls for four inserts)
   * - R28
     - Every fourth pass would move the retire phase by a cycle and leave a
       flow-table macro idle, since spare credits cannot absorb ``cooc``
       delays at full rate.
     - high
     - The pass's placement keeps the retire phase fixed, and
       ``REORDER_DEPTH`` stays 16.
     - the workload run's ``virus_flow_ram0_idle_cycles`` and
       ``virus_flow_ram1_idle_cycles`` (0 and 0) and ``virus_cooc_delays``
       (0)
   * - R29
     - A tenth more partition logic activity puts the worst clock cell at
       about 1.66% to 1.71% at 1x against 1.6%.
     - medium
     - The grid change is planned from the record of runs G0 to G4 before
       layout, with its track cost.
     - ``make ir-maps`` at the new workload's activity: 26 of 26 limits,
       worst clock cell 1.419% at 1x and 1.774% at 1.25 times (runs G5 to
       G9, P16 and T23)
   * - R30
     - The partition's pins of release 1.2 do not fit the 47 um pin window
       at every second track.
     - medium
     - The pin script counts the slots from the port list and stops when
       they are too few; the window is widened where the count needs it.
     - the pin script's stop on a 48 um window (318 slots for 321 pins),
       and the top's routing at the partition edges (no router marker in run
       T23, though global route ends with 419 gcell edges short at the spine
       centre)
   * - R31
     - A counter behind a clock gate that opens only on its event keeps its
       value through a clear while it is idle: ``CNT_INS_REFUSED`` at 3
       with no refusal pending gets no clock edge, and the next read
       returns 3.
     - medium
     - The counters stay on the ungated core clock, and the clear sets their
       next state to zero in the clear's cycle, whatever the events.
     - ``config`` and ``config+order`` (counters that hold values at a quiet
       point are cleared, and each of the six reads back as zero), passing
       on the patched RTL and failing on the RTL of release 1.3
   * - R32
     - A counter's wrap takes 2^32 events (about 1.07e9 cycles at four
       lookups a cycle), so no testbench run reaches a clear near the wrap,
       and the bench cannot preload a counter.
     - medium
     - The wrap case is dropped. The clear leaves the counters' width and
       adders as they were, so the wrap is unchanged.
     - no wrap run; the ECO sign-off's equivalence check proves the ECO's
       netlist equal to the patched RTL's synthesis, register by register
       (run E2)
   * - R33
     - Grafting new fan-in cones onto the 192 counter flops disconnects the
       old incrementers and reset gates, and moving the counters' reset pins
       to a new net can leave a reset-tree buffer without a load. Removing
       them fails the frozen placement, and keeping them leaves dead cells
       that load and switch.
     - medium
     - Only the additive form: a new gate at each counter flop's data pin,
       fed by the old next-state net and the clear, with targets of no cell
       removed or moved.
     - the ECO sign-off's frozen check (``signoff/apus_edm_eco.toml``):
       211 cells added, ``cells_removed`` and ``cells_moved`` 0 (run E2)
   * - R34
     - With the stash full, an ``INS_GO`` is followed at once by a clear
       (``CONTROL`` = 0x8) and by reads of ``CNT_INS_REFUSED``. The refusal
       is decided at least 12 cycles after the clear is executed, so the reads
       return 0 or 1 by bank traffic unless the timing of the count is
       stated.
     - medium
     - The specification counts an insert when its outcome is decided and a
       result when it is delivered (see Counter clear).
     - ``table+refusal`` (the refusal counts after the clear, and the reads
       rise from 0 to 1, against the model) and ``config`` (a stored insert
       right before a clear counts after it, and an invalid one is cleared)
   * - R35
     - A hit waits inside the block behind a low ``pe_ready`` (in ``cooc``'s
       result registers, a FIFO group of ``pe_egress`` or the output slot
       that is not presented) while ``THRESHOLD`` is written, and is then
       presented for the first time with the match formed at the old
       threshold.
     - high
     - ``pe_egress`` forms each output slot's ``pe_match`` against
       ``THRESHOLD`` until the slot is presented and holds it there, and
       ``CNT_MATCHES`` counts that match. The specification's rule is the
       threshold at first presentation.
     - ``config`` and ``config+order`` (a hit of seq 200 held across a write
       from 1 to 2 must leave with ``pe_match`` 0, and the scoreboard judges
       every hit by the cycle it was first presented), failing on release
       1.4's RTL; the retire and datapath unit benches
   * - R36
     - The memory macro has only a typical view, which the flow and sign-off
       read at every corner with a 10% derate on its delays. At SS the kit's
       cells are about 1.45 to 1.52 times slower than at TT, so a bank read
       and the macro's setup check are timed 75 ps and 26 ps short, and the
       derate never reaches the check. Release 1.3's layouts miss setup by
       92.5 ps (partition) and 113.9 ps (top) when timed at the scaled values.
     - high
     - Slow and fast views scaled from the typical one by the kit's own cell
       ratios, delays and checks alike, read by synthesis, layout, flat
       timing, the hand-off and sign-off, with the 10% derate kept on top.
     - runs P22, T34, P24 and T36 (sign-off with the scaled views); figures on macro
       paths are estimates, since the views are derived
   * - R37
     - Flat timing across the hierarchy stops only on skew, so a negative
       setup or hold slack across a partition boundary passes
       ``make flat-timing`` and ``make signoff``.
     - medium
     - ``scripts/flat_timing.tcl`` stops on negative setup or hold slack in
       every mode and corner, and on a slack that is no number.
     - ``make flat-timing-negative`` (an uncertainty past the period or past
       every path must fail); run T33 failed the check (setup -37.7 ps, hold
       -47.4 ps, skew 133.8 ps)
   * - R38
     - Timing-driven placement packs the most active logic as tightly as
       the density allows, and the partition's own drop share follows the
       power drawn per area of the grid: on the scaled macro views the
       normalize stage's logic from ``s1_keep`` to ``s2_field`` filled a
       4 x 4 um window drawing 1.05 mW, and the share read 0.556% on VSS
       against 0.5% (run P22). A lower global density (0.58) read 0.591%.
     - medium
     - Detailed placement pads each cell whose power per cell area, from
       the workload's register activity of every copy, exceeds four times
       the mean, so that its power over the padded width stays within that
       cap; every later stage keeps the padding.
     - ``make ir-maps`` on runs P24 and T36 (0.370% on VSS); run P25 with a
       cap of six times the mean (0.427%)
   * - R39
     - The tree builder balances every sink of ``clk`` together and does not
       know the port skew limit, so a port register can land on a leaf behind
       a chain of single-fanout buffers: ``u_ingress.lane_valid_q`` clocked
       54.0 ps after the port registers' mean against 42.7 ps, and sign-off
       failed on it (run T35).
     - medium
     - The top's clock delay stage moves a port register more than 20 ps
       from the mean to a leaf near it, or the clock gate in front of it up
       the tree.
     - sign-off of run T36 (12.6 ps); the stage's log names each register it
       moves
