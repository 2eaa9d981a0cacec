Apus-EDM implementation plan
============================

Apus-EDM is built as two levels: the probe partition ``apus_probe``, hardened
once and placed four times (``u_probe0`` north-west, ``u_probe1`` north-east,
``u_probe2`` south-west, ``u_probe3`` south-east), and the top ``apus_edm``.
The behaviour seen at the ports is given in the interface specification. This
document gives the structure behind it.

Shared definitions
------------------

``rtl/common/apus_pkg.sv`` holds every size, encoding and register address,
and ``REORDER_DEPTH``. The partition takes its result credit count
(``RESULT_CREDITS = REORDER_DEPTH / 4``) from there, so the top instantiates
it with no parameter override.

Partition interface
-------------------

Every ``dn_`` port is driven by a register at the top, and every ``up_`` port
by a register in the partition. The receiving side registers what it takes
before any logic of its own, with the exception of ``dn_res_credit``, which
goes straight into the result credit counter.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - Core clock and the top's synchronized core reset (active low,
       synchronous).
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - Scan. ``scan_en`` is the clock gates' test enable. ``scan_out`` is
       tied low in the RTL and stitched after synthesis.
   * - ``dn_valid``, ``dn_kind``
     - 1, 3
     - One command a cycle: lookup, hash pass, flow clear, key word, policy
       word, marker slot (``CMD_*`` in the package).
   * - ``dn_mark``
     - 1
     - The command is the one this partition receives in a broadcast cycle.
   * - ``dn_data``
     - 128
     - Field bytes (lookup, hash pass), or the value in bits [31:0] (key,
       policy).
   * - ``dn_type``
     - 4
     - Field type; the policy index for a policy word; bits [1:0] select the
       key word.
   * - ``dn_flow``, ``dn_seq``
     - 9, 16
     - Carried with a lookup or flow clear and returned with its result.
   * - ``dn_ins_valid``
     - 1
     - Broadcast of a hashed insert entry, in the same cycle as a marked
       command in every partition.
   * - ``dn_ins_fp``, ``dn_ins_b1``
     - 40, 10
     - Fingerprint and first bucket of the entry.
   * - ``dn_ins_rec``, ``dn_ins_fidx``
     - 20, 3
     - Record ID and field index of the entry.
   * - ``dn_res_credit``
     - 1
     - One result credit returned by the reorder window.
   * - ``dn_bist_start``, ``dn_clear_start``
     - 1, 1
     - One-cycle pulses, sent only while ``up_idle`` is high.
   * - ``up_cmd_credit``
     - 1
     - One command left the command queue.
   * - ``up_valid``, ``up_flow_clear``, ``up_pass``
     - 1, 1, 1
     - One result a cycle, sent only against a result credit. A flow clear
       comes back as a result with ``up_flow_clear`` set, a hash pass with
       ``up_pass`` set.
   * - ``up_status``, ``up_rec``, ``up_fidx``
     - 2, 20, 3
     - Lookup outcome. For a hash pass, status 0 for an invalid field and 1
       otherwise, ``up_rec`` the fingerprint's bits [19:0] and ``up_fidx[0]``
       bit 9 of the first bucket.
   * - ``up_flow``, ``up_seq``, ``up_type``
     - 9, 16, 4
     - As received with the command. For a hash pass, bits [8:0] of the
       first bucket, and the fingerprint's bits [35:20] and [39:36].
   * - ``up_idle``
     - 1
     - No command, result, held entry or insert is anywhere in the
       partition, the write buffer is empty, and no clear or BIST runs.
   * - ``up_ins_done``, ``up_ins_refused``
     - 1 each
     - One pulse for each broadcast entry's outcome: stored or replaced, or
       refused for a full stash.
   * - ``up_stash_used``
     - 4
     - Stash entries in use.
   * - ``up_bist_busy``, ``up_bist_fail``
     - 1, 4
     - High from the cycle after ``dn_bist_start`` until March C- and the
       clear that follows it have finished. The fail bits, one a bank, hold
       from then until the next start.
   * - ``up_clear_busy``
     - 1
     - High during reset and during a clear of the banks, the stash and the
       carried entry. A clear starts when reset ends and on
       ``dn_clear_start``.

