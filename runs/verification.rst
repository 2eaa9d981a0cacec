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
