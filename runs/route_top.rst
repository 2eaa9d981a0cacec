Top clock tree and routing (T8 to T17)
======================================

These runs took the placed top of run T7 through the clock trees, routing
and the GDS stream, with the routed partition of run P14 as its four blocks.

T8 overflowed global routing on 5,297 edges after the repair step had
buffered every net into and over the partitions against crosstalk, which no
limit asks for:

.. code-block:: text

   RSZ-9972 Found 5560 net(s) into or over blocks that need sharper edges
   RSZ-0038 Inserted 6039 buffers in 5699 nets
   GRT 5297 edges over (M3 1673, M6 1306, M7 1171, M5 1093), WNS -81.8 ps

With that repair turned off the overflow fell to 34 edges. The remaining
miss (-110.7 ps on 498 paths) ran from ``scan_en`` to the ``clk_rp``
registers under the crossing's one-period bound; those paths are timed in
shift mode, and the flow constraints now leave them out of setup.

T9 left 346 router markers. The M8 and M9 straps of 1.6 um stood 0.9 um
apart where straps over 1 um need 1 um, the partition pins were 0.069 um
long so vias on them stood over the abstract's M6 obstruction, and the west
pins on M6 ended beside the M6 straps:

.. code-block:: text

   Metal Spacing M8 net:VDD net:VSS (0.000, 2.800) - (254.448, 3.700), 141 like it
   Short M6 net:_09685_ inst:u_probe2 (106.997, 119.168)

The straps are now 1.5 um at 1 um spacing, the partition pins 0.24 um long,
and the west pins on M4 alone. T10 left 83 markers where the core grid's M6
straps ended at the partitions' edge beside their pins (fixed by a 2 um halo
on the partitions' macro grid), and T11 three where the two flow-table
macros abutted. T12 routed with no marker.