The command queue holds 8 entries, and the top keeps one credit counter for
each partition, starting at 8. The partition holds ``RESULT_CREDITS`` result
credits.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Stages
     - Job
   * - ``cmd_queue``
     - 1
     - 8-entry queue. A key or policy word waits at the head until
       ``normalize`` and ``hash`` are empty, and is then written into
       ``probe_cfg``, so every field in flight uses one value throughout.
   * - ``normalize``
     - 3
     - Separator and padding removal, case folding, right alignment, and the
       character-set, length and check-digit tests. Their last reductions may
       finish in the first hash stages, since the outcome is needed only at
       ``issue``.
   * - ``hash``
     - 8
     - One round a stage, at most two dependent 32-bit additions.
   * - ``issue``
     - 1
     - Bank scheduler. A lookup or hash pass reads both its buckets at once.
       The marked command hands the held entry to ``displace``. A flow clear
       and a marker slot pass.
   * - banks
     - 1
     - Four ``sram_256x128`` wrappers. The stash, the carried entry and the
       write buffer are compared with the lookup in this cycle, as they are
       at the bank read edge.
   * - ``compare``
     - 1
     - Fingerprint compare against the four entries of both buckets, merged
       with the stash, carried-entry and write-buffer results.
   * - ``result_out``
     - 1
     - 4-entry output queue and the ``up_`` result register. A hash pass
       returns its fingerprint and first bucket.

From the ``dn_`` register at the top to the ``up_`` register is 16 cycles. A
stall stops only the stages ahead of ``issue``. The stages after it always
move, and ``issue`` holds back whenever the output queue could not take what
is in flight.

The mark travels with its command through ``cmd_queue``, ``normalize`` and
``hash``. The held entry is registered from ``dn_ins_*`` in the broadcast
cycle and becomes the engine's carried entry when the marked command leaves
``issue``, so that command and every later one compare against it and every
earlier one does not. The top broadcasts only with every engine idle, so the
engine never refuses a held entry for being busy and no lookup waits in
``issue`` for an insert. With the stash full, ``issue`` holds the marked
command until the engine's first decision, because only then is it known
whether the entry is stored or refused.

The engine (``displace``) runs the insert algorithm one bank access at a
time. The first decision reads ``b2`` and then ``b1``, and reads ``b2``
again when the entry goes there. Each kick reads the victim's other bucket.
Every decided row goes into the write buffer of its bank, one row for each
bank, changed or not, so the buffer's clock gate is enabled from registers
alone. The buffer writes its bank in a cycle in
which no lookup reads that bank, and a step whose bank's buffer still holds
another row first waits for that write. A lookup and the engine take a
buffered row in place of the bank's row, because the bank is stale until the
write. Lookups win the banks. An access denied 24 cycles in a row
(``STARVE_LIMIT``) wins its bank in the next cycle, while ``issue`` holds.
A given bank is free of random lookups in half of all cycles, since
``alt()`` never leaves a field's two buckets in one bank, so an access
starves with a chance of 2^-24. No engine decision depends on which cycle an
access was granted, so the four copies stay equal.

A lookup compares the stash, the carried entry and the write buffer in the
bank cycle, with their values just after its read edge, and the four bucket
entries from the macro outputs in the compare cycle. A match on the carried
entry wins over the others, because during a replace the old entry is still
in its bucket while the carried entry holds the new record. A buffered row
wins over the macro output of its bucket.

The kick step is the critical loop: from the macro output through the free
slot search and the victim select to ``alt()`` of the victim and the next
bank address, in one cycle. The write buffer feeds the loop through a row
select that is registered in the cycle before, so the loop gains no
compare. ``alt()`` is
taken from the macro output directly, the victim mux comes last, and the
test select of the memory wrapper is the last mux before the macro.

Top pipeline
------------

From the edge that accepts a candidate at ``ex_``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - ``ex_ingress`` lane registers (a skid buffer of one group behind them)
   * - 1
     - ``dispatch`` register: each candidate gets partition ``k mod 4``,
       where ``k`` counts candidates, hash passes and flow clears
   * - 2
     - spine register, driving ``dn_``
   * - 3 to 18
     - partition
   * - 19
     - reorder window entry
   * - 20
     - retire group and flow-table read
   * - 21
     - flow-table write and the result registers of ``cooc``
   * - 22
     - ``pe_egress`` output slots, two groups behind a registered select,
       each with its ``pe_match`` formed against ``THRESHOLD`` until the slot
       is presented

The result is presented after edge 22, a latency of 22 cycles against the
limit of 26.

The result credit loop is 4 cycles: ``up_`` loads at edge 0, the window entry
at edge 1, retire pops it and loads ``dn_res_credit`` at edge 2, the
partition's counter counts it at edge 3, and the next send loads at edge 4.
With ``REORDER_DEPTH`` at 16 each partition has 4 credits, which is exactly
full rate.

