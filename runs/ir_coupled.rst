Drop of the partition against the sign-off, and the coupled solve (T20)
=======================================================================

These analyses ran on the routed partition of run P14 and the routed top of
run T20, with the virus activity of the testbench's workload run, through
``make ir-maps``. The layouts were not rebuilt.

Partition against the sign-off
------------------------------

The project's analysis read 0.72% to 0.76% inside the partition, and the
sign-off's ir check 0.175%. The partition was solved four times with the
activity of ``u_probe0``, the copy whose power the sign-off takes: with the
project's power or the sign-off's instance powers (its
``power/instances.tsv``, each bank with its fixed 6 mW added, 50.71 mW in
all), and with the solver's own feed or a source on every stretch of the 30
M6 pin shapes of each net, as the sign-off feeds a block.

.. code-block:: text

   feed VDD project: the two feeds differ by at most 1.0 uV at any instance
   feed VSS signoff: the two feeds differ by at most 0.0 uV at any instance
   signoff VSS: mean drop 128.8 uV in the sign-off, 139.5 uV in the project's solve
   split VSS: gap 4.085 mV, power 3.948 mV (96.6%), feed 0.000 mV (0.0%), solver 0.137 mV (3.4%)

Worst drop in mV, and in percent of the 0.7 V supply:

.. list-table::
   :header-rows: 1

   * - Power
     - Feed
     - VDD
     - VSS
   * - project, 65.0 mW
     - solver's own
     - 5.040 (0.720%)
     - 5.308 (0.758%)
   * - project, 65.0 mW
     - M6 pin shapes
     - 5.040 (0.720%)
     - 5.308 (0.758%)
   * - sign-off, 50.71 mW
     - solver's own
     - 1.242 (0.177%)
     - 1.360 (0.194%)
   * - sign-off, 50.71 mW
     - M6 pin shapes
     - 1.242 (0.177%)
     - 1.360 (0.194%)
   * - sign-off's own solve
     - M6 pin shapes
     - 1.012 (0.145%)
     - 1.223 (0.175%)

The feed accounts for none of the difference. The layout tool feeds a block
at the nodes of its supply pins whatever ``-source_type`` says, and its deck
holds the same 1,530 sources of each net (51 on each pin) in both cases. The
power accounts for 94% (VDD) and 97% (VSS) of the gap. The project's
propagated activity gives the standard cells 41 mW, the sign-off's per-pin
annotation of the same workload 13.2 mW, and the banks draw 24 mW in the
project against 37.5 mW in the sign-off (Liberty's 3.4 mW each plus the
fixed 6 mW). The remaining 0.14 mV (VSS) and 0.23 mV (VDD) lie between the two
solvers on identical powers, feed and layer resistances: the layout tool puts
about 8% more mean drop on the standard cells and less on the banks. That
part was not traced further.

Coupled solve
-------------

The top's deck of each net and the four copies' decks, each with the
currents of its own activity, were joined at the copies' M6 pins and solved
by the circuit simulator:

.. code-block:: text

   VDD u_probe0: 30 pins, 1530 partition and 11010 top nodes on them, 1140 vias up from them, 1.3180 ohm/um
   VDD: wrote build/ir/apus_edm/coupled/coupled_VDD.sp, 1429469 nodes, 1812378 resistors, 271582 sinks, 864 sources, 417.59 mA
   VSS: wrote build/ir/apus_edm/coupled/coupled_VSS.sp, 1435133 nodes, 1821553 resistors, 272824 sinks, 952 sources, 417.50 mA

Each solve took 1 to 3 minutes and up to 4.6 GB. In every solve the sources
delivered the current of the sinks to within 0.1%.

.. list-table:: Coupled solve against the nearest-pin stack-up, worst drop in percent of the supply
   :header-rows: 1

   * - Figure
     - Limit at 1x
     - Stack-up at 1x
     - Coupled at 1x
     - Coupled at 1.25x
   * - VDD rail, both levels
     - 2.4%
     - 1.561%
     - 1.877%
     - 1.877%25
   * - VSS rail, both levels
     - 2.4%
     - 2.084%
     - 1.912%
     - 1.912%25
   * - VDD clock cells, worst copy
     - 1.6%
     - 1.194%
     - 1.681% (miss)
     - 1.681% (miss)25
   * - VSS clock cells, worst copy
     - 1.6%
     - 1.214%
     - 1.744% (miss)
     - 1.744% (miss)25
   * - VDD clock cells, top
     - 1.6%
     - 0.757%
     - 0.712%
     - 0.712%25
   * - VSS clock cells, top
     - 1.6%
     - 0.818%
     - 1.150%
     - 1.150%25

