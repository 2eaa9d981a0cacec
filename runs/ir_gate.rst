Drop analysis with the netlist run's activity (P14, T20)
========================================================

The coupled drop solve of run T20 missed the clock-cell limit in each of the four
partition copies, on at least one rail (see the run record "Drop of the
partition against the sign-off, and the coupled solve (T20)"). Its activity came from the register bits
of the RTL workload run, and the timer propagated it through the logic. That
gave each partition 65 mW, against 50.7 mW in the sign-off's own power
check. The analysis was run again with the activity of every net, taken from
a run of the same workload on the final netlists of both levels.

The layouts of runs P14 and T20 were taken from a clean rebuild of the same
sources and were not rebuilt. The sign-off's instance power tables came from
the sign-off of that rebuild. These commands were run:

.. list-table::
   :header-rows: 1

   * - Command
     - Wall time
     - Result
   * - ``make virus-activity``
     - 35 s
     - BENCH PASS
   * - ``make virus-activity-gate``
     - 669 s (simulation 259 s, reading the dump 408 s)
     - BENCH PASS, 1.3 GB dump of the window
   * - ``make ir-maps IR_ACTIVITY=gate``
     - 1,599 s
     - 26 of 26 limits met
   * - ``make ir-maps``
     - 1,413 s
     - 16 of 26 limits met, ends with an error
   * - ``make scan-sim``
     - 14 s
     - both levels pass, the tied and swapped chains fail

Netlist run
-----------

The netlist run passed the workload, and its virus window is the one of the
RTL run. Every FIGURE line and the time of every progress line are equal in
the two logs:

.. code-block:: text

   FIGURE virus_start_ns 22333.8
   FIGURE virus_end_ns 28311.8
   FIGURE virus_cycles 7000
   FIGURE virus_lookups_per_cycle 0.916
   FIGURE virus_displacing_inserts 37
   FIGURE virus_kicks 117
   FIGURE virus_flow_ram0_accesses_per_cycle 0.916
   FIGURE virus_flow_ram1_accesses_per_cycle 0.916
   [ 407.6 s] 263575799 value changes, 7000 rising edges of apus_edm_tb.dut.clk, 854.00 ps apart
   [ 407.7 s] 142520 bits written to build/ir/activity/gate/nets.tsv.part, 8563 of them never known in the window

Every signal pin of both levels was annotated. About 7,000 pins of each copy
and 4,233 of the top lie on nets that stay unknown through the window, and
they are given no toggles.

.. code-block:: text

   activity of u_probe2: 104734 of 104734 pins (100.00%) from the simulation, 104734 written, 6992 of them on nets that stay unknown
   activity of top: 112174 of 112174 pins (100.00%) from the simulation, 112174 written, 4233 of them on nets that stay unknown

Power
-----

The timer's Liberty power by group, in mW, from ``build/ir/power.txt`` and
``build/ir_gate/power.txt``. The partition figures are those of
``u_probe0``, and the other copies lie within 0.15 mW of them. The macros are
the banks and flow-table macros at their Liberty power. The drop solve gives
each of them 6 mW instead.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Sign-off
     - Registers, propagated
     - Netlist run
   * - partition
     - registers
     - 5.594
     - 9.660
     - 6.254
   * - partition
     - clock gates
     - 0.119
     - 0.118
     - 0.117
   * - partition
     - clock buffers
     - 2.411
     - 2.480
     - 2.517
   * - partition
     - XOR and XNOR cells
     - 1.241
     - 12.975
     - 1.472
   * - partition
     - other logic
     - 3.827
     - 15.729
     - 4.752
   * - partition
     - all standard cells
     - 13.192
     - 40.963
     - 15.112
   * - partition
     - macros
     - 13.538
     - 13.666
     - 13.652
   * - top
     - registers
     - 6.904
     - 8.183
     - 7.754
   * - top
     - clock gates
     - 0.259
     - 0.280
     - 0.249
   * - top
     - clock buffers
     - 3.319
     - 3.581
     - 3.439
   * - top
     - XOR and XNOR cells
     - 0.058
     - 0.147
     - 0.059
   * - top
     - other logic
     - 4.868
     - 7.664
     - 6.773
   * - top
     - all standard cells
     - 15.409
     - 19.854
     - 18.274
   * - top
     - macros
     - 6.679
     - 6.868
     - 6.831

The propagated activity overstates the XOR and XNOR cells most, which draw
ten times the sign-off's power, and the other logic four times.
The netlist run brings the partition's standard cells to 15.1 mW, 14.5% over
the sign-off's 13.2 mW, and the top's to 18.3 mW, 18.6% over. In the drop
solve each partition then draws 39.1 mW instead of 65.0 mW, and the whole
chip 187.0 mW instead of 292.0 mW. The remaining difference to the sign-off
is spread over the cell kinds and was not traced further:

.. code-block:: text

   u_probe0: 2.771 mW of absolute difference summed over instances; cell kinds with the largest difference (gate minus sign-off):
     SDFH                +0.660 mW
     BUF                 +0.301 mW
     INV                 +0.235 mW

Against the sign-off's own ir check of the partition (0.175% on VSS), the
project's partition solve now reads 0.203%, where it read 0.754% with the
propagated activity. The power's part of the gap falls from 3.920 mV to
0.057 mV:

.. code-block:: text

   split VSS: gap 0.195 mV, power 0.057 mV (29.2%), feed 0.000 mV (0.0%), solver 0.138 mV (70.8%)

Drop
----

Worst drop of the coupled solve in percent of the 0.7 V supply. The limits
are 2.4% (1x) and 3% (1.25x) for the rails and 1.6% (1x) and 2% (1.25x) for
the clock cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers, 1x
     - Registers, 1.25x
     - Netlist run, 1x
     - Netlist run, 1.25x
   * - VDD rail, both levels
     - 1.859%
     - 2.324%
     - 0.598%
     - 0.748%
   * - VSS rail, both levels
     - 1.896%
     - 2.370%
     - 0.987%
     - 1.235%
   * - VDD clock cells, worst copy
     - 1.668% (miss, ``u_probe1``)
     - 2.085% (miss, ``u_probe1``)
     - 0.598% (``u_probe3``)
     - 0.748% (``u_probe3``)
   * - VSS clock cells, worst copy
     - 1.730% (miss, ``u_probe2``)
     - 2.162% (miss, ``u_probe2``)
     - 0.844% (``u_probe2``)
     - 1.056% (``u_probe2``)
   * - VDD clock cells, top
     - 0.716%
     - 0.895%
     - 0.583%
     - 0.729%
   * - VSS clock cells, top
     - 1.141%
     - 1.426%
     - 0.681%
     - 0.852%

With the register-propagated activity:

.. code-block:: text

   FAIL VSS u_probe2 clock cells, coupled, 1.0x: 12.11 mV, 1.730% (limit 1.6%)
   FAIL VSS u_probe2 clock cells, coupled, 1.25x: 15.14 mV, 2.162% (limit 2.0%)
   PASS VSS rail, both levels, coupled, 1.25x: 16.59 mV, 2.370% (limit 3.0%)
   FAIL: 16 of 26 limits met

With the netlist run's activity:

.. code-block:: text

   PASS VSS u_probe2 clock cells, coupled, 1.0x: 5.91 mV, 0.844% (limit 1.6%)
   PASS VSS u_probe2 clock cells, coupled, 1.25x: 7.39 mV, 1.056% (limit 2.0%)
   PASS VSS rail, both levels, coupled, 1.25x: 8.64 mV, 1.235% (limit 3.0%)
   PASS: 26 of 26 limits met

In both analyses the worst clock cell is a clock buffer of ``u_probe2`` on
VSS (``clkbuf_leaf_3__05519_`` with the propagated activity,
``clkbuf_leaf_0__05507_`` with the netlist run's). The cells of every copy are listed in the tables "Worst clock cells of the coupled drop solve"
and "Worst clock cells of the coupled drop solve with the netlist run's
activity".

Which figure is judged
----------------------

Plain ``make ir-maps`` still judges the register-propagated activity, so it
still ends with an error, and the partitions' clock cells still miss the
limit there (1.730% at 1x, 2.162% at 1.25x). The registers-mode figures are
unchanged by this work. With the netlist run's activity, whose power comes
within 15% of the sign-off's own per-pin annotation, both levels meet every
limit, and the worst clock cell reads 1.056% at 1.25x. The netlist run is
the closer estimate of the virus window, but it is kept as a second analysis
beside the default one, and the requirement rows keep the propagated miss
until the project decides to judge the drop on the netlist run's activity.

Checks that must fail
---------------------

Each of these ran on bad input in the runs above and failed as it must:

.. code-block:: text

   vcd_activity: error: the dump starts at 22333808 ps, not at the virus window's 100000 ps
   virus activity: the shifted window was refused, as it must
   vcd_activity: error: 27166 nets of apus_probe have no activity under u_probe0, such as _00021_, net2484, _00022_, net2485, _00023_
   ir: the register activity was refused, as it must
   Error: ir_analysis.tcl, 438 only 52965 of 104734 pins (50.57%) of u_probe0 carry simulated activity, fewer than 95%
   ir: the half activity was refused, as it must
   ir_power: error: u_probe0 and the sign-off's partition table name different instances
   ir: the swapped tables were refused, as it must

The older checks (the mixed-scale solutions and the quarter-fed top) failed
in both runs as before. The scan shift runs, which share the script of the cell
wrappers, pass, and their tied and swapped chains fail.

Not checked
-----------

- The netlist run has no delays (``-nospecify``), so glitches are not
  counted, and every clock gate runs as the testbench's behavioural model.
- Nets that stay unknown through the window draw no switching power. They
  carry 6.7% of a copy's pins.
- The 14.5% of standard-cell power above the sign-off's annotation was not
  traced to its cause.
- The banks and flow-table macros take the same fixed 6 mW in both
  analyses, so the macros' share of the drop is not changed by this work.

The sign-off figures above are those of the testbench that Verilator ran
with empty miss fields. With the corrected bench the sign-off's partition
standard cells draw 15.6 mW, so the netlist run's 15.1 mW is 3% below it
(see *Release 1.0: release sign-off and clean rebuild*).
