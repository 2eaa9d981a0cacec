Release 1.5: the macros at their corners, the threshold at presentation and flat timing on slack (runs P18 to P25, T32 to T36)
==============================================================================================================================

Release 1.5 lays both levels out anew, from release 1.3's frozen RTL with the
counter clear's and the threshold's patches, with the memory macro timed at
its slow and fast corners. Runs P18 to P25 are the partition and T32 to T36
the top. The final layouts are P24 and T36, built by the flow of commit
eb7583e: P22 and T34 were signed off first, and P22 then missed the
partition's own drop share, which P24 meets with power-density padding in
detailed placement (below).

.. image:: images/release15_top_T36.png

.. image:: images/release15_probe_P24.png

P22 and T34, signed off first:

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

Sign-off of P22 and T34
-----------------------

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

Project checks on P22 and T34
-----------------------------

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


Partition drop share (runs P23 to P25)
--------------------------------------

The share is the partition's own drop with its M6 supply pins held at the
rail, at the project's propagated power of each copy's activity. In P22 the
worst VSS spot is a 4 x 4 um window at (72 to 76, 142 to 146) um that draws
1.05 mW, 65 uW per um2 of die, 6.6 times the mean power per cell area of
the partition's standard cells. Its drop reads 3.9 mV, against 2.5 mV under
the hash rounds' cluster at (28 to 36, 102 to 110) um, which draws more in
all (2.3 mW) over four times the area. A solve of P22's VSS deck in ngspice
splits the 3.89 mV at the spot into 1.35 mV from the M6 pins to M5 (straps
and V5), 1.85 mV in the V2 to V4 via stacks and M3 and M4, and 0.69 mV in the
M1 and M2 rails: every part follows the current drawn near it, so the grid
was left as it is and the cluster was spread.

P23 (global density 0.58, above) spread the whole partition and read
0.591%. P24 and P25 pad the cells that draw the most power per area in
detailed placement (``flow/probe/power_padding.tcl``): each cell whose power
per cell area exceeds a cap gets empty sites beside it, so that its power over
the padded width stays within the cap, at most 8 sites a side, and every
later stage keeps the padding. Both start from P22's global placement, whose
inputs did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - P22
     - P24 (cap 4 times the mean)
     - P25 (cap 6 times the mean)
   * - Cells padded, sites, their share of the power
     - \-
     - 2,398, 12,452, 48.8%
     - 988, 4,147, 25.6%
   * - Own share on VSS at 1x, worst copy (limit 0.5%)
     - 0.556%
     - 0.370%
     - 0.427%
   * - Own share on VDD at 1x, worst copy
     - 0.446%
     - 0.300%
     - 0.344%
   * - Clock buffers and gates
     - 370
     - 348
     - 634
   * - Setup, finish (ps)
     - +7.1
     - +19.1
     - +11.4
   * - Hold at FF, finish (ps)
     - +13.0
     - +12.8
     - +11.4

P25's clock tree came out with 538 buffers at the tree stage; it was not
traced, since P24 met the share with more margin. In P24 every padded cell
kept its room through to the final layout (checked on the final DEF), and
the routing reads 1,058 tracks over on 896 gcell edges at global route,
none short, and no router marker. P24 is the final partition. ``make
ir-maps`` on P24 at 1.25 times reads 0.463% on VSS against 0.625%.

A ``make flat-timing`` started after a comment in the padding script was
edited rebuilt stages 6 to 9 of P24 in place and was stopped in detailed
routing. The rebuilt DEF, netlists and padding list of those stages were
byte-identical to the run's, and the run's files were put back.

The top on P24 (runs T35 and T36)
---------------------------------

Synthesis of the top against P24's slow view gives 20,331 cells (19,772 on
P22's). T35 laid the top out on P24's views: finish setup +31.7 ps, hold
+8.9 ps at FF, no router marker, and flat timing passed (setup +19.1 ps,
hold +16.4 and +4.4 ps, skew 96.2 and 48.5 ps). Its sign-off failed on one
item, the port skew of ``clk`` at SS in the func and mbist modes:

.. code-block:: text

   SIGNOFF FAIL apus_edm (not signed off): 28 passed; failed: clocks
   port_skew/func/SS/clk 0.054033 ns (at most 0.042735), u_ingress.lane_valid_q$_DFF_P_/CLK at 0.5802,
                         mean 0.5262; 1 of 1176 port registers over

The tree builder had put ``u_ingress.lane_valid_q`` on a leaf of four
sinks behind three single-fanout buffers (``clkbuf_8_3_0_clk`` to
``clkbuf_10_0__f_clk``), 55.6 ps after the mean of the 1,176 port registers
by the flow's timer, and a spine slot register of part 1 stood at +44.2 ps,
behind the part's spine clock gate, which hangs on a late leaf. The same
register was also the top's latest in flat timing (609.8 ps).

The clock delay stage of the top now finds the port registers as sign-off
counts them (1,176 for ``clk``), moves one that lies more than 20 ps from
their mean to the nearest leaf of ``clk`` whose driver arrives within 10 ps
of it, and, behind a clock gate, moves the gate's clock input up the tree
one buffer at a time while the register stays within 20 ps on the early
side. In T36 it moved ``lane_valid_q`` 5.6 um to ``clknet_leaf_46_clk`` and
the gate ``u_dispatch.g_part[1].u_spine_gate.u_icg`` one step up:

.. code-block:: text

   u_ingress.lane_valid_q$_DFF_P_: clock at 539.5 ps against the port registers' mean 495.0 ps,
     moved from clknet_leaf_62_clk to clknet_leaf_46_clk (5.6 um away), now 493.9 ps
   u_dispatch.g_part\[1\].spine_slot_q\[148\]$_DFF_P_: clock at 526.4 ps against the port registers'
     mean 495.0 ps, behind gate u_dispatch.g_part\[1\].u_spine_gate.u_icg, which moved 1 steps up the
     tree; now 495.8 ps

At T36's finish the port registers of ``clk`` lie within -11.6 and
+10.0 ps of their mean (T35: -15.0 and +55.6 ps); setup +35.1 ps, hold
+9.0 ps at FF, 374 tracks over on 339 gcell edges after the hold pass with
none short, and no router marker. Stages 1 to 7 of T36 are T35's.

Sign-off of P24 and T36
-----------------------

``signoff run signoff/NAME.toml --record`` on P24 and T36, in that order:

.. code-block:: text

   SIGNOFF PASS apus_probe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.020053 ns (at least 0), dn_valid to u_cmd_queue.count[3]$_SDFF_PP0_/D
   hold/func/FF 0.01268 ns (at least 0), u_normalize.s2_tag[4]$_DFF_P_/QN to u_result_out.g_entry[3].stored[23]$_DFF_P_/SI
   drop/VSS 0.087571 % (at most 0.5), 0.613 mV at _24606_ (78.489, 84.24)
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

   SIGNOFF PASS apus_edm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.042529 ns (at least 0), u_cooc.u_flow_ram0.u_ram/rd_out[74] to u_cooc.u_flow_ram0.u_ram/wd_in[39]
   min_period/func/SS 0.019104 ns (at least 0), u_probe0/clk
   output_setup/func/SS 0.069895 ns (at least 0), u_egress.pin_select_q[10]$_DFF_P_/QN to pe_type[11]
   hold/func/FF 0.009177 ns (at least 0), ex_flow[8] to u_ingress.lane_q[72]$_DFF_P_/D
   port_skew/func/SS/clk 0.012631 ns (at most 0.042735), u_egress.g_slot[1].lane_q[115]$_DFF_P_/CLK at 0.496, mean 0.5086
   drop/VDD 1.3653 % (at most 1.9), 9.56 mV at u_probe1 (193.374, 260.379)
   mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

The partition's worst setup is now an input path; its worst bank read reads
+25.1 ps (``g_bank[1]``, third in the slow corner's report), an estimate on
the derived view. The top's survivors are mutants 8, 10 and 21, as on T34.
The partition's power at sign-off is 54.8 mW and the top's 255.1 mW.

Project checks on P24 and T36
-----------------------------

Every project check of ``make signoff`` passes on P24 and T36:

.. code-block:: text

   func slow: setup wns 19.1 ps, tns 0.0 ps, hold wns 24.5 ps, skew 81.9 ps (limit 100)
   func fast: setup wns 203.0 ps, tns 0.0 ps, hold wns 9.8 ps, skew 47.4 ps (limit 100)
   flat timing failed on negative setup and hold slack, as it must   (-955.9 and -967.5 ps)
   PASS scan apus_edm: 16 chains hold 29011 flops, 31501 bits checked
   virus requirements: 7 met, 0 missed
   apus_probe: every floorplan and scan check passed
   apus_edm: every floorplan and scan check passed
   kick loop: 281 gates from a bank output to a bank input, 5 of them hold buffers
   72 passed, 0 failed   (largest difference 0.048 ps)
   hand-off check passed
   PASS VSS apus_probe own share with the activity of u_probe1, 1.0x: 2.59 mV, 0.370% (limit 0.5%)
   PASS VSS apus_probe own share with the activity of u_probe1, 1.25x: 3.24 mV, 0.463% (limit 0.625%)
   PASS VSS rail, both levels, coupled, 1.0x: 9.66 mV, 1.380% (limit 2.4%)
   PASS VSS u_probe3 clock cells, coupled, 1.0x: 9.65 mV, 1.378% (limit 1.6%)
   PASS: 46 of 46 limits met

The flat skew at the slow corner, 81.9 ps, comes from the partitions'
registers (508.9 to 590.8 ps) more than from the top's (528.2 to 587.1 ps);
T35, before the port registers moved, read 96.2 ps with the top's latest
register at 609.8 ps. The coupled solves took 1,289 to 1,342 s each beside
the sign-off runs (time-out 1,800 s). ``make release`` gave SIGNOFF PASS at
both levels, with 33 of 33 and 34 of 34 recorded figures reproduced. The
floorplan check ran on stages 1 to 7 of T35, which T36 shares, the kick
loop on P24, the workload, four-state and credit checks on the patched
sources, and flat timing with its negative cases, scan shift, the hand-off
and the drop analysis on P24 and T36.

``.ci/run`` on commit f0c8f62, in a fresh clone with an empty build folder
and HOME, passed in 16 min 11 s beside the drop solves; the partition that
it builds through scan stitch had its DEF of global placement, detailed
placement and scan stitch, the scan-stitched netlist and the padding list
byte-identical to P24's.