T11 to T17 then balanced the clocks across the hierarchy. The partitions'
registers were clocked 30 to 70 ps before the top's, which broke
``dn_`` paths into the partitions. Fixed delay buffers at each partition clock
pin met the top but gave 106 to 113 ps of flat skew (T13), so the four pins
are now brought to one arrival, two BUFx2 after the latest. T15 met every
functional path but failed shift-mode hold on three ``clk_rp`` to ``clk``
crossings by 367 ps, because ``clk_rp`` arrived 450 ps ahead of ``clk``.
Timing that hold in the flow (T16) cost 5,243 hold buffers and broke the
command FIFO words' one-period bound, so ``clk_rp`` now passes a chain of 12
BUFx2 after its pin, which brings its registers to the latency of ``clk``
(521 against 530 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup, slow
     - Hold, fast
     - Flat setup, func slow
     - Flat skew, slow and fast
     - Shift hold
   * - T12
     - -6.4 ps
     - +8.9 ps
     - not run
     -
     -
   * - T13
     - +9.5 ps
     - +10.6 ps
     - -24.7 ps
     - 106 ps
     -
   * - T14
     - -27.3 ps
     - +10.3 ps
     - -27.3 ps
     - 66 and 55 ps
     - -367 ps
   * - T15
     - +24.7 ps
     - +7.0 ps
     - +9.4 ps
     - 71 and 47 ps
     - -367 ps
   * - T16
     - -13.6 ps
     - +5.2 ps
     - -13.6 ps
     - 63 and 40 ps
     - +26.7 ps
   * - T17
     - -2.9 ps
     - +5.7 ps
     - +4.4 ps
     - 68 and 47 ps
     - +20.4 ps

T17 is the streamed top: 21 global-route edges over by one track each (all
where the router had free tracks), no router marker, 85,465 cells with fill.
Its one miss in the flow's own timing (-2.9 ps) is ``scan_in[0]`` to a
``clk_rp`` scan input under the flow constraints' crossing bound; flat timing
of the functional and memory-test modes meets it.

T18 re-stitched the top with each chain running through its partition
first. The sign-off run of T17 had failed equivalence on the partitions'
``scan_in`` pins, which the top segments drove:

.. code-block:: text

   FAIL  equiv   fail macros: 16 of 1054 macro inputs differ from the synthesised
                 netlist: u_probe3/scan_in[0], u_probe3/scan_in[1], ...
   FAIL  rtl     fail macros: 16 of 1054 macro inputs differ from the RTL

The floorplan check then found chain 0 passing from the partition's clock
to ``clk_rp`` without a lockup latch, and a DLLx1 on ``clk`` now stands
between them. Global routing of T18 left 33 edges over by 36 tracks in all,
again where the router had free tracks, and detailed routing closed with no
marker. T18 meets +18.8 ps of setup at the slow corner and +4.8 ps of
hold at the fast one, and flat timing of both levels gives 60.8 ps of skew
at the slow corner and 48.4 ps at the fast one, with every mode met.

The whole sign-off run of T18 passed equivalence and the RTL comparison, and
every other check that judges the design but one:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between:
         ex_valid[2], rst_n
   figures: setup_slack_ns=0.0228 hold_slack_ns=0.0038 ir_drop_pct=1.73
            power_mw=237.4 clock_skew_ns=0.039 all_levels_cells=104389
   SIGNOFF FAIL apus_edm (not signed off): 25 passed; failed: equiv, rtl,
   electrical, levels, record

The equiv, rtl, levels and record failures are pending rows under which
nothing failed any more, and they are removed. The port-buffer miss is new in
T18: in the routed netlist ``ex_valid[2]`` drives a gate beside a hold buffer,
and ``rst_n`` drives the two synchronizer flops directly, so a repair step
after the placement's port buffering moved their loads off the port buffers.
T17 passed the same item. The fix, a final pass that puts a buffer back on
every input port whose net reaches logic, needs another routed top and is
listed as open.

Not checked: the delay chains at the partition clock pins and after
``clk_rp`` rest on one measurement each, and flat timing uses the stages' own
extraction, not the sign-off one.

T19 and T20: port buffers
-------------------------

T19 buffered every input and output port after global placement and marked
the port nets dont_touch. The port-buffer item was met, but two paths were not:

.. code-block:: text

   slow: setup wns -0.8 ps              (flow, pe_type[14] through a forced output buffer)
   func slow: setup wns -17.9 ps        (flat timing)
     ex_valid[0] (in)                    955.60
     u_ingress.u_skid_gate.u_icg/ENA    1178.22   clock at the gate 371.40 against 565.01 at the port
   func slow: setup wns -5.4 ps         (flat timing, pe_ready to u_egress.fifo_count_q[1])

The forced output buffer added a stage to output paths that the repair had
already ended in a buffer, so T20 buffers only the inputs and leaves outputs to
the repair's last buffer, as before. The skid buffer's clock gate took its
enable from ``ex_valid`` through four gates, and the gate sits 195 ps early in
the tree, which left too little of the 340 ps input budget. The skid register
now loads whenever the held group stays and the skid is free, and
``skid_valid_q`` still marks only a real move (RTL change, bench and sign-off
equivalence rerun). Flat timing also measures the input budgets from a mean
clock arrival that includes the partitions' registers, about 14 ps later than
the top's own, so the flow now repairs the extractor and policy inputs 20 ps
tighter than their budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - T19
     - T20
   * - Flow setup, slow
     - +18.8 ps
     - -0.8 ps
     - +54.0 ps
   * - Flow hold, fast
     - +4.8 ps
     - +7.0 ps
     - +7.2 ps
   * - Flat setup, func slow
     - met
     - -17.9 ps
     - +9.4 ps
   * - Flat skew, slow and fast
     - 60.8 and 48.4 ps
     - 54.1 and 45.5 ps
     - 62.7 and 43.0 ps
   * - Port-buffer item
     - failed (2 ports)
     - not run
     - passed

Global routing of T20 ended with 135 gcell edges over by 144 tracks, all with
free tracks, tightest at the channel's mouth beside the spine (105% of what
detailed routing can fill over 0.1% of the die), and detailed routing closed
with no marker. The first whole sign-off run of T20 passed every check but
two: the port-buffer pending row, under which nothing failed any more, and
the level check, because the partition's report predated the RTL change. The
partition was signed off again on the same layout (SIGNOFF PASS, 27 checks).

The project's drop stack-up then failed VSS at the clock cells of the two
south partitions (1.83% and 1.85% at 1x), because it added the worst top node
of each copy, at the die's bottom corners, to the partition's worst clock
cell. Every VSS bump pad also covered only three of its straps against four
for VDD. Each bump now stands between two straps of its own net (272 VSS
feed points instead of 204), and the stack-up adds, for each partition clock
cell, the top's drop at its nearest partition pin. All 26 limits are then met,
with the worst clock cell at 1.21% at 1x and 1.52% at 1.25 times (VSS,
``clkbuf_leaf_0__05514_`` of ``u_probe2``, 10.8 um above the die's bottom
edge). The old sum stays in the report as a bound (1.78% and 2.23%).

The whole sign-off run of the top on these bump sources:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: setup_slack_ns=0.062582 hold_slack_ns=0.008343 ir_drop_pct=1.646
            power_mw=236.93 all_levels_cells=104430
   SIGNOFF PASS apus_edm: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The scan shift run passes on both final netlists (16 chains of 1,674 to 1,737
flops holding all 26,865), and the hand-off views were written from this
layout.

Not checked: flat timing uses the stages' own extraction, not the sign-off
one, and the clock-cell stack-up takes each partition's power spread evenly
over its pins at the top and its M6 pins at the ideal rail inside.

.. image:: images/route_top_T20.png
   :alt: Routed top of run T20
