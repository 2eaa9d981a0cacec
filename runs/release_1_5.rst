Release 1.5: the macros at their corners, the threshold at presentation and flat timing on slack (runs P18 to P22, T32 to T34)
==============================================================================================================================

Release 1.5 lays both levels out anew, from release 1.3's frozen RTL with the
counter clear's and the threshold's patches, with the memory macro timed at
its slow and fast corners. Runs P18 to P22 are the partition and T32 to T34
the top. The final layouts are P22 and T34.

.. image:: images/release15_top_T34.png

.. image:: images/release15_probe_P22.png

Macros timed at their corners
-----------------------------

The kit gives ``fakeram_256x128`` one view, at TT (read 218 ps, input setup
50 ps), which every tool read at every corner with a 10% derate on its
delays. ``scripts/macro_views.py`` now writes slow and fast views from it by
the kit's own cell ratios (first table entries of the RVT ``BUFx2`` A to Y
and ``DFFHQNx1`` CLK to QN arcs, rise and fall):

.. list-table::
   :header-rows: 1

   * - Corner
     - Ratios of the reference arcs
     - Factor taken
     - Read, setup check
   * - SS
     - 1.4241, 1.4993, 1.4694, 1.5187
     - 1.5187 (largest), delays, slews and checks
     - 331 ps (364 ps with the 10% derate), 76 ps
   * - FF
     - 0.7488, 0.7253, 0.7199, 0.7098
     - 0.7098 (smallest), delays and slews; checks kept
     - 155 ps, 50 ps

Release 1.3's layouts, rebuilt byte for byte in a clone of 7f89c9e and
timed by sign-off's slack check with these views (``--only slack``):

.. code-block:: text

   P17: fail setup/func/SS: -0.092486 ns, g_bank[0].u_bank.u_ram/rd_out[36] to
        g_bank[0].u_bank.u_ram/addr_in[6]; 663 of 11561 endpoints miss, by 17.02 ns in all
   T31: fail setup/func/SS: -0.11388 ns, u_cooc.u_flow_ram0.u_ram/rd_out[2] to
        u_cooc.u_flow_ram0.u_ram/wd_in[18]; 260 of 15535 endpoints miss, by 7.413 ns in all

So closure at SS was not shown for the macros' paths in release 1.3 and 1.4:
the kick loop of the partition and the flow table's read-modify-write at the
top each missed by about 100 ps.

Partition runs
--------------

Synthesis against the slow view gives 23,056 cells (release 1.3: 22,943),
on the same derived outline.

P18 laid the partition out with the new views and nothing else changed. The
flow's finish read setup -16.7 ps (TNS -94.6 ps), all on reads of a bank
into the compare's result registers. Routed, the banks clocked at 287 to
300 ps and those registers at 275 to 278 ps, behind a BUFx6f on the parent of
each bank's nearest leaf with a 73 ps slew at the bank's 25 fF pin. The
registers' outputs had 371 ps to spare, paths from registers into the banks
42 ps, and the kick loop from bank to bank +9.7 ps.

.. code-block:: text

   300.11 ^ g_bank[0].u_bank.u_ram/clk (fakeram_256x128)
   664.32 ^ g_bank[0].u_bank.u_ram/rd_out[70] (fakeram_256x128)
   ...     14 gates of the row select, fingerprint compare and priority merge
  1079.21 v u_compare.out_result[47]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
   -16.68   slack (VIOLATED)

P19 moved each bank's buffer up the tree while the bank clocked after the
registers' mean, and made it a BUFx12f. By the tree's estimate the banks
already clocked 4 to 9 ps ahead of the mean, so none moved, and the finish
read -9.9 ps on the same paths. P20 repeated P19 with a first form of the
delays below and was stopped.