Key and policy words go to all four partitions in the same cycle, so
dispatch sends one only when every partition has a command credit. Flow
clears take one candidate place. Register commands win over extractor groups
when both are ready.

An insert is sent as a hash pass to one partition. ``dispatch`` puts a
waiting pass into the free place of a group of three candidates or fewer,
so that group still fills four partitions and the retire phase of the
candidates does not move. After ``PASS_WAIT`` (96) cycles with only full
groups, the pass takes a dispatch cycle of its own. The pass's result retires
in its place but goes to the insert register in ``regport`` instead of
``cooc`` and ``pe_egress``. With the insert register full and the outcome
pulses of the last broadcast back from all four partitions, the top sends the
entry on ``dn_ins_*`` and marks the command of every partition in that
dispatch cycle, sending a marker slot to a partition with none. After an
``INS_GO`` the core executes no further register command until the broadcast
or the pass's refusal, so a later key, policy, threshold or flow-clear write
can never overtake the insert.

Resets
------

``rst_n`` and ``rst_rp_n`` each pass a two-flop synchronizer in their own
domain and in the other one. The ``clk_rp`` side closes the register port
while it sees either reset. The core closes ``ex_ready`` as soon as its
synchronizer shows ``rst_n`` low, and enters its internal reset only once the
``clk_rp`` side reports, through a synchronizer, that it has seen ``rst_n``
low. A flag that only said "closed" was not enough, because one left over
from an ``rst_rp_n`` let the core enter reset while the port still
acknowledged. The internal reset drives every core unit and the partitions'
``rst_n``, and ends when the synchronized ``rst_n`` is high again.

The command FIFO is emptied by a flush handshake rather than by resetting
each pointer from its own synchronizer. The ``clk_rp`` side raises a flush
request and clears its write pointer only after the core has acknowledged
it, and the core clears its read pointer when it sees the request. A core
reset counts as a flush. Neither side therefore reads a pointer of the
other that is about to be reset, at any ratio of the two clocks. The core
reads the FIFO again only after the port has answered the reset with a
flush, and the port reopens only after the core's clear has finished.

The core executes one FIFO entry at a time, and only when no command waits
for dispatch, which makes a read a fence. After a BIST or clear request it
executes nothing until ``mem_clear`` has closed the block.

The minimum reset length of 8 ``clk_rp`` cycles covers both synchronizers
and the closing handshake while ``clk`` is not much slower than ``clk_rp``.
The unit bench checks it at clock ratios from 855/9100 ps to 2000/2300 ps.

Size
----