The limit at 1.25 times is 3% for the rails and 2% for the clock cells.

.. code-block:: text

   FAIL VSS u_probe2 clock cells, coupled, 1.0x: 12.21 mV, 1.744% (limit 1.6%)
   FAIL VSS u_probe2 clock cells, coupled, 1.25x: 15.26 mV, 2.180% (limit 2.0%)
   PASS VSS rail, both levels, coupled, 1.25x: 16.73 mV, 2.390% (limit 3.0%)
   VSS u_probe2 clock cells: stack-up 8.50 mV (1.214%, clkbuf_leaf_0__05514_, top 8.49 + own 0.01), coupled 12.21 mV (1.744%)
   FAIL: 16 of 26 limits met

Six of the eight copy and rail pairs miss the clock-cell limit at both
scales (``u_probe0`` on both rails, ``u_probe1`` on VDD, ``u_probe2`` and
``u_probe3`` on VSS), so ``make ir-maps`` now ends with an error. Both rails
and the top's own clock cells meet their limits.

The clock cells of the partitions miss their limit in the coupled solve,
where the stack-up passed them. The stack-up held every partition pin node at
the ideal rail for the partition's own drop, and took the top's drop with
each copy's current spread evenly over its 9,870 pin nodes. In the chip the
current reaches each pin only where the top's 570 V6 vias of each net land
on it, and the copies' hot spots lie under the top's worst pins. The worst
cells are listed in the table "Worst clock cells of the coupled drop solve".

Not modelled
------------

- Both levels take the project's propagated activity, which gives the
  partition 3.1 times the standard-cell power of the sign-off's per-pin
  annotation. The coupled figures are therefore an upper estimate. No
  coupled solve with the sign-off's power was run, because the sign-off gives
  the power of one copy only.
- Bumps are ideal sources at the typical corner's 0.7 V, with no package.
- The solve is static. Decap, the on-die capacitance and dynamic drop are
  left out.
Checks that must fail
---------------------

Every ``make ir-maps`` also runs the coupled solve of a top fed from the west
quarter of its bumps, which must miss limits that the full feed meets, and
reads the 1.25x coupled solution against the 1x networks, which must fail:

.. code-block:: text

   ir_coupled: error: VDD: the sources deliver 521.983 mA but the decks' sinks draw 417.587 mA, 25.00% apart, so the solution belongs to other decks
   ir: the coupled report failed the mixed solution, as it must

The quarter-fed top reached 15.44% on the VDD rail at 1x and met 2 of the
26 limits:

.. code-block:: text

   FAIL VDD rail, both levels, coupled, 1.0x: 108.08 mV, 15.440% (limit 2.4%)
   FAIL VDD top clock cells, coupled, 1.0x: 80.35 mV, 11.479% (limit 1.6%)
   ir: the quarter-fed top missed these limits, as it must


Rerun with the closing testbench
--------------------------------

The testbench's sampling fix moved the virus window's traffic slightly, and
``make ir-maps`` was run again on the same P14 and T20 layouts after the
closing sign-off. The coupled solve then read:

.. code-block:: text

   PASS VSS rail, both levels, coupled, 1.0x: 13.27 mV, 1.896% (limit 2.4%)
   PASS VSS rail, both levels, coupled, 1.25x: 16.59 mV, 2.370% (limit 3.0%)
   FAIL VSS u_probe2 clock cells, coupled, 1.0x: 12.11 mV, 1.730% (limit 1.6%)
   FAIL VSS u_probe2 clock cells, coupled, 1.25x: 15.14 mV, 2.162% (limit 2.0%)
   FAIL: 16 of 26 limits met

The README and the generated table of the worst clock cells give these
figures. The miss at the partitions' clock cells stands as before.
