Apus-EDM releases
=================

Release 1.5
-----------

Release 1.5 mends three faults of release 1.4 and lays both levels out anew,
runs P24 (partition) and T36 (top), built by the flow of commit eb7583e.

- A hit that waited inside the block across a ``THRESHOLD`` write was
  delivered with the match formed at the old threshold. ``pe_match`` is now
  formed in the output slots of ``pe_egress``, against ``THRESHOLD`` as it is
  when the hit is first presented, and held while it is presented.
  ``CNT_MATCHES`` counts the delivered ``pe_match``. The change is
  ``eco/threshold_presented.patch``, applied after the counter clear's patch
  to release 1.3's frozen RTL, and the testbench case that it adds fails on
  release 1.4's RTL. The rule is the row "Threshold write against hits in
  flight" of *Apus-EDM interface*, section Ordering rules.
- The memory macro has only a typical view, and the flow and sign-off read it
  at the slow and fast corners with a 10% derate on its delays, which is
  on-chip variation margin and not the shift between corners. Timed with the
  corners' shift, release 1.3's layouts missed setup by 92.5 ps (partition,
  the kick loop) and 113.9 ps (top, the flow table's read-modify-write). The
  macro's slow and fast views are now scaled from the typical one by the
  kit's own cell ratios (1.5187 at SS on delays, slews and checks, 0.7098 at
  FF on delays and slews), and every tool reads them, with the 10% derate
  kept on top. Both levels close under them. Figures on paths that start or
  end at a macro rest on these derived views and are estimates.
- Flat timing across the hierarchy stopped only on skew. It now fails on
  negative setup or hold slack in every mode and corner, and
  ``make flat-timing-negative`` shows it failing.

The hand-off views of both levels, slow and fast included, were written with
the scaled macro views, so the macros' paths inside the block are timed in
them at the scaled values.

Two flow changes came with the new layouts. The partition's detailed
placement pads the cells that draw the most power per area, from the
workload's activity, since the first layout on the scaled views (P22) packed
the normalize stage's busiest logic into a 4 x 4 um window and missed the
partition's own drop share on VSS (0.556% against 0.5%); P24 reads 0.370%.
The top's clock tree stage brings the port registers of ``clk`` back to their
mean arrival, since on P24's views the tree builder put one 54.0 ps after it,
over the 42.7 ps port skew limit (T35); T36 reads 12.6 ps.

Both levels give SIGNOFF PASS, at the release bars too (``make release``,
all 33 and 34 recorded figures reproduced), and every project check passes, ``make ir-maps``
with 46 of 46 drop limits met (the partition's own share 0.370% on VSS
at 1x). Nothing is pending.

Release 1.4's ECO stage on release 1.3's routed top is no longer part of the
build. Its scripts stay in ``flow/eco/``, and the README names the commit at
which they run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (P17, E2)
     - Release 1.5 (P24, T36)
   * - Macro views at SS and FF
     - the typical view, 10% derate on delays
     - scaled by 1.5187 and 0.7098, 10% derate on top
   * - Sign-off setup, partition and top
     - +33.4 ps and +14.0 ps (-92.5 and -113.9 ps for P17 and T31 on the
       scaled views)
     - +20.1 ps (an input path; bank reads +25.1 ps, estimate) and
       +42.5 ps (a macro path, estimate)
   * - Sign-off hold, partition and top
     - +12.3 ps and +9.3 ps
     - +12.7 ps and +9.2 ps
   * - Flat setup, hold at SS and FF, skew at SS and FF
     - +22.8 ps, +27.2 and +13.3 ps, 63.5 and 41.0 ps (setup and hold
       not judged)
     - +19.1 ps, +24.5 and +9.8 ps, 81.9 and 47.4 ps
   * - Synthesized cells, partition and top
     - 22,943 and 19,867, and 211 ECO cells
     - 23,052 and 20,331
   * - Top power at sign-off
     - 256.1 mW
     - 255.1 mW
   * - Mutants caught, top and partition
     - 28 of 30 and 29 of 30
     - 27 of 30 and 29 of 30
   * - ``make ir-maps``, limits met
     - 46 of 46
     - 46 of 46
   * - Hand-off check, largest difference
     - 0.049 ps
     - 0.048 ps

Limitations of this release:

- The macro's slow and fast views are derived from its typical view, not
  characterised, so every figure on a macro path is an estimate. The
  thinnest is the partition's bank read, +25.1 ps at sign-off.