Synthesis of the full RTL (with ``REORDER_DEPTH`` at 16, the least that gives
full rate, and the partition's registered reset of run P7) gives these
counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Clock gates
   * - ``apus_probe``, each copy
     - 26,000
     - 21,216
     - 4,992
     - 55
   * - ``apus_edm``, own cells
     - 14,000
     - 19,387
     - 6,919
     - 64
   * - All levels
     - 118,000
     - 104,251
     -
     -

The depth can only grow from 16, and each 4 entries add about 230 registers
at the top, so 16 comes nearest the planned size. The partition is smaller
than planned because the stash and the queues are small and the hash is one
round a stage. The top is larger than planned because the 636-bit extractor
group is held in three registers (lane register, skid buffer and dispatch)
before the spine registers, and the register port holds a read-back copy of
the 16 policy words, the counters and an 8-entry command FIFO (1,521
registers). The planned sizes are corrected to these figures. Placement adds
the scan enable trees, port buffers and repair buffers, which gave 26,461
placed cells a partition and 26,092 at the top, 131,936 over all levels in run
T7. The clock trees and hold repair will add more.

Floorplan
---------

Utilization is counted as starting utilization: the synthesized standard
cells of all levels, with flops at the size of their scan flops, plus the
macros, over the die. The floorplan stage of each level sums it from the
netlist, and the floorplan check judges it (52% for the top, 53% for the
partition, within half a point) and reports the placed figure beside it.

A partition holds its cells (3,602 um2) and its four banks (4 x 1,404.5 um2)
at 53%, which gives 107.136 x 162.540 um (52.9%). That outline is frozen, and
the partition's floorplan stops if its cells no longer come to 53% of it.

The top's starting area is 43,419 um2: four partitions at 9,220 um2, 3,730
um2 of top cells and two flow-table macros of 1,404.5 um2. At 52% and 1.4:1
the die is 244.080 x 341.820 um (83,431 um2, 52.04%). The partitions leave a spine of
25.808 um between their halos and 16.740 um for the channel and the band.
The top's floorplan script derives this outline and stops when the spine,
channel or band falls outside its bounds (spine at least 24 um, channel at
most 12 um, band at least 4 um).

Three first arrangements of that outline brought every north pin into the
spine through its head and did not route (runs A1 to A7). The top is laid
out on the 52% outline with the north traffic entering the spine at its
centre (runs B1 to B9, laid out as run T21). The channel takes the 12 um
that the requirements allow, less the step that puts the flipped pair on the
M6 track grid, and the band takes the rest:

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
   * - Width
     - 107.136 (partition) + 2 (halo) + 25.808 (spine) + 2 (halo) + 107.136 (partition) = 244.080 um
   * - Height
     - 162.540 (partition) + 11.976 (channel) + 162.540 (partition) + 4.764 (north band) = 341.820 um

Every partition pin stands on M6 in the 48 um of its spine edge nearest the
channel. One abstract serves all four copies, so the south pair is placed R0
(west) and MY (east), and the north pair is flipped in y, MX (west) and R180
(east). The north pair's origin lies at 174.516 um, where its pins fall on
the top's M6 tracks. All four copies then face the centre of the spine, where
``ex_ingress``, ``dispatch``, ``reorder`` and ``pe_egress`` stand level with
the channel. One flow-table macro stands at each end of the spine, pins
facing west, so that the spine is free at full width from 88 to 249 um.

The 894 north pins (every ``ex_`` and ``pe_`` port and ``clk``) are split by
the tracks that each way down has, in the order of the pin-order file
``flow/pins/north_order.txt``:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Place
     - Way down
   * - first extractor pins
     - 268
     - over ``u_probe0``, on every second M7 track at least 0.3 um from a strap
     - M7 over the partition to the channel, then east along its west half
   * - head block
     - 370 (the last extractor pins, ``clk`` on the slot nearest the centre,
       ``pe_ready``)
     - over the spine head, on every second free M5 and M7 track
     - past the north macro to the centre of the spine
   * - policy-engine pins
     - 256
     - over ``u_probe1``, as over ``u_probe0``
     - M7 to the channel, then west along its east half

The register port, ``clk_rp``, ``rst_rp_n``, ``rst_n`` and the test pins
stand on M4 on the west edge at the channel's mouth, and the register port's
logic in the first 40 um of the channel. Each north pin's buffer stands under
its way down: in the channel for the pins over the partitions, in the first
row below the north macro for the head block. The north outputs get a
BUFx12f of their own there, because no cell can stand under the 167 um
descent. The spine beside the north macro and the band hold no cells, and
the rest of the west half of the channel takes only these buffers and repair
cells (a soft blockage), since logic there took the tracks that the first
extractor pins and the register port need.

Inside a partition the banks stand along the south edge in two facing pairs
(MY and R0), each pair sharing a 9.3 um pin channel that holds the bank
registers, with ``issue``, ``compare`` and ``displace`` between and above the
pairs.

Clocks and test
---------------

``clk`` enters at the centre of the north pin block. Each partition builds its
own tree from its pin, and gives each bank a clock buffer of its own, driven
two levels above its nearest leaf, because a bank hung on a leaf came 100 ps
late and one level up still missed its 50 ps hold at the fast corner. The
top's tree drives its registers and the two flow-table macros, whose clock
pins are fed from higher in the tree where the nearest leaf would make them
late. The four partition clock pins are brought to one arrival, two buffers
after the latest, which holds the skew across the hierarchy to 72.4 ps at the
slow corner and 37.8 ps at the fast one (run T21, flat timing of both levels).
``clk_rp`` passes a chain of delay buffers after its pin (5 in run T21), which
brings the register-port flops to the latency of ``clk`` (499.6 against
508.9 ps), so that the scan shift between the two domains holds without
thousands of hold buffers.

Scan flops replace every flop after the floorplan. ``scan_en`` gets a tree
built by location after global placement, three levels at a fanout of 16, and
the partitions' ``scan_en`` pins hang on the top's port net. The partition
has four chains from ``scan_in[c]`` to ``scan_out[c]``. The top has 16
chains: chain ``c`` enters at ``scan_in[c]``, runs through chain ``c mod 4``
of partition ``c div 4``, and then through a segment of top flops to
``scan_out[c]``. The 490 ``clk_rp`` flops of the register port close chain 0,
behind a DLLx1 lockup latch on ``clk``, and a second DLLx1 on ``clk_rp``
follows them ahead of ``scan_out[0]``. A synchronizer's second stage always
follows its first, so no chain ends on a first stage. Clock gates are ICG
cells behind the ``clock_gate`` wrapper, with ``scan_en`` as their test
enable.

The first plan put the top segment ahead of the partition. That leaves the
partitions' ``scan_in`` pins driven by top flops rather than by the
``scan_in`` ports as in the RTL, and the sign-off equivalence checks failed on
those 16 block inputs (run T17). With the partition first, the only rewired
ports are the top's ``scan_out``, which the checks leave out as inserted
ports.

Partition port budgets
----------------------

Every ``dn_`` path runs from a spine register of the top to a register in the
partition, and every ``up_`` path from the partition's result register to a
reorder window register, each in one cycle of 854.7 ps. The budgets count from
the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Path
     - Top side
     - Partition side
     - Budget outside the partition
   * - ``dn_*``, ``rst_n``
     - clock to output 85 ps, up to 110 um of wire 90 ps, skew 30 ps
     - port buffer and 30 um 60 ps, setup and uncertainty 55 ps,
       ``dn_res_credit`` logic 160 ps
     - 385 ps (45%)
   * - ``up_*``
     - up to 380 um from a south partition to the window 305 ps, setup and
       uncertainty 55 ps, skew 30 ps
     - clock to output 85 ps, 60 um and the port buffer 75 ps
     - 555 ps (65%)
   * - ``scan_en``
     - the top's 170 ps input budget and about 270 ps to reach four
       partitions
     -
     - 450 ps
   * - ``scan_in``, ``scan_out``
     -
     -
     - 170 ps, 2,000 ps in shift

The spare time of each pair is split evenly between the levels. If the reorder
window moves away from the spine head, or a partition grows past about 200 um
along the spine, the ``up_`` budget must be derived again.

Power
-----

The drop limit at power-virus power is 0.5% inside the partition and 1.9% at
the top, which add to 2.4% (3% at 1.25 times), and 1.6% at clock buffers and
gates summed over both levels. The partition grid uses M1 and M2 rails, M5
straps of 0.12 um every 2.16 um and M6 straps of 0.288 um every 5.4 um, which
are its supply pins and are symmetric about its centre line, so the mirrored
copies land on the same top straps. The top adds M7 straps over the
partitions and M8 and M9 straps of 1.6 um every 5 um, fed at VDD and VSS
bumps that alternate on a 50 um grid. The early drop estimate on the placed
floorplans is given in the run records.

Model checking
--------------

The ordering rules of the fingerprint table are checked with two Murphi
models in ``model/``, which you run with ``make model`` (Rumur, outside CI).
It prints each model's verdict, state count and run time. ``make
model-faults`` builds broken copies of both models, each with one refuted
rule put back through the model's ``FAULT`` constant, and passes only when
every copy fails on the property named for it in ``model/model.mk``.

The message model contains the register port and core of the top, dispatch,
retire and two partitions of release 1.2. Commands, results, credits and
outcome pulses are separate messages that can arrive in any order, and each
partition takes commands off its queue at its own pace, so the front stages
of the two partitions stall independently. An insert takes one candidate
place as a hash pass, and its result retires into the insert register. Once
both partitions have pulsed the outcome of the last insert, the top
broadcasts the entry, marks the lookups sent in that cycle and gives a
marker slot to every partition without one. The core executes no register
command and acknowledges no read between an insert and its broadcast. The
model checks these properties:

- Every result retires exactly once, in dispatch order.
- Every lookup has seen the inserts, policy writes and flow clears of one
  prefix of the register commands in the order taken. Its prefix is never
  shorter than that of an earlier lookup, never includes a command taken
  after the lookup was dispatched, and includes every command taken before
  a read that was acknowledged before the lookup was dispatched.
- A pass is normalized under exactly the policy words ahead of its insert.
- No credit count leaves its range, a partition holds at most one entry,
  and an entry is held only while its engine is idle.
- Every state can still deliver everything (no deadlock).

Cover points fail the run unless a lookup is issued before its partition's
mark while the other partition has passed its own, and one after it while
the other has not, a partition has no lookup in the broadcast cycle, a
policy write and a flow clear directly follow an insert, and a pass is
refused for an invalid field.

It has 2 command and 2 result credits a partition, 3 lookups and 2 register
commands of any kind (insert, insert with an invalid field, policy write,
flow clear and read). It leaves out key words (sent like policy words),
threshold writes, BIST, clears, resets, the clock crossing of the register
port, 4-lane groups, the pass's placement rule and fallback wait, and the
table itself, since the pipeline model checks it.

The pipeline model contains one partition from ``issue`` on, cycle by cycle,
with the displacement engine, the stash and a write buffer of one row for
each bank. A marked lookup or marker slot brings the insert's held entry,
and the insert algorithm is then run on a copy of the table. The engine
reads the two buckets of the first decision one at a time, and every step
reads at most one bank. Lookups keep their banks, and a step denied
``STARVE_LIMIT`` cycles in a row wins its banks while ``issue`` holds. With
a full stash, ``issue`` holds the marked slot until the first decision. A
table clear can start whenever ``up_idle`` would be high. The model checks
these properties:

- Every lookup gives the outcome of the copy at its place, so the insert
  acts as if applied at the mark, and a refused entry is never seen.
- Whenever the engine is idle, the table seen through the write buffers
  equals the copy, also after a clear. The copy does not depend on the
  lookups, so the replicas stay equal whatever traffic each partition
  carries.
- The engine takes a step at most ``STARVE_LIMIT`` cycles after its last
  one, so every insert finishes.

The model has 3 banks, one of them with two rows, so that a step can find
the buffer of its bank holding another row. Buckets have one slot, the stash
one entry, the kick limit is 2 and ``STARVE_LIMIT`` is 2. Five keys over
the 4 buckets let the stash fill, an insert be refused and both rows of bank
0 be used. Only a lookup of the inserted key is marked, because a marked lookup
of another key acts as that lookup followed by a marker slot. Cover points
fail the run unless every required case is reached: a marked lookup, a
marker slot, a refusal with the marked slot held, a lookup of a row whose
bank copy is stale, a forced step, a write-back for a step, an entry stashed
at the kick limit and a clear. The model leaves out normalization, hashing
and the pass (a pass reads its banks as a lookup does), flow clears, buckets
of two slots (so the slot choice is not exercised), BIST, resets, the
clear's 256 cycles (it takes one step) and the macro output data. It cannot
see a step that decides on a macro output that a lookup has read over
since, so the engine is taken to keep each row it reads. The output queue
is left out because a hold of ``issue`` behind it is, to the table, the same
as a marker slot followed by empty cycles.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Verdict
   * - messages
     - 7,578,770
     - 39,853,691
     - 150 s
     - pass
   * - pipeline
     - 4,118,212
     - 27,051,619
     - 71 s
     - pass

Two runs of each took 134 and 150 s (messages) and 71 and 86 s (pipeline).
Most of the message model's time is its liveness pass. Each model must
finish inside the five minutes that ``make model`` allows it
(``MODEL_TIMEOUT``). The pipeline model with marked lookups of every key had
10,288,804 states and took 227 to 302 s, so it was cut as above. A broken
copy fails within 12 s, except the message model without marker slots,
whose failure shows only in the liveness pass (155 to 223 s in three runs),
so broken copies are given ten minutes (``MODEL_FAULT_TIMEOUT``):

.. list-table::
   :header-rows: 1

   * - Model
     - ``FAULT``
     - Rule put back
     - Fails on
   * - messages
     - 1
     - The core goes on with register commands once the pass is dispatched
     - lookup saw register commands out of their order
   * - messages
     - 2
     - A read is acknowledged before the insert's broadcast
     - lookup saw register commands out of their order
   * - messages
     - 3
     - No marker slots (a partition carries the mark on its next slot)
     - liveness "all delivered"
   * - pipeline
     - 1
     - The held entry is carried from the edge that brings the marked slot
       into ``issue``
     - lookup hit differs from the specification
   * - pipeline
     - 2
     - No hold of the marked slot on a full stash
     - lookup hit differs from the specification
   * - pipeline
     - 3
     - Lookups compare the write buffers like the stash and keep the bank
       row
     - lookup record differs from the specification
   * - pipeline
     - 4
     - A step waits outside the starvation count for its buffer to be
       written back
     - engine makes no progress
   * - pipeline
     - 5
     - ``up_idle`` ignores the write buffers, and a clear leaves them
     - invariant "idle table matches the specification"

The release 1.1 models led to these rules:

- The stash and the carried entry are compared with their values just after
  the lookup's read edge. Compared in the compare cycle instead, a lookup
  issued just before an insert hit that insert.
- A match on the carried entry wins over the stash and the buckets. With the
  bucket first, a lookup after a replace returned the old record.
- A granted re-read does not clear the denial count. With the plan's first
  rule the engine could alternate a forced re-read and a denied decide step
  forever.
- Inserts, key words and policy words go to every partition in one cycle,
  and only when every partition has a command credit. Sent on separate
  credits, a candidate dispatched in between saw the insert in one partition
  only.

A fifth rule, that ``issue`` reads both buckets of an insert in its entry
cycle, is replaced in release 1.2 by the hold of the marked slot on a full
stash. The release 1.2 models found three faults in the plan's mechanism.
Each rule below fixes one of them, and each trace is to be a directed case in
the testbench. The model's buckets are A (bank 0, row 0), B (bank 1), C
(bank 2) and D (bank 0, row 1), and each key is given with its first and
second bucket.

- The held entry becomes the carried entry at the edge that ends the marked
  slot's first cycle in ``issue``, whether or not the slot leaves ``issue``
  there. Loaded at the edge that brings the marked slot into ``issue``, it
  was seen by the lookup that left ``issue`` at that edge, one place before
  the mark. Case: with no fingerprint F in the table, a lookup of F directly
  followed by the marked slot of an insert of F must miss.
- A lookup compares each of its buckets against the write buffer of that
  bucket's bank in its bank cycle, with the buffer's value just after its
  read edge. When the buffer holds the bucket's row, the buffered row takes
  the place of the macro output. Compared like the stash, with the bank row
  kept, the stale bank row won. Case: X (A, B) is stored in A with record 0
  and then replaced with record 1, and a lookup of X in every cycle keeps
  bank 0 busy, so its buffer holds row A with record 1 while bank 0 still
  holds record 0. An insert of Y (A, B) with B full kicks X out of A into B.
  A lookup of X must return record 1, where the broken rule returned record
  0 from bank 0. A kick followed by a replace fails the same way: V (C, D)
  kicked out of C into D by an insert of W (C, B), bank 2 kept busy, and V's
  record then replaced in D.
- A step that must put a row into the buffer of a bank that holds another
  row writes that row back in the same cycle. The step then needs that bank
  as well as the one it reads, is denied while a lookup reads either of
  them, and wins both at ``STARVE_LIMIT``, so a step still takes at most
  ``STARVE_LIMIT`` + 1 cycles. Waiting for a cycle with no lookup on the
  bank, outside the count, the engine stood as long as lookups read that
  bank. Case: an insert of X (A, B) leaves row A in bank 0's buffer, and
  a lookup of X in every cycle keeps it there. An insert of E (C, D) with C
  full places E in D, in the same bank, and reads no bank, so it was never
  denied and never forced. With the lookups going on, its first
  decision must be taken within ``STARVE_LIMIT`` + 1 cycles of the read of
  its second bucket.

The models also confirm the plan's own rules by their broken copies: the
hold of the marked slot on a full stash (the lookup marked for a refused
insert hit it, as in review finding R24), the core holding register
commands until the broadcast (R26), reads acknowledged only after it, and
marker slots, without which a partition that gets no further command never
starts its insert and the next broadcast waits forever.

The models take these decisions where the plan is silent, and the partition
must follow them:

- A buffer writes its row back in every cycle in which neither a lookup nor
  the engine uses its bank.
- A step that reads a row held in the buffer takes it from the buffer and
  needs no bank for it.
- A step that is denied keeps the row it read in a register, or reads it
  again under the same denial count, because a macro's output holds only in
  the cycle after its access.
- The hold of the marked slot ends with the first decision. With a full
  stash that decision always ends the insert.
- An insert has at most 19 steps (two reads, the first decision, 15 further
  kicks and the placement), each taking at most ``STARVE_LIMIT`` + 1 = 25
  cycles, so an insert finishes within 475 cycles of its mark under any
  traffic.

- ``up_idle`` stays low while a write buffer holds a row, so that no row is
  written back over a cleared bank. Without it a clear that started in the
  cycle after an insert had placed its entry left that row in the buffer
  (``FAULT`` 5). With no lookup left to hold the bank, the buffer is written
  back one cycle after ``up_idle`` would otherwise rise, before the top's
  clear can arrive, so this rule guards against a later change rather than
  a trace of the plan's own timing.

RTL freeze
----------

The RTL is frozen at the commit that keeps ``ex_valid`` out of the skid
buffer's clock gate, the last change that a report called for (flat timing
of run T19). From here on, an RTL change needs a reason from a report, a
review finding or a failing test, and is named in its commit.
One change has followed: the reorder window's full-queue assertion was
restored behind a simulation-only flag that the first reset sets, and the
synthesized netlist stayed byte-identical. A second one followed the timing of
the smaller top outline, where the north pins stand far from the spine's logic.
``ex_valid`` now reaches only the lane valid flops of ``ex_ingress``, and
``pe_ready`` only the output slot selects and one flag of ``pe_egress``.

