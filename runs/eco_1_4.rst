Release 1.4: the counter clear as an ECO on run T31 (runs E1 and E2)
====================================================================

Runs E1 and E2 add the statistics counter clear (``CONTROL`` bit 3) to run
T31, the routed top of release 1.3, as a functional ECO (``make eco``). The
start is T31's final database as ``make layout`` builds it, read with its
sign-off parasitics. The partition, run P17, is not touched. The RTL,
testbench and model change is ``eco/counter_clear.patch``, applied to a copy
in ``build/eco/src``. Both runs place the same 211 cells in the same sites.
E1 routed the changed nets in the router's edit session, which moved 58
unchanged neighbours. E2, the ECO of release 1.4, routes them in a session
of their own with every other net held.

Cells and nets
--------------

The stage adds 211 cells (19.1 um2): an AND2x2 in front of each of the 192
counter flops' data pins, six decode gates beside the registered command
(OR4, three NAND3, NAND2, OR5), a BUFx12f amid the counters and 12 BUFx4
leaves of 16 flops each. No start cell is removed, moved or resized. The
picture shows the register port's region (x 10 to 135 um, y 140 to 182 um)
with the new cells in red and the new nets' wires drawn over the start
cells. The counters lie in the channel and down the spine, so the leaves
follow them there.

.. image:: images/eco14_region_E2.png

.. image:: images/eco14_top_E2.png

Nets rerouted
-------------

The patch changes the pins of 418 nets: the 192 old next-state nets, which
now end at the gates, the 15 register outputs that also feed the decode, and
211 new nets. That count is the ECO's target, set before the runs.

In run E1 the router's edit session took out fill where the new cells needed
sites, routed the changed nets with no overflow and ended detailed routing
with 0 markers, but sign-off counted 476 nets rerouted. A comparison of the
two DEFs, net by net, found the other 58 with the same pins and new wires:
32 signal nets of synthesis, 16 nets of repair buffers, 9 clock nets (four
roots, one branch and four leaves) and one branch of the scan-enable tree.
For 56 of them every new wire point lies within 5 um of a new cell (half
within 1.6 um), so the router moved them to make room for the new cells'
pins and wires. One clock root changed 168 um away from any new cell, and
one net changed its routing text with no new point. The router's help says
that routed wires in the design are kept but may be moved to make way, and
handing every unchanged net to it as first to route, which gives way last,
left 57 moved.

