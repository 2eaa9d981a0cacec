Release 1.3: layouts P17 and T31 signed off on release 1.2's outlines
=====================================================================

Run P17 is release 1.2's partition with its M5 straps every 0.864 um over
the whole width (see "Partition drop share at release 1.3"). Run T31 is the
top with the arrangement of run T29 (see "Congestion at the spine's
centre"), on P17 and on the top netlist synthesized again against P17's
timing view. Both are built by ``make layout`` from commit 610e29f, on the
outlines of release 1.2 (108.864 x 165.240 um and 247.536 x 346.680 um),
and signed off with ``--record``. The RTL is that of release 1.2.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - P16, T23 (release 1.2)
     - P17, T31
   * - Placed utilization, partition and all levels
     - 54.1% and 53.5%
     - 54.2% and 53.6%
   * - SLVT, partition and all levels
     - 16.6% and 15.4%
     - 17.4% and 15.9%
   * - Partition global route
     - 183 tracks over on 180 edges, none short
     - 400 tracks over on 391 edges, none short
   * - Top global route
     - 3,705 tracks over on 3,261 edges, 419 short
     - 165 tracks over on 165 edges after the hold pass, none short (11 in
       the router's last pass before it)
   * - Router markers after the routed repair
     - 0 and 0
     - 0 and 0
   * - Flow's final timing, partition: setup slow, hold fast
     - +20.8, +11.5 ps
     - +27.5, +13.3 ps
   * - Flow's final timing, top: setup slow, hold fast
     - 0 at the lockup latch, +6.7 ps
     - +23.1, +14.2 ps
   * - Flat timing, ``func``: worst register setup slow (``u_flow_ram0``
       into ``u_cooc``), hold slow and fast
     - +25.1, +19.4 and +4.7 ps
     - +23.1, +27.1 and +13.3 ps
   * - Flat skew, slow and fast
     - 46.1 and 38.1 ps
     - 63.5 and 40.8 ps
   * - Top synthesized cells
     - 19,957
     - 19,867

The top is synthesized against the partition's slow timing view, so P17's
view gave a new top netlist. Flat timing passes in every mode
(``build/apus_edm/flat``):

.. code-block:: text

   func slow: setup wns 23.1 ps, tns 0.0 ps, hold wns 27.1 ps, skew 63.5 ps (limit 100)
   func fast: setup wns 202.4 ps, tns 0.0 ps, hold wns 13.3 ps, skew 40.8 ps (limit 100)
   shift slow: setup wns 2584.5 ps, tns 0.0 ps, hold wns 27.1 ps, skew 63.5 ps (limit 100)
   mbist slow: setup wns 23.1 ps, tns 0.0 ps, hold wns 27.1 ps, skew 63.5 ps (limit 100)

Two flat figures give margin back: the skew at the slow corner is 17.4 ps
more than release 1.2's, and the worst register setup 2.0 ps less, on the
same flow-table read path, which sign-off reads at +14.3 ps against
+10.7 ps. The
top's registers read 506.0 to 557.1 ps and the partitions' 524.2 to 569.5 ps,
so the top's earliest registers, in ``u_egress`` and ``u_dispatch``, set the
lower end. The congestion record gives the cause and the attempt that was not
pursued.

.. image:: images/release13_top_T31.png
   :width: 48%

.. image:: images/release13_probe_P17.png
   :width: 48%

The congestion that the router's report lists at the end of T31's global
route, 149 gcell edges at up to 125%, none short of tracks (partitions
outlined):

.. image:: images/congestion13_T31.png
   :width: 48%

Sign-off
--------

.. code-block:: text

   apus_probe  SIGNOFF PASS apus_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
               setup_slack_ns=0.033408 hold_slack_ns=0.012267 power_mw=54.947 die_area_um2=17989
   apus_edm    SIGNOFF PASS apus_edm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
               setup_slack_ns=0.014319 hold_slack_ns=0.009614 power_mw=256.05 die_area_um2=85816

Both levels pass every check, with nothing pending. The top's worst
register path is +14.3 ps (``u_flow_ram0`` read into
``u_cooc.out_lane_q[8]``, +10.7 ps in T23), the lockup latch no longer
binds, its output budget is +63.5 ps (``pe_seq[62]``, +48.7 ps), its
minimum period at ``u_probe0/clk`` +27.5 ps (+20.8 ps), and its hold
+9.6 ps at the fast corner (``ex_seq[0]``, +5.1 ps at ``ex_data[331]``). The
sign-off's own clock skew is 45.5 ps. The sign-off's drop is 0.088% (VDD)
and 0.085% (VSS) in the partition and 1.370% and 1.344% at the top.

.. code-block:: text

   apus_probe goals die_area_um2 | 17989 (at most 17990)
   apus_edm goals die_area_um2 | 85816 (at most 85820)
   apus_probe mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   apus_edm mutants all | 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)

Release bars
------------

``make release`` judged both levels at the release bars, where a pending
item fails too, at six sign-off jobs in 40 minutes:

.. code-block:: text

   PASS  record       33 of 33 items passed
   SIGNOFF PASS apus_probe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       34 of 34 items passed
   SIGNOFF PASS apus_edm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Drop at the propagated power
----------------------------

``make ir-maps`` solved T31 with the four P17 copies at the workload's
propagated activity and met 46 of 46 limits, the share rows included:

.. list-table::
   :header-rows: 1

   * - Figure
     - T23 and P16
     - T31 and P17
     - Limit at 1x
   * - Worst clock cell, 1x and 1.25 times
     - 1.419% and 1.774% (VSS, ``u_probe3``)
     - 1.414% and 1.768% (VSS, ``u_probe3``)
     - 1.6%
   * - Worst rail, 1x and 1.25 times
     - 1.489% and 1.861% (VSS)
     - 1.475% and 1.844% (VSS)
     - 2.4%
   * - Partition alone, 1x and 1.25 times
     - 0.671% and 0.840% (VSS, ``u_probe1``)
     - 0.447% and 0.560% (VSS)
     - 0.5%
   * - Top alone, 1x and 1.25 times
     - 0.996% and 1.244% (VSS)
     - 1.177% and 1.471% (VSS)
     - 1.9%

.. code-block:: text

   PASS VSS u_probe3 clock cells, coupled, 1.0x: 9.90 mV, 1.414% (limit 1.6%)
   PASS VSS rail, both levels, coupled, 1.25x: 12.91 mV, 1.844% (limit 3.0%)
   PASS VSS apus_probe own share with the activity of u_probe3, 1.25x: 3.92 mV, 0.560% (limit 0.625%)
   PASS VSS apus_edm own share, 1.25x: 10.30 mV, 1.471% (limit 2.375%)
   PASS: 46 of 46 limits met

The top alone reads 8.24 mV on VSS against T23's 6.97 mV, at 306.0 mW
against 308.0 mW. Where the top's own worst instance moved was not traced.
The coupled figures, which the top's own drop feeds, moved by less than
0.02 points.

``make virus-activity-gate`` ran the workload on the final netlists of both
levels (BENCH PASS, the same FIGURE lines as the RTL run), and ``make
ir-maps IR_ACTIVITY=gate`` solved the same layouts with the activity of
every net. It gives each partition 40.3 mW and the top 191.0 mW in all, and
meets 46 of 46 limits:

.. list-table::
   :header-rows: 1

   * - Figure at 1x
     - Propagated activity
     - Netlist run's activity
   * - Worst clock cell
     - 1.414% (VSS, ``u_probe3``)
     - 0.673% (VDD, the top's own tree)
   * - Worst rail
     - 1.475% (VSS)
     - 0.673% (VDD)
   * - Partition alone
     - 0.447% (VSS)
     - 0.123% (VDD)
   * - Top alone
     - 1.177% (VSS)
     - 0.716% (VDD)

The requirement rows are judged on the propagated activity, which is the
higher in every row.

Project checks
--------------

``make -k xcheck credit-check scan-sim virus-requirements kick-loop
floorplan-check``, ``make handoff``, ``make ir-maps`` and ``make
mutant-proofs`` pass on these layouts: no unknown control output after
reset, the credit assertion quiet and firing on its forced case, every chain
shifting (29,023 scan flops in 16 chains), 7 of 7 workload conditions, 18
hold buffers on the kick loop (17 in P16), both floorplan checks, the
hand-off set within 0.049 ps of sign-off in 72 of 72 figures, 46 of 46 drop
limits, and every mutant case with its recorded verdict and 7 of 7 controls
refuted. Each negative case of these checks failed, as it must.

Clean clone
-----------

``make signoff`` from a clean clone of commit 98139bd, with an empty build
folder and HOME, exited 0 in 2:45:24 at eight sign-off jobs, at most 7.9 GB
resident. It ran beside ``make release`` and both ``make ir-maps`` runs of
the working build, so its time is longer than release 1.2's 2:04:31. Both
levels gave SIGNOFF PASS (the lock is not applicable in a clone). Every
sign-off figure but ``rtl_simulation_s`` equals the working build's, the
DEF, netlists and SPEF of both levels and the partition's GDS are
byte-identical, and the top's GDS differs only in the time stamps of its
library and structure records. The project checks gave the same lines: 7 of
7 workload conditions, 46 of 46 drop limits, 72 of 72 hand-off figures,
every chain, both floorplan checks.

Unchecked
---------

- The flat skew was not brought back to release 1.2's 46.1 ps (see the
  congestion record).
- Register setup in flat timing is the router's timer, and the top's
  global-route stage reads -28.3 ps at its end, which detailed routing and
  the routed repair recover (+23.1 ps at the finish stage).
- The gate-activity analysis gives no toggles to nets that stay unknown in
  the netlist run's window, as before.