Release 1.2 changes the function of the frozen RTL, because the workload
check failed on release 1.1: its partitions took 0.916 lookups a cycle and
the flow-table macros were idle in 587 and 588 of 7,000 cycles (``make
virus-requirements``, 3 of 7 conditions met). An insert that waited in
``issue`` for the engine stopped the lookups behind it, an insert took a
place in every partition, and a kick step that needed two given banks held
``issue`` in most steps. Inserts now take a hash pass in one free place and
a broadcast, and the engine a write buffer (see Partition pipeline and Top
pipeline). The table, its algorithm and the ordering rules are unchanged.

The top's side bus got one register set for each partition after the first
layout of the change (setup -307.6 ps from one shared set to ``u_probe2``).

At this RTL freeze both outlines are derived again from the synthesized cells
by the rules of the Floorplan section (runs P16 and T23):

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
     - Starting utilization
     - Placed utilization
   * - ``apus_probe``
     - 108.864 um
     - 165.240 um
     - 17,989 um2
     - 52.8% (target 53%)
     - 54.1%
   * - ``apus_edm``
     - 247.536 um
     - 346.680 um
     - 85,816 um2
     - 52.0% (target 52%)
     - 53.5%

The partition's cells at scan size grew by 275 um2 with the write buffer and
the side bus, and the top's outline follows the larger partitions. The top is
one row pair taller than the derived 52% die, so that the north band keeps
4 um. The locked limits hold the die area as a goal: at most 17,420 um2 for
the partition and at most 84,000 um2 for the top. Both goals stand in the
pending list with these outlines. Release 1.1's outlines (107.136 x 162.540 um
and 244.080 x 341.820 um, runs P15 and T21) met them. The first-pass top of
runs T7 to T20 (254.448 x 357.480 um, 90,960 um2, 47.7% starting) is kept in
the run records with the three arrangements that did not route at 52%.

