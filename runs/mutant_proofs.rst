Equivalence proofs of the surviving mutants
===========================================

The mutants check of the release 1.2 sign-off (runs P16 and T23) left one
survivor in the partition and two at the top, and set aside top mutants 16
and 21 by its own rule. It also called partition mutant 14 and mutant 91 of
its control draw equivalent, each by a proof of its own that is limited in
time. Both of those sit in the displacement engine (``rtl/probe/displace.sv``),
which release 1.2 changed, so they now have cases of their own. Each case is
tried with the equivalence checker as a unit: the mutated module against the
original module, each synthesized as the checker needs. The run below is
``make mutant-proofs`` at commit dbdad4b, which took 100 s on 4 threads and
passed. The commit that records it changes this file alone, so its tool
files are those of dbdad4b.

.. list-table::
   :header-rows: 1

   * - Case
     - Sign-off mutant
     - Change in the copy of the unit
     - Result
   * - ``cooc_age_sum_bit1``
     - top 8
     - ``cooc``: bit 1 of the 5-bit age sum inverted in slot 1 of flow
       macro 1
     - proven both ways, each start state of either unit matched by one of
       the other
   * - ``ingress_idle_skid_0``
     - top 10
     - ``ex_ingress``: ``skid_valid_q`` read as 0 in ``idle``
     - refuted after one reset cycle
   * - ``sram_test_we_1``
     - partition 8
     - ``sram_256x128``: ``test_we`` read as 1 in the ``ram_we`` mux
     - refuted at the macro's pins
   * - ``displace_finish_phase1``
     - partition 14
     - ``displace``: ``phase[1]`` inverted in the value that ``phase`` holds
       when the engine finishes from ``FIRST_B1`` or ``KICK``
     - proven both ways under a relation of the registers, each start state
       of either unit matched by one of the other
   * - ``displace_fetch_issue_1``
     - partition 91 (control draw)
     - ``displace``: ``!issue_use[b]`` read as 1 in ``fetch_use``
     - proven both ways, each start state of either unit matched by one of
       the other
   * - ``cooc_age_sum_bit4``
     - control
     - ``cooc``: bit 4 of the same sum inverted
     - refuted
   * - ``ingress_idle_skid_1``
     - control
     - ``ex_ingress``: ``skid_valid_q`` read as 1 in ``idle``
     - refuted
   * - ``ingress_idle_lane_0``
     - control
     - ``ex_ingress``: ``lane_valid_q`` read as 0 in ``idle``
     - refuted
   * - ``sram_test_we_0``
     - control
     - ``sram_256x128``: ``test_we`` read as 0 in the ``ram_we`` mux
     - refuted
   * - ``displace_finish_phase0``
     - control
     - ``displace``: ``phase[0]`` inverted in the same held value
     - refuted
   * - ``displace_finish_phase0_relation``
     - control
     - ``displace``: the same change, proven with the relation of partition
       mutant 14
     - refuted
   * - ``displace_fetch_issue_0``
     - control
     - ``displace``: ``!issue_use[b]`` read as 0 in ``fetch_use``
     - refuted

