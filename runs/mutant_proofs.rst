Equivalence proofs of the surviving mutants
===========================================

The mutants check of the sign-off at commit 5032d32 left three survivors at
the two levels that were argued to be equivalent by reading the RTL. Each
one was tried again with the equivalence checker, as a unit: the mutated
module against the original module, each synthesized as the checker needs.
The run below is ``make mutant-proofs`` at commit 4f0521d, which took 48 s
on 4 threads.

.. list-table::
   :header-rows: 1

   * - Case
     - Sign-off mutant
     - Change in the copy of the unit
     - Result
   * - ``cooc_age_sum_bit1``
     - top 9
     - ``cooc``: bit 1 of the 5-bit age sum inverted in slot 1 of flow
       macro 1
     - proven both ways, each start state of either unit matched by one of
       the other
   * - ``ingress_idle_skid_0``
     - top 10
     - ``ex_ingress``: ``skid_valid_q`` read as 0 in ``idle``
     - proven both ways, after one reset cycle
   * - ``sram_test_we_1``
     - partition 9
     - ``sram_256x128``: ``test_we`` read as 1 in the ``ram_we`` mux
     - refuted at the macro's pins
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

.. code-block:: text

   RESULT cooc_age_sum_bit1 (mutant top 9, cooc): PROVEN, as expected: both ways, each start state of either unit matched by one of the other
   RESULT ingress_idle_skid_0 (mutant top 10, ex_ingress): PROVEN, as expected: both ways, after one reset cycle
   RESULT ingress_idle_skid_1 (control, ex_ingress): REFUTED, as expected: idle is 1 in the original and 0 in the mutant in frame 3, with lane_valid_q[0]=0, skid_valid_q[0]=0
   RESULT ingress_idle_lane_0 (control, ex_ingress): REFUTED, as expected: idle is 0 in the original and 1 in the mutant in frame 6, with lane_valid_q[0]=1, skid_valid_q[0]=0
   RESULT sram_test_we_1 (mutant partition 9, sram_256x128): REFUTED, as expected: u_ram.we_in is 0 in the original and 1 in the mutant in frame 1, with test_select=1, test_we=0, we=1
   RESULT sram_test_we_0 (control, sram_256x128): REFUTED, as expected: u_ram.we_in is 1 in the original and 0 in the mutant in frame 1, with test_select=1, test_we=1, we=0
   mutants: 2 proven, 1 refuted, 0 undecided; controls: 4 of 4 refuted

The control of the age sum is refuted at ``u_flow_ram1.u_ram.wd_in[35]``
(bit 3 of slot 1's stored age, 0 in the original and 1 in the mutant) from
a read word and registers that the report line lists in full.

How the cases are built
-----------------------

The sign-off mutant of the age sum inverts one adder of the flattened top,
the one on ``u_flow_ram1``'s read data, bits 35 to 32 (slot 1's age). The
copy therefore inverts the bit for macro 1 and slot 1 alone. The wrapper's
sign-off mutant sits in ``g_bank[3].u_bank`` of the partition, and the unit
proof covers the module that every bank instantiates.

Every case is proven in both directions, and each netlist is first proven
against its own reference, so that a proof of the mutant's netlist stands
for the mutated RTL. No input is held constant in any job. The flow-table
macros and the bank macro are boxes, compared at their pins, so their read
data are free inputs of the unit.

Age sum
-------

The compare with 15 of a 5-bit sum that is at most 22 depends on bit 4
alone, so bit 1 can take any value. The proof needs no reset and no other
unit. When the failing demonstration below changed the control to bit 0,
that change was proven equivalent too.

Ingress idle term
-----------------

``idle`` equals ``!lane_valid_q`` only where ``skid_valid_q`` implies
``lane_valid_q``, which holds in every state reached from reset. The proof
starts both units with ``rst_n`` low for one cycle and needs no constant on
``scan_en``, because the RTL has no scan chains and ``scan_en`` reaches only
the clock gates' test enables. In the layout, a scan shift can load the
unreachable state, which is why the argument holds in functional mode only.

The same forward proof was also run by hand in the case's folder, with the
registers compared from any start state instead of from reset. It ended
without a verdict after 307 s: ``idle`` differs from a start with
``skid_valid_q`` at 1 and ``lane_valid_q`` at 0, and no difference was found
after a reset. That run is not part of ``make mutant-proofs``.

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

Failing demonstrations
----------------------

Two copies of the cases file, each with one line changed, were run through
the same target on the same commit (``make mutant-proofs
MUTANT_CASES=FILE``):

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
no proof covers the scan shift or the wrapper's system behaviour.