Counter clear
-------------

Writing 1 to ``CONTROL`` bit 3 sets the six statistics counters to zero
(release 1.4). The partition and the other register bits are unchanged.

The counters sit in ``regport`` beside the command decode, on the ungated
core clock, with a synchronous reset from ``core_rst_n``. The clear is
decoded from the registered command (``exec_write``, ``is_control`` and
``exec_wdata[3]``) and gates the counters' next state, so no flop and no
port is added. A counter behind a clock gate would need the clear in the
gate's enable too. The clear has a whole core cycle to reach the 192 counter
flops.

The counters take their events through one registered stage (``count_q``).
The clear drops what that stage holds in the clear's cycle, so a result
delivered at the edge that begins the clear's cycle counts after the clear,
and an earlier one is cleared. An insert counts when its outcome is decided,
which can be after a clear written later. The interface specification states
both rules, and the testbench checks them against the model.

Release 1.5
-----------

The RTL of release 1.3 stays frozen, and each later change is a patch in
``eco/`` that ``make`` applies to a copy of the sources: the counter clear,
then the threshold at presentation. Release 1.5 lays both levels out anew
from the patched sources.

``pe_match`` is formed in the two output slots of ``pe_egress``, from each
lane's ``pe_fmap`` and status against ``THRESHOLD``. A slot's match follows
the threshold while the slot is not presented or the presented slot is
empty, and holds while the slot is presented, so a hit takes the threshold
of the edge at which it is first presented and keeps its ``pe_match`` until
delivered. Forming the match when a slot loads would not serve, since the
second slot loads before it is presented. The match reaches the pins from a
register through the slot mux that every ``pe_`` output passes, so the
output paths keep their depth and their 385 ps budget. ``cooc`` no longer
forms a match, and its result lanes lose that bit. ``CNT_MATCHES`` counts
the delivered match.

The memory macro has only a typical view, so its slow and fast views are
scaled from it at build time by the kit's own cell ratios between corners,
and every tool reads them. At SS a bank read then takes 364 ps with the
macro's derate, 124 ps more than before, and the partition's reads into the
compare's result registers become its longest paths. The registers that take
the read data clock up to 22 ps later than the others (see the layout
document), within the latest register, so that the partition's timing view
and the top's tree keep their balance across the hierarchy.