.. code-block:: text

   RESULT cooc_age_sum_bit1 (mutant top 8, cooc): PROVEN, as expected: both ways, each start state of either unit matched by one of the other
   RESULT cooc_age_sum_bit4 (control, cooc): REFUTED, as expected: u_flow_ram1.u_ram.wd_in[35] is 0 in the original and 1 in the mutant in frame 1, with test_select=0, test_wdata[35]=1, u_flow_ram1.u_ram.rd_out[99]=1, u_flow_ram1.u_ram.rd_out[98]=1, u_flow_ram1.u_ram.rd_out[97]=1, u_flow_ram1.u_ram.rd_out[65]=0, u_flow_ram1.u_ram.rd_out[44]=0, u_flow_ram1.u_ram.rd_out[38]=1, u_flow_ram1.u_ram.rd_out[35]=0, u_flow_ram1.u_ram.rd_out[34]=0, u_flow_ram1.u_ram.rd_out[33]=0, u_flow_ram1.u_ram.rd_out[3]=0, clear_q[1]=0, rec_q[20]=1, hits_q[4]=0
   RESULT ingress_idle_skid_0 (mutant top 10, ex_ingress): REFUTED, as expected: idle is 0 in the original and 1 in the mutant in frame 8, with lane_valid_q[0]=0, skid_valid_q[0]=1
   RESULT ingress_idle_skid_1 (control, ex_ingress): REFUTED, as expected: idle is 1 in the original and 0 in the mutant in frame 3, with lane_valid_q[0]=0, skid_valid_q[0]=0
   RESULT ingress_idle_lane_0 (control, ex_ingress): REFUTED, as expected: idle is 0 in the original and 1 in the mutant in frame 6, with lane_valid_q[0]=1, skid_valid_q[0]=0
   RESULT sram_test_we_1 (mutant partition 8, sram_256x128): REFUTED, as expected: u_ram.we_in is 0 in the original and 1 in the mutant in frame 1, with test_select=1, test_we=0, we=1
   RESULT sram_test_we_0 (control, sram_256x128): REFUTED, as expected: u_ram.we_in is 1 in the original and 0 in the mutant in frame 1, with test_select=1, test_we=1, we=0
   RESULT displace_finish_phase1 (mutant partition 14, displace): PROVEN, as expected: both ways, each start state of either unit matched by one of the other, under the case's relation
   RESULT displace_finish_phase0 (control, displace): REFUTED, as expected: ram_addr[13] differs in frame 10, first at the input of phase[0], with clear=0, rdata[319]=0, rdata[383]=0, rdata[447]=0, rst_n=1, start=0, state[0]=0, state[1]=1, phase[0]=1, phase[1]=1, x[8]=0, x[9]=1, use_buffer[2]=0, \g_buffer[0].stored_data [63]=0, \g_buffer[0].stored_data [127]=0, \g_buffer[1].stored_data [63]=0
   RESULT displace_finish_phase0_relation (control, displace): REFUTED, as expected: ram_addr[13] differs in frame 10, first at the input of phase[0], with clear=0, rdata[319]=0, rdata[383]=0, rdata[447]=0, rst_n=1, start=0, state[0]=0, state[1]=1, phase[0]=1, phase[1]=1, x[8]=0, x[9]=1, use_buffer[2]=0, \g_buffer[0].stored_data [63]=0, \g_buffer[0].stored_data [127]=0, \g_buffer[1].stored_data [63]=0
   RESULT displace_fetch_issue_1 (mutant partition 91, displace): PROVEN, as expected: both ways, each start state of either unit matched by one of the other
   RESULT displace_fetch_issue_0 (control, displace): REFUTED, as expected: ram_ce[0] is 1 in the original and 0 in the mutant in frame 4, with read=0, state[0]=1, state[1]=0, x[8]=0, x[9]=0, dirty[0][0]=0
   mutants: 3 proven, 2 refuted, 0 undecided; controls: 7 of 7 refuted
   PASS: every verdict is the recorded one and every control was refuted

The target passed. No proof took more than 8 s, and the two proofs of
partition mutant 14 took 6 s each, where the run at c92d024 spent 310 s and
307 s on them without a verdict. The control of the age sum is refuted at
``u_flow_ram1.u_ram.wd_in[35]`` (bit 3 of slot 1's stored age, 0 in the
original and 1 in the mutant) from a read word and registers that the
report line lists in full.

How the cases are built
-----------------------

The sign-off mutant of the age sum inverts one adder of the flattened top,
the one on ``u_flow_ram1``'s read data, bits 35 to 32 (slot 1's age). The
copy therefore inverts the bit for macro 1 and slot 1 alone. The wrapper's
sign-off mutant sits in ``g_bank[3].u_bank`` of the partition, and the unit
proof covers the module that every bank instantiates.

Partition mutant 14 inverts bit 1 at pin A of the mux that ``end else if
(kick) begin`` (line 482) builds for ``phase``. Pin A carries the value that
``phase`` keeps when neither a place nor a kick follows, so the copy adds
``phase <= phase_t'({!phase[1], phase[0]});`` to that ``else`` branch and
nothing else. Mutant 91 replaces ``!issue_use[b]`` in the ``fetch_use`` line
(line 319) with ``1'b1``. Both cases take ``apus_pkg.sv``, ``clock_gate.sv``
and ``displace.sv``, the partition's own sources for the unit.

Every case is proven in both directions, and each netlist is first proven
against its own reference, so that a proof of the mutant's netlist stands
for the mutated RTL. No input is held constant in any job. The flow-table
macros and the bank macro are boxes, compared at their pins, so their read
data are free inputs of the unit.

Most cases let the checker pair the registers of the two units by itself. A
case can instead give a relation, as partition mutant 14 and its second
control do. The script then copies the candidate's synthesis stages into a
folder of the case (``in/forward_relation`` or ``in/reverse_relation``) and
adds the case's lines to the hints there. The checker takes nothing in them
on trust. It has to show that the relation holds at the start, that every
step keeps it, and that the ports agree under it, or it gives no proof.
You can read the hints of each direction in these folders after a run.

