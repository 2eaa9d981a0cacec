Verification run: credit check, virus activity, insert and clear bounds
=======================================================================

The runs below were made on branch ``verif`` with the T20 netlists of the
build folder. The RTL of the top gained only a simulation flag for the
restored full-queue assertion of the reorder window.

Full-queue assertion
--------------------

The assertion that commit 11d733b removed fired in gate-level runs before the
reset had acted, because the queue counts and the partitions' outputs start
at random. It is back in the reorder window, disabled until a flag has seen
the reset at a clock edge. The flag feeds nothing else, and synthesis of the
top (``make synth-top``) wrote a netlist byte-identical to run T20's
(``cmp`` against a kept copy, md5 ``d7925815cbfe564808d0c1eab19f7c27``).

``make credit-check`` passes the handshake run and then forces ``up_valid``
of ``u_probe0`` high for 16 cycles, which must fail::

  credit fault: up_valid of u_probe0 forced high at 2753.1 ns
  ERROR: rtl/top/reorder.sv:103: [ProcAssertFail] concurrent assertion failed
  credit check: the forced run failed on the check, as it must

The gate-level runs stay quiet::

  gs_probe   PASS  gatesim      24 of 24 items passed, 202 s
  gs_top     PASS  gatesim      24 of 24 items passed, 140 s

In ``gs_probe`` the partition netlists run under the top RTL, so the
assertion is active. In ``gs_top`` the reorder window is part of the top
netlist, which carries no assertion.

Virus window
------------

The memory model counts its accesses and follows each partition's
displacement chains at the bank pins. The sign-off command's design check
refused bind statements in the bench (``bench/inside: 3 places where the
bench reaches inside the design``), so the partitions' lookups are counted at
the extractor handshake, where every virus group carries one lane for each
partition. The window now opens 40 cycles after the virus traffic starts.

.. list-table::
   :header-rows: 1

   * - Figure (workload run)
     - Before
     - After
   * - Window
     - 6,996 cycles, from the start of the traffic
     - 7,000 cycles
   * - Lookups a cycle, each partition
     - not measured
     - 0.926
   * - Displacing inserts and displaced entries
     - not measured
     - 41 and 122
   * - Flow-table macro accesses a cycle
     - not measured
     - 0.927 and 0.927
   * - Whole run
     - 40,753 cycles
     - 40,867 cycles

``make virus-requirements`` (simulator run, which gives other figures than
Verilator's)::

  MET  displacing inserts in the window: virus_displacing_inserts 22
  MISS flow-table macro 0 busy every cycle: virus_flow_ram0_accesses_per_cycle 0.927
  MISS flow-table macro 1 busy every cycle: virus_flow_ram1_accesses_per_cycle 0.928

The flow-table requirement is missed. Each insert leaves a gap in the result
stream, and the macros idle in the cycles without a group. Extra hits and
paced inserts were tried (hits in up to every group, inserts 50 to 400 cycles
apart, extra hits after each insert). Only patterns that cut lookups to 0.5
to 0.87 a cycle reached zero idle cycles, and not in every seed, so the
virus keeps its full-rate shape. ``make virus-activity`` still finds its
window (``window 22335.5 to 28313.5 ns``, 7,000 rising edges). The drop
analysis and sign-off power were not run again on the new window.

Insert time and table clear
---------------------------

The specification now bounds each step of an insert to 7 cycles and a table
clear to 280 cycles after the last earlier result. Every run checks the
steps at the bank pins, and the table runs add 72 crowded inserts under full
lookup traffic::

  table: 17 displacing inserts under full lookup traffic, longest step so far 7 cycles
  table: table clear: ex_ready low for 270 cycles, 270 after the last earlier result
  bist: table clear: ex_ready low for 352 cycles, 272 after the last earlier result

With the inverted starvation condition in all four copies, the simulator
fails the workload run (55 late steps) and both table runs (10 and 29). The
sign-off mutant run of the top (``mut_top``) still counts it a survivor::

  PASS  mutants      2 of 2 items passed, 513 s
  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 3 set aside)
  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
  survivors 9 (cooc.sv age sum), 10 (ex_ingress.sv skid buffer), 91 (displace.sv starvation)

In Verilator the lookups seldom deny an engine step (longest step 1 to 3
cycles against 7 in the simulator), and the two simulators also disagree on
the number of displacing inserts in the same workload run (41 against 22).
The cause was not found. No other mutant newly survives at the top.