P21 put a BUFx2 in front of the registers behind the banks' read data on
each leaf that clocked them before the banks (nine leaves, 132 registers,
50 to 70 ps later). The partition closed (finish +10.8 ps, a hash round;
sign-off's slack check passed, setup +11.6 ps), but the latest clock path of
its timing view rose from 290 to 342 ps. The top's tree balances its
registers against that path, so in T33 the partitions' registers clocked
83 ps ahead of the top's and flat timing failed (below).

P22 keeps the BUFx12f of P19 and puts on each leaf of those registers the
weakest buffer that keeps them within the latest of the other registers
(304.7 ps by the estimate): 25 buffers, 21 of them BUFx12f, about 22 ps
each, and 8 leaves left alone. The finish reads setup +7.1 ps (bank 3 into
``u_compare.out_result[36]``), hold +29.4 and +13.0 ps, and the view's
latest clock path is 286.6 ps. Synthesis at high effort, tried for the same
paths, gave 22,595 cells, and the outline derived from them (108.432 x
164.700 um) no longer fitted the grid's strap pattern (PDN-0185 in the grid
stage), so it was dropped.

Top runs and flat timing
------------------------

T32 laid the top out on P18's views: finish setup +15.4 ps, hold +13.2 ps
at FF.

T33 on P21's views finished at +11.7 ps and +13.2 ps, but flat timing of T33
with P21, the first that ``make flat-timing`` judges on slack, failed in
every mode:

.. code-block:: text

   top        6607 registers, latency 676.3 to 721.7 ps, mean 693.5 ps
   u_probe0   5483 registers, latency 592.2 to 707.8 ps, mean 612.6 ps
   func slow: setup wns -37.7 ps, tns -574.0 ps, hold wns -47.4 ps, skew 133.8 ps (limit 100)
   Error: flat_timing.tcl, 115 flat timing func slow fails: setup slack -37.7 ps is negative,
          hold slack -47.4 ps is negative, clock skew across the hierarchy 133.8 ps exceeds 100 ps

The failing paths were the ``pe_`` outputs (setup) and the ``ex_`` inputs
(hold), whose budgets count from the mean arrival over all registers. T34,
on P22's views, passes:

.. code-block:: text

   func slow: setup wns 7.1 ps, tns 0.0 ps, hold wns 33.0 ps, skew 66.2 ps (limit 100)
   func fast: setup wns 202.2 ps, tns 0.0 ps, hold wns 13.0 ps, skew 39.2 ps (limit 100)

``make flat-timing-negative`` runs the same script with a setup uncertainty
of 1,000 ps and then a hold uncertainty of 1,000 ps. On T34 it failed on
setup slack -967.9 ps and on hold slack -959.0 ps, as it must.

Threshold at presentation
-------------------------

``eco/threshold_presented.patch`` moves the threshold compare from ``cooc``'s
result stage to the output slots of ``pe_egress``. The testbench's new case
and scoreboard failed on release 1.4's RTL:

.. code-block:: text

   fail run/test=config: BENCH FAIL at 2588.047 ns, cycle 3031: candidate 4 (type 0 flow 40
        accepted at cycle 2938, presented at 3031) on lane 0: status 2 rec 00005 fidx 0 match 1
        fmap 01, expected status 2 rec 00005 fidx 0 match 0 fmap 01
   fail run/test=config+order,seed=3: BENCH FAIL at 2595.733 ns, cycle 3040: (the same case)

With the patch the 12 runs pass (``make eco-bench``), and the unit benches
pass and fail on three faults planted in ``pe_egress``.

Sign-off
--------

``signoff run signoff/NAME.toml --record`` on P22 and T34, in that order:

.. code-block:: text

   SIGNOFF PASS apus_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.008832 ns (at least 0), g_bank[3].u_bank.u_ram/rd_out[69] to u_compare.out_result[36]$_DFF_P_/D
   hold/func/FF 0.012608 ns (at least 0), u_cmd_queue.g_entry[1].stored[98]$_DFF_P_/QN to u_cmd_queue.g_entry[4].stored[129]$_DFF_P_/SI
   drop/VSS 0.099429 % (at most 0.5), 0.696 mV at clock_macro_buffer_2 (25.002, 84.24)
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

   SIGNOFF PASS apus_edm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.02618 ns (at least 0), u_cooc.u_flow_ram0.u_ram/rd_out[116] to u_cooc.out_lane_q[69]$_DFF_P_/D
   min_period/func/SS 0.007082 ns (at least 0), u_probe0/clk
   output_setup/func/SS 0.072662 ns (at least 0), u_egress.pin_select_q[8]$_DFF_P_/QN to pe_fmap[22]
   hold/func/FF 0.012759 ns (at least 0), u_reorder.g_queue[2].g_entry[3].slot_q[31]$_DFF_P_/QN to ...slot_q[31]$_DFF_P_/SI
   port_skew/func/SS/clk 0.033361 ns (at most 0.042735), u_ingress.lane_valid_q$_DFF_P_/CLK at 0.6079, mean 0.5746
   drop/VDD 1.3647 % (at most 1.9), 9.55 mV at u_probe1 (193.374, 260.379)
   mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

The top's survivors are mutants 8 and 10, as in release 1.4, and 21
(``bist_busy`` of ``u_probe3``'s BIST wrapper stuck at 1 in its hold term).
The top reads a partition's two busy flags only together, and the mutant
keeps them busy in the same cycles, so it changes no port or register of the
top. The partition unit bench now checks both flags through every clear and
BIST and fails on it. The top's clock port skew, 33.4 ps against the limit
of 42.7 ps, has less margin than release 1.2's 16.3 ps.

Project checks
--------------

On P22 and T34 every project check passes but the partition's own drop share
in ``make ir-maps``:

.. code-block:: text

   func slow: setup wns 7.1 ps, tns 0.0 ps, hold wns 33.0 ps, skew 66.2 ps (limit 100)
   flat timing failed on negative setup and hold slack, as it must
   PASS scan apus_edm: 16 chains hold 29011 flops, 31501 bits checked
   virus requirements: 7 met, 0 missed
   apus_probe: every floorplan and scan check passed
   apus_edm: every floorplan and scan check passed
   72 passed, 0 failed
   hand-off check passed
   FAIL VSS apus_probe own share with the activity of u_probe1, 1.0x: 3.89 mV, 0.556% (limit 0.5%)
   FAIL VSS apus_probe own share with the activity of u_probe1, 1.25x: 4.87 mV, 0.696% (limit 0.625%)
   PASS VSS rail, both levels, coupled, 1.0x: 9.95 mV, 1.422% (limit 2.4%)
   PASS VSS u_probe3 clock cells, coupled, 1.0x: 9.56 mV, 1.365% (limit 1.6%)
   FAIL: 38 of 46 limits met

The partition's worst VSS spot lies at (75.1, 143.6) um, among the normalize
stage's logic from ``s1_keep`` to ``s2_field``, the same stage as release
1.3's spot. P22's placement, which differs from P17's since synthesis read
the macro's slow view, has 344 cells in the 8 x 8 um window around it,
against 260 in P17, which read 0.447%. Run P23 placed the partition at a
global density of 0.58 in place of 0.62 to spread it: the share read 0.591%
on VSS (``u_probe0``), worse, and the flow's finish setup -9.2 ps, so it was
dropped, and the miss stands in the pending list.
The first hand-off check of P22 and T34 failed on all 18 generated
constraint files, because the comment above the macro derate named the
script's path, which the generator copies and the path check refuses; the
comment was reworded and the set built again.

The coupled solves of ``make ir-maps`` took up to 1,704 s each, against
510 s in release 1.3, while the release sign-off and a clean-clone build ran
beside them. The solve's time-out is 1,800 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - P18
     - P19
     - P21
     - P22
   * - Setup, finish (ps)
     - -16.7
     - -9.9
     - +10.8
     - +7.1
   * - Hold at FF, finish (ps)
     - +13.0
     - +12.9
     - +12.9
     - +13.0
   * - Latest clock path of the slow view (ps)
     - \-
     - \-
     - 342.3
     - 286.6