Age sum
-------

The compare with 15 of a 5-bit sum that is at most 22 depends on bit 4
alone, so bit 1 can take any value. The proof needs no reset and no other
unit. When the failing demonstration below changed the control to bit 0,
that change was proven equivalent too.

Ingress idle term
-----------------

Since the lane register reloads at every ready edge, the skid buffer can
hold a group while the lane register is empty, a state reached from reset.
``idle`` then reads 0 in the original and 1 in the mutant, and the proof
from one reset cycle refutes the mutant in frame 8 with ``skid_valid_q`` at
1 and ``lane_valid_q`` at 0. The top datapath unit bench catches it. At the
top, the memory clear waits for eight idle cycles and dispatch takes the
group within two cycles of its partitions going idle, so the testbench
cannot, and the mutant survives there with this reason. The proof needs no
constant on ``scan_en``, because the RTL has no scan chains and ``scan_en``
reaches only the clock gates' test enables.

Wrapper test write enable
-------------------------

At the unit's pins the mutant is not equivalent. During a March read
(``test_select`` 1, ``test_ce`` 1, ``test_we`` 0) the macro's ``we_in`` is 1
instead of 0, so the mutant writes ``test_wdata`` (all zeros on a read)
into the addressed word. The argument that contents and fault detection
stay the same rests on the macro and the March sequence, neither of which
the unit proof sees. A proof of it would need:

- the macro's behaviour in place of its pins: a write stores ``wd_in`` and
  the read data return the old word,
- the March controller ``march_c`` as the unit's neighbour, from reset or
  from the start of a run, because only its sequence makes each extra write
  either rewrite the stored value (elements 1, 3 and 5) or precede a write
  of the same value to the same word (elements 2 and 4),
- outputs limited to ``fail``, ``busy`` and the macro contents once a run
  ends, because the read data differ on the write that follows each read of
  1 in elements 2 and 4, a cycle that the controller does not check,
- the stuck bit of the macro model, for the claim on fault detection.

Such a proof was not tried. The memory is 32,768 bits of state and a March
run takes about 2,800 cycles, far beyond the units proven here.

The wrapper passes its ports to the macro through a mux alone. With the
checker's guard against pulses on the macro's pins, even the unchanged
wrapper got no verdict, so the wrapper's jobs run without it and glitches
on those pins go unchecked.

Displacement phase on finish
----------------------------

When the engine leaves ``FIRST_B1`` or ``KICK`` with a finish or a refusal,
``state`` goes to ``IDLE`` and ``phase`` keeps its value. The mutant leaves
``KICK`` there in place of ``FIRST_B1``, and ``FIRST_B1`` in place of
``KICK``. In ``IDLE`` the one reader of ``phase`` is the row select of
``want_row``, which compares it with ``FIRST_B2``, and both values select
``next``, so ``ram_addr`` does not change. Every other reader is gated by
``live``, and the next ``start`` writes ``FIRST_B2``. The mutant therefore
cannot differ at any port, from reset or from any start state.

The release 1.2 run (commit c92d024) gave no verdict in either direction,
after 310 s and 307 s. The checker looks for registers that pair one to one,
by name or behaviour, and the relation that the proof needs is not of that
kind. Both units agree in every register but ``phase[1]``, which may differ
only where ``state`` is ``IDLE`` and ``phase[0]`` is 1. Because ``phase``
has no reset, a reset does not narrow the states in question, and a run by
hand from one reset cycle gave no verdict either after 1,100 s.

The case now states that relation, in the ``relation`` lines of
``displace_finish_phase1`` in ``tools/mutant_cases.yaml``. They relate the
golden unit to the first stage of the candidate's synthesis, whose registers
carry the RTL names, and the later stages are proven against one another and
against the netlist by names as before. The relation has three parts:

.. list-table::
   :header-rows: 1

   * - Part
     - What it states
   * - Pairing
     - every register equals its namesake in the other unit, except
       ``phase[1]``
   * - Bound
     - ``phase[1]`` is equal in both units, unless the golden's ``state`` is
       ``IDLE`` and its ``phase[0]`` is 1
   * - Start
     - the golden starts in the candidate's state, ``phase[1]`` included

The checker proves that the relation holds in the start pair, that each
step from a pair in the relation leads to a pair in the relation, whatever
the inputs, and that the ports are equal in every such pair. This is an
induction over the pair of units, not a bounded run.