Run E2 splits the stage. The edit session only places the new cells and
routes the changed nets globally (``1_counter_clear``). A script writes a
copy of that DEF in which each of the 30,099 other routed nets is a special
net, its wires turned into special wires of the layer's width with the
regular wires' half-width end extensions (``2_held.def``). A session of the
router reads that copy, routes the 418 nets alone (``3_routed.def``, 0
markers), and a second script splices their wiring into the placed DEF
(``4_spliced.def``). The final stage fills, checks the routing of the whole
layout (0 violations) and writes the database. The routing of every other
net is then byte for byte that of T31.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing of the changed nets
     - Unchanged nets moved
     - Nets rerouted
   * - E1
     - edit session
     - 58
     - 476
   * - (E1 repeated)
     - edit session, every unchanged routed net (30,099) first to route
     - 57
     - 475 (from the DEF comparison; sign-off's frozen check was not run)
   * - E2
     - own session with every other net held as a special net, spliced
     - 0
     - 418

Sign-off's frozen check of run E2, against T31 as ``make`` builds it::

    PASS  frozen       6 of 6 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=211 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=418

Timing
------

Sign-off slack of the ECO's top (run E2) in every mode and corner, with its
change from T31's sign-off in brackets. The table is written by
``scripts/eco_slack.py`` from the two sign-off reports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - setup (ps)
     - hold (ps)
     - output setup (ps)
     - output hold (ps)
     - min period (ps)
   * - func
     - SS
     - +14.0 (-0.3)
     - +18.2 (-1.6)
     - +65.3 (+1.8)
     - +104.7 (-0.5)
     - +27.5 (+0.0)
   * - func
     - TT
     - +152.3 (-0.2)
     - +13.8 (+0.8)
     - +168.4 (-0.6)
     - +66.6 (-0.0)
     - +183.2 (+0.0)
   * - func
     - FF
     - +224.6 (+0.5)
     - +9.3 (-0.3)
     - +214.2 (+0.4)
     - +44.4 (+0.0)
     - +253.9 (+0.0)
   * - shift
     - SS
     - +4649.1 (+1.0)
     - +18.2 (-1.6)
     - +2574.5 (+1.2)
     - +104.7 (-0.5)
     - +9172.8 (+0.0)
   * - shift
     - TT
     - +4742.7 (+0.7)
     - +13.8 (+0.8)
     - +2745.6 (-1.0)
     - +66.6 (-0.0)
     - +9328.5 (+0.0)
   * - shift
     - FF
     - +4797.2 (+0.5)
     - +9.3 (-0.3)
     - +2835.5 (+0.1)
     - +44.4 (+0.0)
     - +9399.2 (+0.0)
   * - mbist
     - SS
     - +14.0 (-0.3)
     - +18.2 (-1.6)
     - +65.3 (+1.8)
     - +104.7 (-0.5)
     - +27.5 (+0.0)
   * - mbist
     - TT
     - +152.3 (-0.2)
     - +13.8 (+0.8)
     - +168.4 (-0.6)
     - +66.6 (-0.0)
     - +183.2 (+0.0)
   * - mbist
     - FF
     - +224.6 (+0.5)
     - +9.3 (-0.3)
     - +214.2 (+0.4)
     - +44.4 (+0.0)
     - +253.9 (+0.0)

The worst setup path stays the flow-table read into ``cooc`` (+14.0 ps against +14.3 ps).
In the stage's own timing the counter paths through the new gates have
+35.7 ps at the slow corner (``count_q[3]`` to ``counter[63]``, the flow's
extraction), and no path of the clear's decode or buffers comes near. Flat
timing of both levels on the ECO's top (``make flat-timing``): setup
+22.8 ps at SS (T31: +23.1 ps), hold +27.2 ps at SS and +13.3 ps at FF,
skew 63.5 ps at SS and 41.0 ps at FF (T31: 63.5 and 40.8 ps). In run E1, whose
rerouted clock nets moved the registers' mean clock arrival 2.6 ps earlier,
flat hold at SS read +24.4 ps on an ``ex_data`` input, whose budget counts
from that mean.

Checks on the ECO
-----------------

The checks below ran on run E2 and the patched copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off (``signoff/apus_edm_eco.toml --record``)
     - SIGNOFF PASS, 30 checks: every goal of the ECO met, equivalence with
       the patched RTL's synthesis, the rtl check on the patched RTL, the 12
       bench runs and gate simulation on the patched copy, coverage 99.7% of
       lines and 99.6% of branches, mutants 28 of 30 and 20 of 20 (survivors
       8 and 10, as in release 1.3), power 256.1 mW
   * - Scan shift (``make scan-sim``)
     - 16 chains hold 29,023 flops, every one shifts; a tied and a swapped
       scan input fail
   * - Floorplan and scan targets (``make eco-floorplan-check``)
     - every check passes on the ECO's database
   * - Workload requirements on the patched copy (``make virus-requirements``)
     - 7 met, 0 missed
   * - Four-state run and credit check on the patched copy
       (``make eco-xcheck eco-credit-check``)
     - pass, and each fails on its bad input
   * - Unit benches on the patched copy (``make eco-unit``)
     - pass

Two checks of the ECO's own were seen to fail on a bad input. The copy,
given a patch with one context line of ``regport.sv`` changed, stopped with
"1 out of 2 hunks FAILED" and make exited with an error. The ECO stage, run
with its cell target set to 210, stopped after the edits with "the ECO adds
211 cells, and its target counts 210". The routing check of the spliced
layout stopped run E2's first build, whose held copy gave M3 the width of a
via definition's rectangle (0.234 um): the held wires then overlapped their
neighbours, the router left 1,173,946 violations, and the final stage
stopped on 4,684 of them.

Reproduction
------------

``make signoff`` from a clean clone of commit 583ad2b, with an empty build
folder and HOME, exited 0 in 2 hours 59 minutes beside other runs. The three
configurations gave SIGNOFF PASS with every figure equal to the working
build's but the simulator's run time. The DEF, netlists and SPEF of P17, T31
and E2, and the ECO's synthesized netlist, were byte-identical, the GDS
apart from its time stamps, and the drop summary and clock-cell table were
the same. ``make release`` in the working build gave SIGNOFF PASS for all
three at the release bars, with 33, 34 and 34 recorded figures reproduced.
``make mutant-proofs`` passed (3 proven, 2 refuted, 7 of 7 controls), and
``.ci/run`` passed in a fresh clone with an empty HOME.