The partition's mutant run (``mut_probe``)::

  PASS  mutants      2 of 2 items passed, 166 s
  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
  survivors 9 (sram_256x128.sv test write enable), 22 (displace.sv:229, constant of kicks != MAX_KICKS in next_read)

Mutant 22 changes only the engine's spare read of the next bucket. Run T20
set it aside by rule as a read that no output uses, and here it counts as a
survivor. The memory model, which now carries the access monitor, is the only
change near it, and the reason was not followed up. A first version of the
table run put the new displacing inserts first, which moved the later
stimulus and let mutant 24 (stash fingerprint compare) survive. They now run
last, and mutant 24 is caught again by the table run.

Bench and coverage (``bench``)::

  PASS  bench        16 of 16 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 72 s
  lines 99.413 % (at least 90), 1186 of 1193 covered
  branches 99.097 % (at least 90), 439 of 443 covered

Not run here: the gate-level runs above used the bench before the displacing
inserts were moved to the end of the table run, and were not repeated. The
drop analysis, power and the rest of sign-off were not run.

Two survivors of the mutant runs
--------------------------------

Partition mutant 22 (``displace.sv`` line 229, ``kicks != MAX_KICKS`` in
``next_read`` compared with 20 instead of 16) was never caught by the bench.
Its bench runs pass with and without the testbench changes of this branch
(last run ``test=resets`` before, ``test=workload`` after, both ``BENCH
PASS``). Before, the sign-off command set it aside by proof as a read that no
output uses::

  spread22: Property proved.  Time =     8.16 sec

In ``mut_probe`` the same proof ran out of its CPU limit at 10.3 s of search,
so the mutant counts as a survivor. The mutated design, the nets and the boxes
that the proof reads are byte-identical in both runs. Only the memory model's
path differs, and the search took another course from its first frame. The
mutant changes the address of one spare read in the sixteenth kick's stash
step, in a bank that the engine neither writes nor reads on purpose. The
specification says nothing about spare reads, so no check from it can catch
this mutant, and none was added. The partition's mutant run with the fixed
bench (``mut_probe2``) set it aside again, this time by rule without a proof::

  PASS  mutants      2 of 2 items passed, 124 s
  96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
  note: all: set aside by rule, without proof, and redrawn: 22.

Whether it survives therefore depends on how far the sign-off command's
analysis gets in its time, not on the bench.

Top mutant 91 (inverted starvation condition) survives in Verilator. A
testbench race was found and fixed: the test code waited on the ``clk`` edge
and read bench state that the sampling process updates at the same edge, and
the two simulators run those processes in a different order (``wait_open``
left one cycle earlier in Verilator, which moved every later register access).
The test code now waits on an event raised after the sample.

.. list-table::
   :header-rows: 1

   * - Figure (workload run, seed 1)
     - Verilator before
     - Simulator before
     - Verilator after
     - Simulator after
   * - Displacing inserts in the virus window
     - 41
     - 22
     - 26
     - 37
   * - Longest step, table run
     - not read
     - 7 cycles
     - 3 cycles
     - 7 cycles

The two simulators still disagree after the fix. The first difference now
comes after a register acknowledgement at 20,293.8 ns, where the next request
leaves one ``clk`` cycle later in the simulator. That point coincides with a
``clk`` edge, so a second ordering race between the two clocks is likely, but
it was not found. The insert-under-traffic test was not changed to aim its
lookups at the displacement engine's banks, so mutant 91 is expected to
survive in Verilator still. The top's mutant run (``mut_top2``) was not run.
All 12 bench runs pass in Verilator with the fixed bench.

Starved engine steps and the core-cycle wait
--------------------------------------------

Only the testbench and the memory model's step check changed for the runs
below.

Mutant 91 moves the reset of the engine's denial count from the decide states
(``FIRST``, ``KICK``) to the read states. A step whose decide cycle is denied
and whose read is taken then never reaches three denials in a row, so lookups
can hold it off for as long as they keep coming. The sign-off command puts the
mutant into one partition (``u_probe1``). Random lookups read two of the four
banks and leave the engine free cycles, and in Verilator that partition's
longest step in the workload run was 5 cycles, within the 7-cycle bound of
Apus-EDM interface, Insert time.

