Shared stage scripts (rerun of P14 and T20)
===========================================

The clock tree, detailed route, finish and view scripts of the partition and
the top were merged into shared scripts in ``flow/common/`` at commit
1dac67c. Each level's script now sources its session setup, sets what
differs and sources the shared script. Before the merge each pair of scripts
was compared line by line. Every difference is listed below with the place
where it now stands.

.. list-table::
   :header-rows: 1

   * - Stage
     - Difference between the levels
     - Now
   * - clock tree
     - The top keeps repairs to the set limits right after opening the stage.
     - ``limit_repairs``, 1 at the top and 0 in the partition
   * - clock tree
     - The partition sources the scan procedures from its own folder, and the
       top sources the same file from the partition's folder.
     - The shared script sources ``flow/probe/scan.tcl``.
   * - clock tree
     - The memory macros' clock pins are called ``banks`` in the partition and
       ``rams`` at the top, with a comment for each.
     - One variable, ``macro_clocks``, and one comment
   * - clock tree
     - After the macros are hung on the tree, the top brings its four
       partition clock pins to one arrival, runs detailed placement and the
       placement check, and delays ``clk_rp`` to the latency of ``clk``.
     - ``flow/top/clock_delays.tcl``, named by ``clock_delays`` and sourced at
       the same point. The detailed placement and check after it in the
       shared script are the two that ended the top's ``clk_rp`` step.
   * - clock tree
     - Comments on the clock wire value, the tree roots of the top and the
       held address nets
     - Kept, in the shared script or in the top's own
   * - detailed route
     - Routing layers M2 to M6 (clocks M4 to M6) in the partition, M2 to M7
       (clocks M4 to M7) at the top
     - ``top_routing_layer``, M6 or M7
   * - finish
     - Title only
     - The level's script keeps its title.
   * - views
     - Database and view names ``apus_probe`` and ``apus_edm``
     - ``level``
   * - views
     - View constraints and folder from ``VIEW_SDC`` and ``VIEW_DIR`` in the
       partition, from ``LEVEL_VIEW_SDC`` and ``LEVEL_VIEW_DIR`` at the top,
       where ``VIEW_DIR`` names the partition's views
     - ``view_sdc`` and ``view_dir``, each level reading its own variables

The environment that make gives each stage (``CORNERS``, ``CORNER``,
``ROUTE_THREADS`` and the view variables) is unchanged. Only the
prerequisites of these stages changed. They now name the shared scripts and,
for the clock tree, ``flow/top/clock_delays.tcl`` and the scan procedures.

Rerun
-----

The rerun used the build folder with the databases of runs P14 and T20, at
commit 1dac67c, with 4 router threads:

.. code-block:: text

   make ROUTE_THREADS=4 build/apus_probe/layout/apus_probe.gds probe-views
   make -o build/apus_edm/layout/7_scan_stitch.odb ROUTE_THREADS=4 build/apus_edm/layout/apus_edm.odb \
     build/apus_edm/views/apus_edm_slow.lib build/apus_edm/views/apus_edm_typical.lib \
     build/apus_edm/views/apus_edm_fast.lib
   make -o build/apus_edm/layout/7_scan_stitch.odb top-gds
   python3 scripts/compare_layouts.py /var/cache/apus-edm/t20 build

``make -n`` asked for exactly the partition's stages 8 to 12 and its three
views. For the top it also asked for synthesis and stages 1 to 7, because the
top netlist depends on the partition's slow view and the top floorplan on its
slow view and abstract, and a rerun of the partition's views gives them new
times. The ``-o`` option held the placed top (``7_scan_stitch``) as it was,
so that only the top's stages 8 to 11, its views and its stream ran. The
partition took 66 s, the top 86 s and the top's stream and merge 11 s.

Results
-------

The comparison with the snapshot of runs P14 and T20 ended with
``57 passed, 0 failed``:

.. list-table::
   :header-rows: 1

   * - Output
     - Partition
     - Top
   * - DEF of stages 8, 9 and 10 and the final DEF
     - equal by diff
     - equal by diff
   * - Databases and netlists of the same stages
     - equal
     - equal
   * - SPEF
     - equal
     - equal
   * - Abstract and slow, typical and fast Liberty views
     - equal
     - equal
   * - Final timing, path and congestion reports, router markers
     - equal
     - equal
   * - Stream
     - equal
     - the top's own stream equal, the merged stream equal but for its times
   * - Timing lines of the logs of stages 8 to 11
     - equal (28, 24, 1 and 6 lines)
     - equal (40, 28, 1 and 9 lines)

No DEF line differs, so none differs only by a date or a header. The merged
top stream is written by the merge at the time it runs, and differs from the
snapshot in the times of its BGNLIB record and its 295 BGNSTR records alone:

.. code-block:: text

   note build/apus_edm/layout/apus_edm.gds: equal but for the times in 296 BGNLIB and BGNSTR records

Apart from the timing lines, the stage logs differ from the snapshot only in
run times, memory figures and the two report paths in each finish log, which
name the checkout folder. The final figures are the same before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - P14
     - Rerun
     - T20
     - Rerun
   * - Setup WNS, slow
     - +9.4 ps
     - +9.4 ps
     - +54.0 ps
     - +54.0 ps
   * - Hold WNS, fast
     - +14.0 ps
     - +14.0 ps
     - +7.2 ps
     - +7.2 ps
   * - Setup skew of ``clk``
     - 196.24 ps
     - 196.24 ps
     - 335.55 ps
     - 335.55 ps
   * - Cells with fill and taps
     - 67,570
     - 67,570
     - 85,123
     - 85,123
   * - Router markers
     - 0
     - 0
     - 0
     - 0
   * - ``clk_rp`` delay buffers
     - \-
     - \-
     - 11
     - 11

The comparison was seen to fail on a copy of the build with one filler moved
by one database unit in the partition's final DEF, one resistance doubled in
its SPEF, its fast view removed, one coordinate byte flipped in the merged
top stream, the marker count taken out of the top's detailed route log and
its slow setup WNS changed to 154.0 ps. It reported each of these six and
ended with ``51 passed, 6 failed``. With that copy as the reference it also
failed on the log without timing lines, and against a missing build folder it
failed all 57 items.

Not rerun
---------

The top's synthesis and stages 1 to 7, the sign-off command, flat timing,
the drop analysis, the kick-loop count and the hand-off set were not run
again. The sign-off results of runs P14 and T20 were made from files that are
byte for byte equal to this rerun's, except for the times in the merged top
stream. In this build folder the partition's views are now newer than the
top netlist, so a later ``make layout`` there will synthesize the top again
and rebuild all of its stages.