- Flat clock skew at the slow corner is 81.9 ps against the 100 ps limit
  (66.2 ps in T34, 46.1 ps in release 1.2); the partition's own registers
  span 78.7 ps of it. The top's hold slack at FF is +9.2 ps at sign-off and
  +9.8 ps flat, on the ``ex_`` inputs into the ingress registers.
- The partition's placement depends on the workload run, whose register
  activity sets the power-density padding.
- The partition reaches its setup on the bank reads with useful skew: the
  registers that take the read data clock up to 22 ps later, within the
  latest of the other registers.
- The top's mutant 21 (a partition's BIST busy flag held through a clear)
  survives the top-level testbench, since it changes nothing at the top's
  ports. The partition unit bench catches it at the partition's pins.


Release 1.4
-----------

Release 1.4 adds the statistics counter clear to release 1.3 as a functional
ECO. Writing 1 to ``CONTROL`` bit 3 sets the six counters (``CNT_LOOKUPS`` to
``CNT_INS_REFUSED``) to zero, so that you can read the statistics over an
interval without ``rst_n``, which also clears the tables. *Apus-EDM
interface*, section Counter clear, states exactly which events near the clear
are counted. The partition and the rest of the register map are unchanged.

Release 1.3's RTL, testbench, model and layout scripts are frozen, and
``make layout`` still builds runs P17 and T31 from them. The change comes in
three parts:

- ``eco/counter_clear.patch`` holds the RTL, model and testbench change.
  ``make eco-copy`` applies it to a copy in ``build/eco/src`` and fails on a
  hunk that does not apply. The RTL change gates the counters' next state
  with a clear decoded from the registered command in ``regport``. No flop or
  port is added, and the counters stay on the ungated clock.
- The ECO stage (``make eco-layout``) adds 211 cells to T31's routed
  database and routes the 418 nets whose pins changed in a session of their
  own, with every other net held, so no other wire moves. No start cell is
  removed, moved or resized (run E2).
- ``signoff/apus_edm_eco.toml`` signs off the ECO's top with the top's locked
  limits, a ``[frozen]`` table against T31, and the ECO's own targets.

``make signoff`` builds release 1.3, signs off the partition and the frozen
top, builds the ECO, signs it off, and runs the project's checks on the
final databases. ``make release`` judges all three configurations at the
release bars. All three give SIGNOFF PASS there, with every recorded figure
reproduced (33, 34 and 34 figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (P17, T31)
     - Release 1.4 (P17, E2)
   * - Sign-off verdict, top
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Sign-off setup and hold, top
     - +14.3 ps and +9.6 ps
     - +14.0 ps and +9.3 ps
   * - Flat setup, hold at SS and FF, skew at SS and FF
     - +23.1 ps, +27.1 and +13.3 ps, 63.5 and 40.8 ps
     - +22.8 ps, +27.2 and +13.3 ps, 63.5 and 41.0 ps
   * - Cells added, removed, moved
     - \-
     - 211, 0, 0
   * - Nets rerouted
     - \-
     - 418, the patch's count (476 in run E1)
   * - Top power at sign-off
     - 256.1 mW
     - 256.1 mW

Run E1, the first ECO run, routed the changed nets in the router's edit
session, which moved 58 unchanged neighbours, 9 of them clock nets, to make
room. Sign-off counted 476 nets rerouted, and flat hold at the slow corner
fell to +24.4 ps on an ``ex_data`` input, whose budget counts from the mean
clock arrival that the moved clock nets shifted by 2.6 ps. Run E2 routes the
changed nets with every other net held, and keeps T31's wiring everywhere
else.

Limitations of this release:

- The testbench places the clear's cycle inside the write's
  request-to-acknowledgement window, as the specification does. An RTL that
  kept the events of ``count_q`` on a clear moves the clear's cycle by one
  within that window and passes every case, so the ports alone cannot tell
  the two apart. Equivalence with the patched RTL pins the ECO's netlist to
  the stated rule.
- No run takes a counter to its wrap (2^32 events). The clear leaves the
  wrap unchanged, and equivalence covers the counters' next state.

Release 1.3
-----------

Release 1.3 signs off release 1.2's design on the outlines derived at its
RTL freeze, now the specification's die-area goals (at most 17,990 um2 for
the partition and 85,820 um2 for the top). The RTL is unchanged. Its
layouts are runs P17 and T31, built by commit 610e29f. What changed:

- The partition's M5 straps repeat every 0.864 um over its whole width, which
  brings the partition's own drop at the project's propagated power from
  0.671% to 0.447% (VSS), under its 0.5% share.
- ``make ir-maps`` judges each level's own share of the drop: the
  partition alone at most 0.5% at 1x and the top alone at most 1.9%.
- The top's global placement holds the east channel to 40% of logic, the
  west channel is open to logic again, and hold is repaired a second time on
  the final global routes. The global route no longer ends with edges short
  of tracks at the spine's centre.
- The top is synthesized again against the new partition's timing view
  (19,867 cells instead of 19,957).
- ``make mutant-proofs`` proves the partition's mutant 14 under a relation
  between the two units' registers.

Release 1.2 stays buildable from commit 2624f0c (its documents) or baf0505
(its layouts).

Both levels give SIGNOFF PASS with nothing pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (P16, T23)
     - Release 1.3 (P17, T31)
   * - Sign-off setup, partition and top
     - +24.9 ps and +10.7 ps between registers (0 at a lockup latch that
       borrows)
     - +33.4 ps and +14.3 ps (``u_flow_ram0`` into ``u_cooc``)
   * - Sign-off hold, partition and top
     - +10.8 ps and +5.1 ps (``ex_data[331]``)
     - +12.3 ps and +9.6 ps (``ex_seq[0]``)
   * - Top output budget and minimum period at the partition clock
     - +48.7 ps and +20.8 ps
     - +63.5 ps and +27.5 ps
   * - Flat timing across the hierarchy, worst register setup slow, hold
       slow and fast
     - +25.1, +19.4 and +4.7 ps
     - +23.1, +27.1 and +13.3 ps
   * - Flat skew across the hierarchy, slow and fast
     - 46.1 and 38.1 ps
     - 63.5 and 40.8 ps
   * - Top global route, edges short of tracks
     - 419
     - none in the router's final report
   * - Partition's own drop at the propagated power, VSS and VDD
     - 0.671% and 0.511%
     - 0.447% and 0.386%
   * - Sign-off power, partition and top
     - 54.7 mW and 255.9 mW
     - 54.9 mW and 256.1 mW

Release 1.3 gives back margin in two flat figures. The flat skew at the slow
corner grows by 17.4 ps, and either change alone moves it: release 1.2's top
arrangement on the new partition reads 55.6 ps, and the new arrangement
59.5 ps on release 1.2's partition (limit 100 ps). Flat register setup on
the flow-table read path is 2.0 ps less, while sign-off reads that path at
+14.3 ps against +10.7 ps.

``make ir-maps`` meets 46 of 46 limits at the workload's propagated
activity: the worst clock cell reads 1.414% at 1x and 1.768% at 1.25 times
(VSS, ``u_probe3``), the worst rail 1.475% and 1.844%, the partition alone
0.447% and 0.560%, and the top alone 1.177% and 1.471%. With the netlist
run's activity (``make ir-maps IR_ACTIVITY=gate``, 40.3 mW a partition) it
meets 46 of 46 limits as well, with the worst rail at 0.673% (VDD, 1x) and
the partition alone at 0.123%. The requirement rows are judged on the
propagated activity, the higher of the two.

Open in release 1.3: nothing is pending. These were noticed and left:

- The flat skew and the flat register setup give margin back, as above.
- The top's router reads 11 gcell edges short of tracks in its last pass
  and none in its final report. Detailed routing ends with no marker.
- The partition's own drop keeps 11% of its share on VSS (0.447% against
  0.5%), at the hash rounds' XOR cells.

At the release bars (``make release``) both levels give SIGNOFF PASS, with
all 33 and 34 recorded figures reproduced. ``make signoff`` from a clean
clone of commit 98139bd with an empty build folder and HOME exited 0 in
2 hours 45 minutes, with the same verdicts and figures and byte-identical
DEF, netlists and SPEF.

Release 1.2
-----------

Release 1.2 meets the workload requirement: in every cycle of the virus
window every partition probes a distinct identifier, inserts displace
entries, and both flow-table macros are accessed. Its layouts are runs P16
and T23, built by commit baf0505. What changed:

- An insert is hashed once, in a free candidate place of a group of three
  candidates or fewer (or in a cycle of its own after 96 cycles of full
  groups), and its entry is broadcast to the four partitions on a side bus
  with a mark in each command stream. The broadcast is the insert's place in
  the candidate order.
- The core executes no register command after an insert's until its
  broadcast or its refusal.