The table runs now end with a part that starves the engine on purpose. After
a table clear, 40 crowded inserts are loaded whose buckets lie in rows 0 to 7
of banks 0 and 3. Their fingerprint bits [39:38] are 3, so alt() of every
entry changes the bank by 3 and every kick stays in those two banks. Meanwhile
all four lanes carry, in every cycle, identifiers whose two buckets are in
banks 0 and 3, with a hit on an entry already stored there in every second
group. Every engine step needs bank 0 or 3, so every lookup that issues denies
it. The part fails when no step took 3 cycles or more, because the lookups
then missed the engine's banks. This was seen once with the identifiers aimed
at banks 1 and 2 instead::

  table: 12 displacing inserts with every lookup on their banks, longest step 1 cycles (bound 7)
  BENCH FAIL at 28266.336 ns, cycle 33099: no lookup denied an engine step, so the lookups missed the engine's banks

On the unchanged RTL every such step takes 5 cycles (three denials, the read
behind the third, and the taken step)::

  table: 12 displacing inserts with every lookup on their banks, longest step 5 cycles (bound 7)

A copy of the RTL with the mutant's change in all four partitions, run
through the sign-off command's bench check, fails the workload run and both
table runs, and the top's mutant run now catches mutant 91 in ``test=table``::

  fail run/test=table: %Error: fakeram_256x128.sv:165: Assertion failed in
    apus_edm_tb.dut.u_probe0.g_bank[0].u_bank.u_ram.u_monitor: partition 0: kick 2 of an
    insert was not followed by a write within the step bound of 7 cycles

The stalled engine also holds its carried entry long enough for the stored
hits to meet it, which reaches the carried-entry compare of ``compare.sv`` for
the first time (Apus-EDM interface, Ordering rules, lookup against an entry
that is being moved).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top mutants, all
     - 28 of 30 (93.333 %), survivors 9, 10
     - 28 of 30 (93.333 %), survivors 9, 10
   * - Top mutants, control
     - 19 of 20 (95 %), survivor 91
     - 20 of 20 (100 %)
   * - Top lines and branches
     - 99.413 % (1186 of 1193), 99.097 % (439 of 443)
     - 99.665 % (1189 of 1193), 99.549 % (441 of 443)
   * - Partition mutants, all
     - 29 of 30 (96.667 %), 22 set aside, survivor 9
     - 29 of 30 (96.667 %), 22 set aside, survivor 9
   * - Partition mutants, control
     - 20 of 20 (100 %)
     - 20 of 20 (100 %)
   * - Partition lines and branches
     - 98.799 % (576 of 583), 98.148 % (212 of 216)
     - 99.314 % (579 of 583), 99.074 % (214 of 216)

The read states' denied branch (``displace.sv`` line 305) and the
carried-entry compare are the lines newly covered. Partition mutant 22 (the
spare read at the sixteenth kick) survived in the partition's run before the
wait fix and was set aside by rule in the run after it, on the same RTL. It
changes no port, as the section above explains, and no test was added for it.

The simulators' difference at 20,293.8 ns was not a race between the clocks.
The last load insert was acknowledged at 20,293.836 ns, and the test code
left its hold at 20,294.336 ns and called ``core_cycles(2)``. Verilator woke
the first wait on ``core_sampled`` at once, 307 ps after the edge that had
raised the event, so the fence read left at the next edge (20,294.883 ns),
one edge before the simulator's (20,295.737 ns). Every wait on the event now
goes on until the sampler's cycle count has moved.

.. list-table::
   :header-rows: 1

   * - Figure (workload run, seed 1)
     - Verilator before
     - Simulator before
     - Verilator after
     - Simulator after
   * - First register request that differs
     - 20,294.883 ns
     - 20,295.737 ns
     - 22,618.336 ns (an ``INS_DATA3`` write left out)
     - 22,618.336 ns
   * - virus_start_ns
     - 22333.0
     - 22333.8
     - 22333.8
     - 22333.8
   * - virus_lookups_per_cycle
     - 0.929
     - 0.916
     - 0.926
     - 0.916
   * - virus_displacing_inserts and virus_kicks
     - 26 and 93
     - 37 and 117
     - 41 and 122
     - 37 and 117
   * - virus_flow_ram0/1_accesses_per_cycle
     - 0.930
     - 0.916
     - 0.927
     - 0.916
   * - cycles
     - 40,819
     - 40,792
     - 40,867
     - 40,792

The simulator's figures did not move. In Verilator ``lookups_per_cycle``
(4.000), ``latency_cycles`` (22) and ``virus_cycles`` (7000) are unchanged,
and the virus figures and ``cycles`` moved as the table shows. The table
part added no FIGURE line.

