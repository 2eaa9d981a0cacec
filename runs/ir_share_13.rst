Partition drop share at release 1.3 (G10, G11, P17)
===================================================

Release 1.2's partition (run P16) read 0.671% of its own drop on VSS at the
project's propagated power, at two cells at (73.5, 138.2) um, against its
0.5% share. This record traces that spot, makes ``make ir-maps`` judge each
level's share, and gives the grid change that meets it.

Each figure below is the partition alone, with its M6 supply pins held at
the rail, at the typical corner (0.7 V) and the activity of ``u_probe1``
unless noted. Layer figures come from the partition's own grid deck solved
in the circuit simulator, read at the worst node and the via stack above it.

Where the drop was
------------------

The spot is a cluster of cells that the propagated activity gives very high
power, in the east half of the partition, where the M5 straps stood every
1.296 um:

.. code-block:: text

   P16 VSS worst node (73.494, 138.24) um: 4.70 mV, 0.671%
     _38039_ AND2x2   41.7 uW      _37475_ XNOR2x1  37.6 uW
   cells in x 66 to 80 um, y 135.5 to 142 um: 2.18 mW
   5.4 um bin at (70.2, 135.0) um: 1,124 uW, against 103 uW for the mean bin

Both cells, and the rest of the cluster, are the normalize stage's suffix
counters: every path into them starts at the register
``u_normalize.s1_keep``. Their XOR gates get several transitions a cycle from
the propagated activity (sign-off gives the same two cells 1.1 and 1.2 uW),
and the cluster draws eleven times the mean power density.

The other causes were checked and ruled out:

.. list-table::
   :header-rows: 1

   * - Cause
     - Finding in P16
   * - A via stack dropped by the grid generator
     - Every VSS via of the M2 to M5 stacks is present at each of the 31
       straps and 46 rails in x 55 to 95 um, y 125 to 150 um. The generator's
       PDN-0195 drops lie along the banks' halos, below y 86.4 um.
   * - A gap in the straps or rails
     - None. The VSS M6 straps stand at y 136.05 and 141.45 um, and the node
       lies between them.
   * - A keep-out
     - None within 40 um. The nearest bank ends below y 86.4 um.
   * - The pin window's buffers
     - The pins stand on the east edge (x 108.864 um), 35 um away, and the
       cells of the spot are the normalize stage's, not pin buffers.

The drop grows from the M6 pin down the stack, and the M5 run and the stack
carry most of it:

.. list-table::
   :header-rows: 1

   * - Layer
     - P16 at (73.494, 138.24) um
     - P17 at (73.737, 139.32) um
     - P17 worst, (31.077, 106.38) um
   * - M6 pins
     - 0
     - 0
     - 0
   * - M5
     - 1.73 mV
     - 1.17 mV
     - 1.11 mV
   * - M4
     - 2.14 mV
     - 1.50 mV
     - 1.45 mV
   * - M3
     - 2.88 mV
     - 2.02 mV
     - 1.97 mV
   * - M2
     - 3.85 mV
     - 2.45 mV
     - 2.51 mV
   * - M1 (cell pin)
     - 4.70 mV
     - 2.89 mV
     - 3.12 mV

The fix
-------

The cluster cannot be moved without moving the normalize stage, so the grid
over it is made denser. The M5 straps already repeated every 0.864 um over
the west half, where the hash rounds stand. Two grids were laid out in full
(``make probe-gds probe-views``) on the release 1.2 RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - P16
     - G10: 0.864 um up to 20 um from the pin edge
     - G11 (P17): 0.864 um over the whole width
   * - M5 straps every 0.864 um up to
     - x 52.428 um
     - x 88.716 um
     - x 106.860 um
   * - M5 routing resource
     - 243,100
     - 217,220 (-10.6%)
     - 203,987 (-16.1%)
   * - M3 routing resource
     - 356,432
     - 351,058
     - 347,833 (-2.4%)
   * - Global route over
     - 183 tracks on 180 edges
     - 304 tracks on 301 edges
     - 400 tracks on 391 edges
   * - Edges short, tightest spot
     - none, 114%
     - none, 114%
     - none, 116%
   * - Setup and hold at global route
     - +17.2, +12.9
     - +33.5, +14.0
     - +21.6, +14.5
   * - Router markers
     - 0
     - 0
     - 0
   * - Finish: setup slow, hold fast
     - +20.8, +11.5
     - +38.3, +13.0
     - +27.5, +13.3
   * - Own drop, VSS and VDD
     - 0.671%, 0.511%
     - 0.553%, 0.484%
     - 0.447%, 0.385%

G10 kept 1.296 um along the pin edge, where the command queue's wires rise
to the pins. Its placement moved with the grid, and the same cluster still
drew the worst drop, at (73.0, 139.3) um. G11 takes
the dense straps over the whole width and is the flow's grid from commit
1d4722a. Its layout is run P17, reproduced byte for byte by ``make layout``
in the working build. With every copy's activity P17 reads 3.12 to 3.13 mV
(0.446% to 0.447%) on VSS and 2.69 to 2.70 mV (0.384% to 0.386%) on VDD, so
0.559% at 1.25 times against 0.625%. Its worst spot is now the hash rounds'
XOR cluster at (31.1, 106.4) um, whose paths start at
``u_hash.g_round[].state``. The normalize cluster reads 2.89 mV.

With the netlist run's activity (``make virus-activity-gate`` on P17 and
T23's top netlist) the partition alone reads 0.858 mV (0.123%) on VDD and
0.796 mV (0.114%) on VSS with every copy's activity. The propagated activity
is the higher, so the share rows are judged on it. ``make ir-maps
IR_ACTIVITY=gate`` on the final layouts (P17 and T31) gives the same
0.86 and 0.80 mV (see the record of release 1.3).

The share in ``make ir-maps``
-----------------------------

``make ir-maps`` now judges each level's own drop beside the coupled limits:
the partition alone with each copy's activity on each rail at most 0.5% at
1x and 0.625% at 1.25 times, and the top alone, with every copy's current
drawn at its pins, at most 1.9% and 2.375%. That is 20 more rows, 46 in all.
Run on the figures of P16 and T23, the new rows fail:

.. code-block:: text

   FAIL VDD apus_probe own share with the activity of u_probe1, 1.0x: 3.58 mV, 0.511% (limit 0.5%)
   PASS VDD apus_edm own share, 1.0x: 6.88 mV, 0.983% (limit 1.9%)
   FAIL VSS apus_probe own share with the activity of u_probe1, 1.0x: 4.70 mV, 0.671% (limit 0.5%)
   FAIL VSS apus_probe own share with the activity of u_probe1, 1.25x: 5.88 mV, 0.840% (limit 0.625%)
   PASS VSS apus_edm own share, 1.25x: 8.71 mV, 1.244% (limit 2.375%)
   FAIL: 30 of 46 limits met

The results on the release 1.3 layouts are in the record of release 1.3.

Unchecked
---------

- G10 and G11 were judged with the activity of ``u_probe1`` alone, and only
  P17 with all four copies.
- The layer figures are read at one node and its stack. The solver's own
  worst node is the one of the table.
- The share limits' figures come from the project's solver, not from the
  sign-off command, whose partition drop of P16 is 0.11%.