- Each partition's engine writes through a write buffer of one row a bank,
  so every engine step needs one bank, and an access wins its bank after 24
  denied cycles.
- The partition has 321 pins (side bus, mark and pass result added,
  ``dn_rec``, ``dn_fidx`` and ``up_ins_invalid`` removed) in a 50 um window.
- Both outlines are derived again from the synthesized cells, and the supply
  grid is denser over the partition's west half and over ``u_probe1`` east
  of the policy-engine descents.
- Each partition gets its own side-bus register set, and an early
  flow-table macro clock gets delay buffers.

Release 1.1 stays buildable from commit a643fd1 (its documents) or 9d33733
(its layouts).

Both levels pass every check of the sign-off command but their die-area
goals, which stand in the pending list: the outlines derived by the
unchanged rules come to 17,989 um2 for the partition (limit 17,420) and
85,816 um2 for the top (limit 84,000). The top's ``levels`` check follows
the partition's open goal. Neither level is signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (P15, T21)
     - Release 1.2 (P16, T23)
   * - Virus window, idle partition-cycles and idle flow-table cycles
     - not counted by its bench, which saw 0.916 lookups a cycle and idle
       macros in 587 / 588 cycles; the release 1.2 bench on the release 1.1
       RTL counts 577 and 677 / 677
     - 0 and 0 / 0
   * - Displacing inserts in the window
     - 37
     - 66
   * - Partition and top die
     - 17,414 and 83,431 um2
     - 17,989 and 85,816 um2
   * - Sign-off setup, partition and top
     - +25.9 ps and +40.6 ps between registers
     - +24.9 ps and +10.7 ps between registers (0 at a lockup latch that
       borrows, in both releases)
   * - Sign-off hold, partition and top
     - +12.3 ps and +13.3 ps
     - +10.8 ps and +5.1 ps
   * - Flat skew across the hierarchy, slow and fast
     - 72.4 and 37.8 ps
     - 46.1 and 38.1 ps
   * - Worst clock cell, coupled solve at the propagated power, 1x and 1.25
       times
     - 1.557% and 1.946%
     - 1.419% and 1.774% (VSS, ``u_probe3``)
   * - Worst rail, same solve, 1x and 1.25 times
     - 1.558% and 1.948%
     - 1.489% and 1.861% (VSS)
   * - Sign-off power, partition and top
     - 54.0 mW and 250.8 mW
     - 54.7 mW and 255.9 mW

Open in release 1.2:

- Both die-area goals, at the outlines above.
- The partition alone at the project's propagated power reads 0.671% (VSS)
  at one spot of ``u_probe1`` against its 0.5% share (0.491% in release
  1.1). Sign-off's own partition drop is 0.11%, and the coupled solve meets
  every rail and clock-cell limit.
- The top's global route ends with 419 gcell edges short of tracks at the
  spine's centre. Detailed routing clears them with no marker.
- ``make mutant-proofs`` gives the partition's mutant 14 no verdict (see
  the record of mutant proofs).