The two simulators still differ. The candidates accepted and the register
requests agree up to cycle 26,393 (22,540 ns), and then the design's results
part: the simulator presents no result at cycles 26,394 and 26,395 and lowers
``ex_ready`` at 26,397, where Verilator keeps both going. No bench input that
the debug trace prints differs before that point, and swapping the bench's
clock-gate model for the one the sign-off command uses changed nothing. With
``ex_ready`` low the bench draws fewer random numbers, so the next insert's
field differs, and the register requests part at 22,618 ns. The cause of the
first difference was not found.

The mutant figures above are those of the final bench. The runs before the
wait fix gave the same figures, except partition mutant 22 as noted, and
caught mutant 91 in ``test=table,seed=2``. Gate-level runs, the drop analysis
and the rest of sign-off were not run.

Empty miss fields in Verilator
------------------------------

The first difference between the two simulators lies in the bench's own
stimulus, not in the design. From the first group of the sparse lookups
(accepted at 20,379.4 ns, cycle 23,864) Verilator presented every miss
candidate with an all-zero ``ex_data`` lane, while its flow, type and sequence
number agreed with the simulator's. The debug trace prints only the flow and
the index, so you could not see it there. An empty field is invalid, and the
model then expected an invalid result as well, so every run passed. A field
that is not valid reads no bank (``issue.sv``, ``read`` needs ``field_ok``),
so in Verilator only the hits read the banks and the lookups never denied an
engine step. Partition 0 in cycles 26,380 to 26,397, one digit a cycle::

  simulator  read 001111001111001111  deny 001101001011000000
  Verilator  read 000001000100010000  deny 000000000000000000

The missing results at 26,394 and the low ``ex_ready`` at 26,397 follow from
that bank traffic. The shorter engine steps and the survival of mutant 91 in
Verilator, described in the sections above, have the same cause.

Verilator 5.046 compiles ``miss_candidate`` wrongly. The loop kept the
rendered field in a plain variable and also called ``make_ident``, ``render``
and ``plan.lookup``. Verilator's lifetime optimization lost the store made in
the loop and passed the variable's initial value to ``make_candidate``::

  __Vtemp_1[0U] = 0U; ... __Vtemp_1[3U] = 0U;
  this->__VnoInFunc_make_candidate(vlSymsp, __Vtemp_1, id.__PVT__ftype, flow, ...);

With ``-fno-life`` the generated code passes the variable. The field is now
kept in the candidate struct, which Verilator compiles correctly, and the
function fails the run on an empty miss field. In a variant that kept the
plain variable, Verilator compiled that check into an unconditional failure,
so the fault can no longer pass unseen.

Two more differences came out once the first was gone:

* Several expressions drew more than one random number, for example
  ``make_candidate(render(...), ftype, random_flow())`` in the lookup of
  every loaded identifier, where Verilator draws the flow first (workload
  cycle 33,414). The filler data of idle lanes also came from four draws in
  one concatenation. Each expression now leaves at most one call to draw, in
  the simulator's left-to-right order, so the simulator's stimulus is
  unchanged (its pin values in every cycle and its debug trace are
  byte-identical before and after, in all twelve bench runs).
* ``split_fields`` set ``delta = '{delta[0], delta[0], delta[1], delta[1]}``,
  which Verilator assigned in place, so all four words became ``delta[0]``
  and the config runs looked up other field pairs (80 cycles differed). The
  words are now copied one at a time. The trial hints were taken for the
  correct words, so the simulator finds the same pairs as before and both
  simulators find each pair at its first trial.

.. list-table::
   :header-rows: 1

   * - Figure (workload run, seed 1)
     - Verilator before
     - Verilator after
     - Simulator before and after
   * - First cycle whose lanes or ``ex_ready`` differ
     - 23,864
     - none
     -
   * - virus_lookups_per_cycle
     - 0.926
     - 0.916
     - 0.916
   * - virus_displacing_inserts and virus_kicks
     - 41 and 122
     - 37 and 117
     - 37 and 117
   * - virus_flow_ram0/1_accesses_per_cycle
     - 0.927
     - 0.916
     - 0.916
   * - cycles
     - 40,867
     - 40,792
     - 40,792

All twelve bench runs now give the same valid lanes, ``ex_ready``, idle-lane
filler, debug trace and FIGURE lines in both simulators. Only the order of
trace lines printed at the same time differs, and ``ex_ready`` is unknown in
the simulator for the first two cycles. ``make bench``::

  PASS  bench        16 of 16 items passed, 16 s
  figures: ... bench_virus_lookups_per_cycle=0.916 bench_virus_displacing_inserts=37
    bench_virus_kicks=117 bench_virus_flow_ram0_accesses_per_cycle=0.916
    bench_virus_flow_ram1_accesses_per_cycle=0.916 bench_cycles=40792

