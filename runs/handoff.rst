Hand-off constraints of runs P14 and T20
========================================

The hand-off set used to carry the sign-off constraints as they are. Each
mode's file sources the common file, which sources the sign-off command's
helper from its installation for the mean clock arrival that the port
budgets count from. Chip integration has no such installation, so the set
could not be timed outside this machine. The path check of the new
``make handoff-check``, run on the old set, fails on every constraint file
but ``memory_test.tcl``:

.. code-block:: text

   FAIL apus_edm/apus_edm_common.sdc:54: absolute path /opt
   FAIL apus_edm/apus_edm_common.sdc:54: loads a file source
   FAIL apus_probe/apus_probe_func.sdc:4: loads a file source
   41 passed, 8 failed

The hand-off constraints are now generated for each mode and corner from the
sign-off constraints, with sourced files inlined and the helper's reference
register replaced by its early and late clock arrival. ``make handoff`` was
run on the T20 databases (partition run P14) with the scripts of commit
69904a7. The reference registers are those that sign-off chose in every
mode and corner. Commit 240d5d2 later changed only how the generator writes
its files, and gave an identical file for the partition's functional mode at
the slow corner. The other files were not written again. In the functional
mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Reference register
     - Early (ps)
     - Late (ps)
   * - partition
     - ``clk``
     - slow
     - ``u_compare.bank_fp[20]``
     - 239.9936
     - 282.4677
   * - partition
     - ``clk``
     - fast
     - ``u_hash.g_round[4].state[111]``
     - 131.4499
     - 154.3473
   * - top
     - ``clk``
     - slow
     - ``u_ingress.skid_q[110]``
     - 468.4465
     - 542.9832
   * - top
     - ``clk_rp``
     - slow
     - ``u_regport.u_rp.rp_rdata[3]``
     - 417.5693
     - 482.6165
   * - top
     - ``clk``
     - fast
     - ``u_egress.g_entry[0].entry_q[145]``
     - 259.0628
     - 297.9489
   * - top
     - ``clk_rp``
     - fast
     - ``u_regport.u_rp.g_entry[7].entry_word[0]``
     - 215.6234
     - 248.9059

The check then timed all 18 levels, modes and corners from the hand-off
folder alone and compared them with the sign-off report of each level:

.. code-block:: text

   level      mode  corner  slack          hand-off  sign-off    diff
   apus_probe func  slow    setup            14.697    14.697  +0.000
   apus_probe func  fast    hold             13.180    13.180  +0.000
   apus_probe shift slow    output_setup   7750.969  7751.000  -0.031
   apus_edm   func  slow    setup            62.582    62.582  -0.000
   apus_edm   func  fast    hold              8.343     8.343  +0.000
   apus_edm   func  fast    output_hold      45.497    45.497  +0.000
   72 passed, 0 failed

The largest difference, 0.031 ps, is at the outputs, where the sign-off report
gives five digits. Both negative cases failed as they must:

.. code-block:: text

   FAIL apus_probe_func_slow.sdc:125: absolute path /opt
   0 passed, 1 failed
   < set core_edge_late 282.4677
   > set core_edge_late 287.4677
   apus_probe func  slow    output_setup    102.021    97.021  +5.000  FAIL output_setup/func/SS
   3 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Constraints of each level
     - 4 files that source the sign-off helper by its installed path
     - 9 generated files, one for each mode and corner, with nothing sourced
   * - Parasitics
     - the flow's extraction
     - the sign-off extraction, one file for each corner
   * - Path check
     - 8 files fail
     - 37 of 37 files pass
   * - Slack from the hand-off alone
     - cannot be timed without the sign-off installation
     - 72 of 72 figures within 1 ps of sign-off

Three findings shaped the set. All were seen on the partition's or the top's
T20 databases in sessions run by hand:

- With the flow's parasitics in place of the sign-off extraction, the
  partition's functional setup slack at the slow corner read 9.636 ps against
  sign-off's 14.697 ps, and the helper chose another reference register. The
  set therefore carries the sign-off extraction.
- With the kit's sequential libraries as installed, the partition's shift
  mode at the slow corner read 9164.3 ps of setup slack and 36.4 ps of hold
  against sign-off's 7680.2 ps and 26.0 ps, because the clock gates then pass
  no rising edge with the test enable held at 1. Generator and check read
  copies without that condition, byte for byte the copies that sign-off reads.
- The timer counts a ``-max`` output delay from the reference register's late
  arrival, not its early one. Figures written the other way moved every
  output of the partition by 42.474 ps, the spread between the two.

The router's own session was tried for both steps first. There the sign-off
helper chose ``u_cmd_queue.g_entry[0].stored[34]`` at the partition's slow
corner, 2 ps later than sign-off's register, and its timer missed the top's
setup slack by 3.4 ps at the typical corner and 2.3 ps at the fast one. The
generator and the check therefore run in the timer that sign-off runs.

Not checked: the pulse-width and minimum-period items of the sign-off report,
the recovery and removal checks apart from the worst slack that includes
them, and the timing views, abstracts and streams beyond the path check. The
inlined memory-test selection uses OpenSTA's ``get_fanin``, and the set was
not read in any other timer.
