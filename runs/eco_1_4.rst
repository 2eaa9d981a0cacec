Release 1.4: the counter clear as an ECO on run T31 (run E1)
============================================================

Run E1 adds the statistics counter clear (``CONTROL`` bit 3) to run T31, the
routed top of release 1.3, as a functional ECO (``make eco``, stage
``flow/eco/counter_clear.tcl``). The start is T31's final database as
``make layout`` builds it, read with its sign-off parasitics. The partition,
run P17, is not touched. The RTL, testbench and model change is
``eco/counter_clear.patch``, applied to a copy in ``build/eco/src``.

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

.. image:: images/eco14_region_E1.png

.. image:: images/eco14_top_E1.png

The router's edit session took out fill where the new cells needed sites,
routed the changed nets with no overflow and ended detailed routing with 0
markers. Sign-off's frozen check, against T31 as ``make`` builds it::

    PASS  frozen       6 of 6 items passed, 52 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=211 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=476

Nets rerouted
-------------

The patch changes the pins of 418 nets: the 192 old next-state nets, which
now end at the gates, the 15 register outputs that also feed the decode, and
211 new nets. That count is the ECO's target, set before the run. Sign-off
counts 476. A comparison of the two DEFs, net by net, finds the other 58
with the same pins and new wires: 32 signal nets of synthesis, 16 nets of
repair buffers, 9 clock nets (four roots, one branch and four leaves) and one
branch of the scan-enable tree. For 56 of them every new wire point lies
within 5 um of a new cell (half within 1.6 um), so the router moved them to
make room for the new cells' pins and wires. One clock root changed 168 um
away from any new cell, and one net changed its routing text with no new
point.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Unchanged nets moved
     - Nets rerouted
   * - Edit session, plain (run E1)
     - 58
     - 476
   * - Every unchanged routed net (30,099) given to the router as first to
       route, which gives way last
     - 57
     - 475 (from the DEF comparison; sign-off's frozen check was not run)

The router's help says that routed wires in the design are kept but may be
moved to make way, so the target stays open in ``signoff/pending`` with its
figure. Holding the other wires as special wires in a scratch session, and
splicing the new nets' wiring back, was not tried. The clock tree keeps its
cells, places and sinks, and the flat skew is unchanged (below).

Timing
------

Sign-off slack of the ECO's top in every mode and corner, with its change
from T31's sign-off in brackets. The table is written by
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
     - +13.8 (-0.6)
     - +20.0 (+0.2)
     - +63.3 (-0.1)
     - +105.1 (-0.0)
     - +27.5 (+0.0)
   * - func
     - TT
     - +152.0 (-0.5)
     - +13.1 (+0.0)
     - +169.0 (-0.0)
     - +66.5 (-0.2)
     - +183.2 (+0.0)
   * - func
     - FF
     - +224.1 (-0.0)
     - +9.4 (-0.2)
     - +214.0 (+0.2)
     - +44.3 (-0.0)
     - +253.9 (+0.0)
   * - shift
     - SS
     - +4648.0 (-0.1)
     - +20.0 (+0.2)
     - +2572.5 (-0.8)
     - +105.1 (-0.0)
     - +9172.8 (+0.0)
   * - shift
     - TT
     - +4741.9 (-0.1)
     - +13.1 (+0.0)
     - +2746.2 (-0.4)
     - +66.5 (-0.2)
     - +9328.5 (+0.0)
   * - shift
     - FF
     - +4796.7 (+0.0)
     - +9.4 (-0.2)
     - +2835.3 (-0.1)
     - +44.3 (-0.0)
     - +9399.2 (+0.0)
   * - mbist
     - SS
     - +13.8 (-0.6)
     - +20.0 (+0.2)
     - +63.3 (-0.1)
     - +105.1 (-0.0)
     - +27.5 (+0.0)
   * - mbist
     - TT
     - +152.0 (-0.5)
     - +13.1 (+0.0)
     - +169.0 (-0.0)
     - +66.5 (-0.2)
     - +183.2 (+0.0)
   * - mbist
     - FF
     - +224.1 (-0.0)
     - +9.4 (-0.2)
     - +214.0 (+0.2)
     - +44.3 (-0.0)
     - +253.9 (+0.0)

The worst setup path stays the flow-table read into ``cooc`` (+13.8 ps
against +14.3 ps). In the stage's own timing the counter paths through the
new gates have +35.7 ps at the slow corner (``count_q[3]`` to
``counter[63]``, the flow's extraction), and no path of the clear's decode
or buffers comes near. Flat timing of both levels on the ECO's top
(``make flat-timing``): setup +22.5 ps at SS (T31: +23.1 ps), hold +24.4 ps
at SS and +13.3 ps at FF, skew 63.5 ps at SS and 40.9 ps at FF (T31: 63.5 and
40.8 ps).

Checks on the ECO
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off (``signoff/apus_edm_eco.toml``)
     - every check passes but the goal ``nets_rerouted``, which is pending:
       equivalence with the patched RTL's synthesis, the rtl check on the
       patched RTL, the 12 bench runs and gate simulation on the patched
       copy, coverage 99.7% of lines and 99.6% of branches, mutants 28 of
       30 and 20 of 20 (survivors 8 and 10, as in release 1.3), power
       256.1 mW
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
211 cells, and its target counts 210".