The RTL did not change. Both levels were then signed off with the new bench,
with the same coverage and mutant results and higher sign-off power, and
the documents now quote its figures (see *Release 1.0: release sign-off and
clean rebuild*, section Sign-off with the corrected testbench).

Registered north inputs
-----------------------

On the smaller top outline the north pins stand about 270 um from the logic
at the centre of the spine, with no cell possible under most of that wire.
Two inputs then missed timing, because each reached a clock gate early in the
clock tree and several hundred flops. ``ex_valid`` enabled the gate of the
632 lane flops of ``ex_ingress``, and ``pe_ready`` enabled the gate of the
252 output flops of ``pe_egress`` and drove its FIFO control and counts.

The lane registers now load at every edge where ``ex_ready`` is high, lanes
or not, and ``ex_valid`` reaches only the lane valid flag and the four stored
valid bits. A held group that stays at such an edge moves to the skid buffer,
which can now be valid while the lane register is empty, and ``group_valid``
covers both. The egress presents its results from two output slots through
one mux level. A delivery only flips the select and sets a flag, and the
freed slot is refilled or emptied at the next edge from registered state, so
``pe_ready`` reaches 18 flops: the select that steers the slots, 16 copies of
it that each drive the muxes of 16 pins, and the delivered flag. The counts
are taken from the freed slot, which still holds the group for that cycle.
The result FIFO went from three groups to two, because at full rate one slot
is free and takes one of the three groups in flight in ``cooc``. The egress
still holds four groups, and it offers a take while the groups in flight
(FIFO, full slots, the group in ``cooc``'s first stage and the one in its
result registers) number three or fewer, as before.