The proof covers any inputs from every start state of the candidate, with
the golden started in the same state. That includes the start of zeros and
the state after any reset, so it covers the start from which the sign-off
command's own proof called the mutant equivalent. Both directions were
proven, so each unit can stand for the other. The report of each proof
says that its certificate was checked as well.

.. list-table::
   :header-rows: 1

   * - Proof
     - Release 1.2 (commit c92d024)
     - With the relation (commit dbdad4b)
   * - Mutant netlist against the original reference
     - no verdict in 310 s
     - proven in 6 s (5.5 s in the checker, 9.7 s of CPU)
   * - Original netlist against the mutant reference
     - no verdict in 307 s
     - proven in 6 s (5.9 s in the checker, 9.9 s of CPU)

To see that the relation is checked and not believed, the forward proof was
also run by hand with a weaker relation, in which ``phase[1]`` may differ
wherever ``state`` is ``IDLE``. That relation lets the two units hold
``FIRST_B2`` and ``PLACE`` while idle, where ``want_row`` and so
``ram_addr`` differ, and the checker gave no proof after 331 s. That run is
not part of ``make mutant-proofs``.

Two controls invert ``phase[0]`` in the same place. A finish from
``FIRST_B1`` then leaves ``FIRST_B2`` in ``IDLE``, where ``want_row`` selects
``other`` instead of ``next``. ``displace_finish_phase0`` runs the plain job
and ``displace_finish_phase0_relation`` the job with the relation of mutant
14. Both were refuted at ``ram_addr[13]`` (bit 5 of bank 1's address) in
frame 10, in 5 s to 8 s for each direction. The difference shows on the
address of a bank whose ``ram_ce`` is 0, so the controls prove that the
checker sees the held phase, not that the macro would.

Fetch enable
------------

``fetch_use[b]`` reaches only ``ram_ce[b]``, which is ``issue_use[b] ||
dirty[b] || fetch_use[b]``. Where ``issue_use[b]`` is 1, the enable is 1
already, and the address and write enable muxes give issue the bank on
their own, so the ``!issue_use[b]`` term cannot change a port. The same
holds for the ``!dirty[b]`` term. The proof matches every start state and
took 1 s each way.

The control reads the term as 0, which drops the bank enable of every fetch.
It was refuted at ``ram_ce[0]`` in frame 4, with ``read`` at 0 and the engine
in ``FETCH``.

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - First run (commit 4f0521d)
     - Release 1.2 (commit c92d024)
     - With the relation (commit dbdad4b)
   * - ``cooc_age_sum_bit1``
     - top 9, proven
     - top 8, proven
     - top 8, proven
   * - ``ingress_idle_skid_0``
     - top 10, proven
     - top 10, refuted
     - top 10, refuted
   * - ``sram_test_we_1``
     - partition 9, refuted
     - partition 8, refuted
     - partition 8, refuted
   * - ``displace_finish_phase1``
     - no case
     - partition 14, no verdict
     - partition 14, proven
   * - ``displace_fetch_issue_1``
     - no case
     - partition 91, proven
     - partition 91, proven
   * - Controls
     - 4 of 4 refuted
     - 6 of 6 refuted
     - 7 of 7 refuted
   * - Run time
     - 48 s
     - 659 s
     - 100 s
   * - Target
     - passed
     - failed
     - passed

Each pattern of the existing cases still occurs once in the release 1.2 RTL,
and each case gave the verdict that the cases file records. The ingress
mutant has been expected to be refuted since the lane register change,
which came after the first run.

Failing demonstrations
----------------------

Two copies of the cases file, each with one line changed, were run through
the same target at commit 4f0521d (``make mutant-proofs MUTANT_CASES=FILE``):

- the control ``cooc_age_sum_bit4`` changed to invert bit 0: it was proven
  equivalent, and the target failed with ``FAIL: a control case was not
  refuted``,
- the pattern of ``sram_test_we_1`` changed to a text that the wrapper does
  not contain: the run stopped with ``ERROR: sram_test_we_1: the pattern
  occurs 0 times in rtl/common/sram_256x128.sv, not once`` and the target
  failed.

What was not run
----------------

The proofs are of RTL units. They were not repeated on the sign-off's
mutated netlists, the mutant runs of the testbench were not repeated, and
no proof covers the scan shift or the wrapper's system behaviour. Top
mutants 16 and 21, which the sign-off set aside, have no cases. The failing
demonstrations were not repeated on release 1.2. No mutant was refuted from
a reachable state that a unit bench had missed, so no bench case was added.