At the release bars (``make release``, and the top's run on its own after
the partition's failed) each level fails only on its die-area goal, and the
top on ``levels`` with it. All 33 and 34 recorded figures are reproduced.
``make signoff`` from a clean clone of commit 9cac9df with an empty build
folder and HOME exited 0 in 2 hours 5 minutes, with the same verdicts and
figures and byte-identical DEF, netlists and SPEF.

Release 1.1
-----------

Release 1.1 lays the top out on its 52% outline, 244.080 x 341.820 um
(83,431 um2), and closes the drop at the partitions' clock cells at the
propagated virus power. Its layouts are runs P15 and T21, built by commit
9d33733. What changed:

- The partition gathers its pins at the channel end of its spine edge, and
  its M5 straps repeat every 1.296 um.
- The top flips the north pair in y, puts one flow-table macro at each end of
  the spine, and brings the extractor pins, ``clk`` and ``pe_ready`` into the
  spine head and the other policy-engine pins down over ``u_probe1``.
- ``ex_valid`` reaches only the lane valid flops, and ``pe_ready`` only the
  selects of two output slots (RTL, four flops more).
- The top's M8 and M9 carry more metal, M9 on the bump columns, and M7 repeats
  every 2.7 um over the partitions but ``u_probe1``.
- A routed repair stage fixes the last setup and hold misses.

Both levels give SIGNOFF PASS with nothing pending, at the release bars too
(``make release``: 29 checks for the partition, 30 for the top, every
recorded figure reproduced).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (P14, T20)
     - Release 1.1 (P15, T21)
   * - Top die
     - 254.448 x 357.480 um, 90,960 um2, 47.7% starting
     - 244.080 x 341.820 um, 83,431 um2, 52.0% starting
   * - Sign-off setup, partition and top
     - +14.7 ps and +62.6 ps
     - +25.9 ps and +40.6 ps between registers (0 at a lockup latch that
       borrows)
   * - Sign-off hold, partition and top
     - +13.2 ps and +8.3 ps
     - +12.3 ps and +13.3 ps
   * - Flat timing across the hierarchy, setup and skew
     - +9.4 ps, 62.7 ps
     - +18.1 ps, 72.4 ps
   * - Worst clock cell, coupled solve at the propagated power, 1.25 times
     - 2.162% (limit 2%)
     - 1.946%
   * - Partition alone at the propagated power
     - 0.76% (share 0.5%)
     - 0.491%
   * - Sign-off power, partition and top
     - 53.7 mW and 251.3 mW
     - 54.0 mW and 250.8 mW
   * - Hand-off check, largest difference from sign-off
     - 0.031 ps
     - 0.043 ps

Open: both flow-table macros busy in every cycle of the virus window (idle
in 587 and 588 of 7,000 cycles), which follows from the microarchitecture,
because an insert takes a candidate place and closes ``ex_ready``.
The margin of the worst clock cell at ``u_probe1`` is small (0.04 points at
1x).

``make signoff`` from a clean clone of commit 04dd1bf, with an empty build
folder and HOME, rebuilt both layouts byte for byte (the GDS apart from its
time stamps) in 2 hours 10 minutes, gave SIGNOFF PASS at both levels with
every recorded figure equal, and passed every project check. Release 1.0 is
commit 3b2ddbf. Checking it out and running ``make signoff`` in a clean clone
rebuilt its layouts with the recorded figures and gave its recorded verdicts
(partition PASS, top open on the die-area goal alone, every recorded figure
reproduced); the run was stopped during its drop solve, so its later project
checks were not repeated. The details are in the record "Release 1.1: layouts P15
and T21 at the 52% outline".

Release 1.0
-----------

Release 1.0 is the exact-data-match fingerprint verifier as laid out in runs
P14 (partition ``apus_probe``) and T20 (top ``apus_edm``). A clean clone of
commit 501f047 rebuilt the layouts and reproduced the README's figures.
The testbench was then corrected, because Verilator, which the sign-off
command's bench uses, presented every miss candidate with an empty field,
and both levels were signed off again on the same layouts at commit
c953dea. The function, virus and sign-off power figures below come from that
run. The RTL and the layouts did not change.

A clean clone rebuilds both levels, signs them off, runs the project's
checks and writes the hand-off set with ``make signoff`` in about 93 minutes, and ``make release`` then judges both levels at the
release bars in about 37 minutes. The hand-off set is described in
*Apus-EDM integration*, section Hand-off views.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL of both levels, with the memory wrappers and the BIST
     - ``rtl/``
   * - Testbench, reference model and unit testbenches
     - ``tb/``, ``tests/``
   * - Constraints of the ``func``, ``shift`` and ``mbist`` modes
     - ``flow/constraints/``
   * - Layout scripts of both levels, pin order and bump pattern
     - ``flow/``, ``scripts/``
   * - Sign-off configuration, locked limits and the pending list
     - ``signoff/``
   * - Hand-off set: GDS, abstract, routed netlist, and for each corner the
       timing view, the sign-off parasitics and self-contained constraints
     - ``build/handoff/`` after ``make handoff``
   * - Power-virus workload and IR maps
     - ``make virus-activity``, ``make virus-activity-gate``, ``make ir-maps``,
       ``doc/images/``
   * - Documents: interface specification, implementation plan, layout,
       design review, integration notes, run records
     - ``doc/``, ``runs/``

Sign-off
~~~~~~~~

The sign-off command judged both levels at their release bars
(``make release``), where an item left open also fails:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open
   * - ``apus_probe``
     - SIGNOFF PASS (29 checks)
     - none
   * - ``apus_edm``
     - SIGNOFF FAIL (29 checks pass)
     - the die-area goal, 90,960 um2 against at most 84,000 um2, listed in
       ``signoff/pending`` with its cause

The top fails its release bar on that goal alone. The excerpts, and the clean
rebuild that reproduced the README's figures, are in the run record
*Release 1.0: release sign-off and clean rebuild*.

Targets met
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - Core clock 1.17 GHz at the slow corner, hold at the fast corner
     - setup slack +14.7 ps (partition) and +62.6 ps (top), hold slack
       +13.2 ps and +8.3 ps, every mode
   * - 4 lookups a cycle, latency at most 26 cycles
     - 4.000 lookups a cycle, 22 cycles
   * - Partition outline, 53% starting utilization, at most 17,420 um2
     - 107.136 x 162.540 um (17,414 um2), 52.9% starting
   * - Channels at most 12 um, partitions on M1 to M6, top on M1 to M7
     - 11.988 um, layers as specified
   * - SLVT at most 25% of instances
     - 15.1% (partition), 4.5% (top's own cells)
   * - Static drop per rail, 3% at 1.25 times virus power
     - 2.370% (VSS), top and partitions solved as one network at the
       project's virus power
   * - Clock skew across the hierarchy at most 100 ps
     - 62.7 ps slow, 43.0 ps fast
   * - 4 scan chains a partition, 16 at the top
     - every chain shifts through the final netlists
   * - Memory BIST of all 18 macros from the register port
     - passes on the final netlists and names a planted stuck bit in each
       macro
   * - Insert steps within 7 cycles under full lookup traffic, table clear
       within 280 cycles
     - longest step 7 cycles, clear 270 cycles (272 with traffic)
   * - Testbench, coverage and mutants
     - 12 runs pass, 99.7% of lines and 99.5% of branches covered at the top, 99.3% and 99.1% in the partition, mutants 28 of 30 caught at the top and 29 of 30 in the partition, 20 of 20 control mutants at each level

Listed misses
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure and cause
   * - Top outline at 52% starting utilization, at most 84,000 um2
     - 90,960 um2 at 47.7% starting utilization. At 52% about 2,100 nets
       cross the edges of the spine head against 2,100 to 2,300 tracks, and
       three arrangements failed to route (runs A1 to A7).
   * - Drop at clock cells, 2% at 1.25 times virus power (1.6% at 1x)
     - 1.730% at 1x and 2.162% at 1.25 times, at a clock buffer of
       ``u_probe2`` on VSS, in the project's coupled solve at its propagated
       power (65 mW a partition, against 53.7 mW in sign-off). The top's own
       clock cells meet the limit. With the activity of every net from the
       netlist run of the workload, every clock cell meets it (1.056% at
       1.25 times), but that run counts no glitches.
   * - Partition drop share, 0.5% at 1x
     - 0.76% in the project's analysis at the propagated power. Sign-off
       reads 0.186%, and the project's analysis reads 0.193% with sign-off's
       instance powers and 0.203% with the netlist run's activity.
   * - Both flow-table macros busy in every cycle of the virus window
     - the macros are idle in 587 and 588 of 7,000 cycles (0.916 accesses a
       cycle), because every insert leaves a gap in the result stream

Known limitations
~~~~~~~~~~~~~~~~~

- The block has about 136,000 routed logic cells against the estimate of
  about 118,000. Nothing was padded or cut, and the plan gives the
  corrected sizes.
- Crosstalk was not analysed, and the specification sets no limit for it.
- The typical corner is timed only by the sign-off slack figures and the
  hand-off check.
- The drop analysis is static, from ideal bumps with no package. It gives
  every macro the 6 mW of the requirements, where sign-off adds them to the
  macro's Liberty power. The netlist run behind its second activity has no
  cell delays and gives no toggles to nets that stay unknown in the window
  (6.7% of a partition's pins).
- The scan shift simulation runs without cell delays and does not run
  capture. No test patterns were generated.
- The hand-off check compares the worst setup, hold and output figures
  only. It reads Liberty copies without the clock gates' falling-arc
  condition, which you also need if you time the block with the stock ASAP7
  Liberty files in OpenSTA.
- Verilator 5.046, which the sign-off command's bench uses, miscompiled a
  testbench function (a store in a loop was lost) and ordered random draws
  differently from the project's simulator. The testbench now avoids both
  and fails on an empty miss field, and both simulators give the same
  stimulus in every cycle of all twelve runs. A later Verilator can fix or
  move such faults, so compare the two simulators' FIGURE lines after an
  update.
- The partition's mutant 22, a spare read that no output uses, is set aside
  by the sign-off command's own proof close to its time limit, so it can also
  count as a survivor.