Synthesis of the top (``make synth-top``, partitions as boxes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flops of ``ex_ingress``
     - 1,267
     - 1,267
   * - Flops of ``pe_egress``
     - 1,043
     - 1,047
   * - Registers of the top
     - 6,915
     - 6,919
   * - Cells and area (um2)
     - 19,417 and 5,941.2
     - 19,729 and 5,981.9
   * - Flops behind ``ex_valid[i]``
     - 4, and 632 behind the lane clock gate
     - 2
   * - Flops behind ``pe_ready``
     - 22, and 252 behind the output clock gate
     - 18
   * - Estimated slack of the latest path (ps)
     - +4 (flow-table read to ``cooc``)
     - -10 (select copy through the mux to ``pe_fidx[7]``)

In ``pe_egress`` the output register (256 flops), the count registers (12),
the third FIFO entry (256) and one bit of each FIFO pointer went, and the two
slots (512), the selects (17) and the delivered flag came. The mux costs about
25 ps on the ``pe_`` outputs in the estimate (their slack was +12 to +20 ps
before). With 8, 16, 32 and 64 copies of the select its slack was -37, -10, -8
and -3 ps, so 16 copies were kept.

The testbench passes unchanged with the same figures, among them
``lookups_per_cycle 4.000`` and ``latency_cycles 22``, and all twelve runs
also pass in the simulator with the reorder window's assertions active. The
credit check, the four-state run and the unit benches pass. The synthesized
top is equal to its RTL (``make equiv-top``, new, with the partitions and
flow-table macros compared at their pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines and branches
     - 99.665 % (1189 of 1193), 99.549 % (441 of 443)
     - 99.666 % (1194 of 1198), 99.542 % (435 of 437)
   * - Top mutants, all
     - 28 of 30, survivors 9 and 10
     - 28 of 30, survivors 9 and 10
   * - Top mutants, control
     - 20 of 20
     - 20 of 20

Mutant 10 (``skid_valid_q`` read as 0 in ``idle`` of ``ex_ingress``) now
changes the unit, since the skid buffer can hold a group behind an empty lane
register. The equivalence checker refutes it at the unit, and the top datapath
unit bench now checks that the ingress is idle exactly when it presents no
group, in a new phase of random lanes under heavy partition stalls that
reaches that state. The testbench cannot catch it. At the top the memory clear
waits for eight idle cycles, and dispatch takes the group within about two
cycles of its partitions going idle.

``ex_ready`` now also falls for a cycle when a held group stays at an edge
without lanes. This moved the timing of the handshake run, and one more single
candidate was taken with ``pe_ready`` low (83 against 82, from the ingress
change alone).

Not checked here: layout, the gate-level runs and the sign-off's rtl check,
which will run on the final layout.

Out-of-range command queue read
-------------------------------

The partition's command queue (``rtl/probe/cmd_queue.sv``) keeps one command
in a head register and up to seven behind it in ``entry``, an array of
``[0:6]``. Line 116 loads the head with ``entry[read_ptr]``, and
``read_ptr`` has three bits, so synthesis of the partition (``make
synth-probe``) warns that this read can pass the end of the array. The
warning is quoted in ``tools/README.rst``.

No functional state reads index 7. Reset sets both pointers to 0, and each one
advances only through a wrap from 6 to 0 (lines 98 and 101 compare it with
``BEHIND - 1``, which is 6). A scan load can still set ``read_ptr`` to 7,
because every register of the partition becomes a scan flop in the layout
(``u_cmd_queue.read_ptr[2]`` is an ``SDFH`` cell in the stitched netlist).

The synthesized netlist was read with ``scripts/register_loads.py``, which
evaluates the head register's load logic from the kit's cell functions with
``read_ptr`` held, ``count`` at 1 and ``head_valid`` at 0 (so that the head
loads from the queue), and 64 random values on every other input:

.. list-table::
   :header-rows: 1

   * - ``read_ptr``
     - All 183 head bits load
   * - 0 to 6
     - bit ``b`` of ``entry[read_ptr]``
   * - 7
     - the OR of bit ``b`` of ``entry[3]``, ``entry[5]`` and ``entry[6]``

The out-of-range read therefore returns the OR of entries 3, 5 and 6, where
the RTL simulation gives x. The netlist is safe because no state reached from
reset leads there. The value is seen only in a capture cycle after a scan
load, and the scan tests are built from the netlist with its fixed value. The
core reset that must come before functional traffic after a scan test puts
both pointers back to 0. The equivalence check of the netlist against the RTL
lets any value pass at index 7, so another synthesis run can choose another
value, and nothing depends on it.

Release 1.2 testbench: workload figures and insert tests
--------------------------------------------------------

The workload run now prints the figures that the top's locked goals judge, and
three tests cover the insert path of release 1.2. Only the testbench, the
memory model and the reference model changed.

Virus workload
~~~~~~~~~~~~~~

Every group of the virus carries four valid identifiers, each drawn until it
differs from the others of its group and from the fields of the inserts still
to come. Every second group holds one hit on each flow-table macro. One group
in 64 leaves a lane empty, and the register-port writer keeps the next
insert's commands queued in the command FIFO, so a hash pass waits at every
free place. The interval lies below the pass's fallback wait of 96 cycles and
above an insert's service time. The free places fall on odd groups, which
carry no hits, so every macro still takes a hit every second cycle.

Each virus insert is drawn until the reference model gives it a chain of at
most six kicks, and every second one must displace at least one entry. With
1,000 loaded records the table is full enough that most draws displace. The
first insert goes in before the traffic starts, and the first free place
comes 128 groups in, so a pass waits at the first free place of the window.

The final lookup of every stored identifier now puts the four lanes of a group
on one flow and one record, so the hits merge, and alternates the groups
between the two macros. It runs at full rate, which keeps the run under 50,000
cycles with the longer loading of release 1.2.

Figures
~~~~~~~

The bench counts from the ports and from the pins of the memory model alone.
The model notes the reads and writes of every macro at each clock edge, and
the bench closes each core cycle half a period later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted from
     - Rule
   * - ``virus_probe_idle_cycles``
     - bank pins
     - Partition-cycles of the window with fewer than two bank reads
   * - ``virus_engine_holds``
     - bank pins
     - Partition-cycles of the window with exactly one bank read
   * - ``virus_flow_ram0_idle_cycles``, ``virus_flow_ram1_idle_cycles``
     - flow-table pins
     - Cycles of the window in which the macro's chip enable is low
   * - ``virus_displacing_inserts``
     - bank pins of partition 0
     - Writes in the window whose new entry is written for the first time
       since the last clear, over a valid entry of another fingerprint
   * - ``virus_kicks``
     - bank pins of partition 0
     - Writes of a valid entry over a valid entry of another fingerprint
   * - ``virus_pass_groups``
     - ``ex_`` handshake
     - Accepted groups of the window with fewer than four lanes
   * - ``virus_repeated_identifier_cycles``
     - ``ex_`` handshake
     - Accepted groups whose fingerprints are not distinct, with the field of
       the oldest waiting insert added to a group with a free place
   * - ``virus_cooc_delays``
     - ``ex_`` and ``pe_`` handshakes
     - Result groups whose latency rose over the group before and which hold a
       hit on a macro that took a hit in the group before
   * - ``fallback_cycles``
     - ``ex_`` handshake
     - Cycles of the fallback test in which ``ex_ready`` held a presented
       group back

A lookup and a hash pass read the banks of both their buckets in one cycle,
and an engine step reads at most one bank, so a partition-cycle with fewer
than two reads took neither a lookup nor a pass. The write buffer writes a
bank only in a cycle in which no lookup or pass reads it, and a write is not
counted as a read. The count has these limits:

* An invalid field reads no bank, so it counts as idle. The virus uses valid
  fields only.
* A pass cannot be told from a lookup at the pins. A partition that is sent
  nothing but whose engine reads two banks in one cycle would count as busy,
  which the specification does not allow.
* The engine-hold count takes every single read as an engine read without a
  lookup. Outside full traffic such a cycle can be a free cycle of the
  partition, so the figure means a hold only in the virus window.
* A displacing insert whose first kicked row is written over again in the
  write buffer, before it reaches the bank, shows its entry first in a write
  without a kick and is not counted.
* Which insert fills a free place is taken from the order of the
  ``INS_GO`` writes, not seen.
* The conflict count finds a delay from the latency of the results. A delay
  that does not move the latency (absorbed by a free cycle) is not counted,
  and a rise at a group without a conflicting hit is reported apart as
  another delay.

Since the write buffer can hold a row back and write the rows of one insert
in another order, the memory model no longer bounds the time between the
writes of a displacing insert. The step and insert bounds of Apus-EDM
interface, Insert time, are not checked at the pins. The table test's
starvation part instead requires engine reads without a lookup that came after
at least 24 cycles of lookups in their partition. The starvation rule gives
them, and so can a cycle in which the partition is sent no candidate, such as
a pass's own dispatch cycle.

Insert tests
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
   * - ``refusal``
     - Fills the stash, then looks up an entry whose two buckets are full on
       every lane in every cycle from 40 cycles before its ``INS_GO`` until
       ``CNT_INS_REFUSED`` shows its refusal. Every lookup must miss, and
       ``STATUS`` bit 2 and the counter must count the refusal.
   * - ``order``
     - Under full traffic, follows an ``INS_GO`` at once with a policy write
       that disables the insert's type, with one that disables the type of a
       field looked up beside it, with a clear of the flow in which both are
       looked up, and with a key write. Lane 0 looks up the inserted field and
       lane 1 a stored field of the same record in every group, and the
       reference model must find one order of commands that explains every
       result.
   * - ``fallback``
     - Sends only full groups, with one hit every second cycle, while four
       inserts wait. Every stall must be a single cycle, and there must be no
       more stalls than inserts. The first stall must come 96 to 120 cycles
       after the edge that took the first ``INS_GO``, and the stalls at least
       96 cycles apart. A read right behind the first ``INS_GO`` must be
       answered no sooner than 96 cycles after that edge and within 192.

The sign-off command allows twelve runs, which the bench already had. A run
can now chain tests with ``+``, with a reset of both domains between them, and
the three tests run behind the seed runs of their nearest tests
(``+test=table+refusal +seed=2``, ``+test=config+order +seed=3`` and
``+test=handshake+fallback +seed=2``). Each test still runs alone with its own
``+test``. The first test of a chained run keeps its stimulus.

Two more changes follow release 1.2. A pass against full groups now waits 96
cycles, so the table test leaves a lane empty every 16 groups while it loads
crowded inserts under full traffic, and its watchdog is 60 us.

Results
~~~~~~~

The bench was run on the release 1.1 RTL while it was written, and then on the
release 1.2 top and partition (``r12-integ``, commit 74e9b75) with ``make
bench``. Every run passes on release 1.2, and the workload meets every
condition of ``make virus-requirements``::

  PASS  bench        16 of 16 items passed, 22 s
  MET  every partition probes in every cycle: virus_probe_idle_cycles 0
  MET  four distinct identifiers in every cycle: virus_repeated_identifier_cycles 0
  MET  inserts displace entries: virus_displacing_inserts 66
  MET  flow-table macro 0 accessed in every cycle: virus_flow_ram0_idle_cycles 0
  MET  flow-table macro 1 accessed in every cycle: virus_flow_ram1_idle_cycles 0

.. list-table::
   :header-rows: 1

   * - Figure (workload run, seed 1)
     - Release 1.1 bench and RTL
     - New bench, release 1.1 RTL
     - New bench, release 1.2 RTL
   * - ``virus_lookups_per_cycle``
     - 0.916
     - 0.900
     - 0.996
   * - ``virus_probe_idle_cycles``
     - not printed
     - 577
     - 0
   * - ``virus_flow_ram0_idle_cycles`` and ``virus_flow_ram1_idle_cycles``
     - 587 and 588 (from the run's notes)
     - 677 and 677
     - 0 and 0
   * - ``virus_engine_holds``
     - not printed
     - 0
     - 0
   * - ``virus_pass_groups``
     - not printed
     - 98
     - 109
   * - ``virus_repeated_identifier_cycles``
     - not printed
     - 0
     - 0
   * - ``virus_displacing_inserts`` and ``virus_kicks``
     - 37 and 117
     - 97 and 209
     - 66 and 116
   * - ``virus_cooc_delays``
     - not printed
     - 0
     - 0
   * - ``cycles``
     - 40,792
     - 31,101
     - 38,792

``make virus-requirements`` judges every condition of the workload
requirement from the FIGURE lines of the workload run, and a missing figure is
a miss. On the workload log of the release 1.1 bench and RTL (commit a643fd1)
it fails, as it must::

  MET  run under 50,000 cycles: cycles 40792
  MET  window of at least 7,000 cycles: virus_cycles 7000
  MISS every partition probes in every cycle: no figure virus_probe_idle_cycles
  MISS four distinct identifiers in every cycle: no figure virus_repeated_identifier_cycles
  MET  inserts displace entries: virus_displacing_inserts 37
  MISS flow-table macro 0 accessed in every cycle: no figure virus_flow_ram0_idle_cycles
  MISS flow-table macro 1 accessed in every cycle: no figure virus_flow_ram1_idle_cycles
  virus requirements: 3 met, 4 missed

On release 1.2 the window holds no cycle without a group, no free place
without a waiting insert, no conflicting hit and no other delay of the result
stream. Every result of the window's 28,000 places but the 109 passes is a
lookup, which gives 0.996 lookups a cycle. Seeds 2 to 5 give the same zero
figures, with 58 to 64 displacing inserts and 38,754 to 38,867 cycles.

The fallback test finds four single-cycle stalls for four inserts, the first
102 cycles after the edge that took the first ``INS_GO`` and the others at
least 129 cycles apart, and the read behind that ``INS_GO`` is answered after
141 cycles. The simulator and Verilator print the same FIGURE lines and test
notes in the workload run and in the three chained runs, and all four pass in
both. The twelve runs take 10.3 s of Verilator time together, 2.1 s the
longest.

Coverage and mutants of both levels, with the release 1.2 RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Partition
   * - Lines
     - 99.701 % (1334 of 1338)
     - 99.395 % (657 of 661)
   * - Branches
     - 99.579 % (473 of 475)
     - 99.156 % (235 of 237)
   * - Mutants, all
     - 28 of 30, survivors 8 (``cooc.sv`` age sum) and 10 (``ex_ingress.sv``
       skid buffer)
     - 29 of 30, survivor 8 (``sram_256x128.sv`` test write enable)
   * - Mutants, control
     - 20 of 20
     - 20 of 20

The lines not reached are the default arms of ``march_c.sv`` and of
``displace.sv`` line 499.

The counts were checked against changes that must move them, each in a copy
of the bench or the RTL outside the project:

.. list-table::
   :header-rows: 1

   * - Change
     - Seen
   * - A free place every 160 groups, longer than the fallback wait
     - 138 idle partition-cycles, 43 idle cycles on each flow-table macro
   * - Both hits of a group on macro 0 once in 512 groups
     - 14 conflicting hits and 14 conflict delays
   * - Register writes other than inserts and reads executed while an insert
       waits for its broadcast
     - The order test fails in seeds 1 and 2, and the workload and fallback
       runs pass
   * - Reads executed while an insert waits for its broadcast
     - The fallback test fails on its read (answered after 29 cycles), and the
       workload and order runs pass
   * - No hold of the marked slot on a full stash
     - The refusal test fails in seeds 1 to 3 on a hit of the refused entry,
       while the table and BIST runs pass

Not checked here: the step and insert bounds at the pins (see above), the
rule that a threshold write after an insert takes effect after the insert's
place (the bench places threshold writes by delivery, apart from the other
commands), the wait of register commands behind an insert other than the one
read of the fallback test, and the gate-level runs.
