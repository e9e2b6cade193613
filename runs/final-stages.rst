=================================
Stages of the released databases
=================================

The released tile database (tile-route-4, ``build/cfr_tile/6_final.odb``)
was made by one ``make`` call in ``build/cfr_tile`` on the present build
machine. The released top database (top-mend-2,
``build/cfr_top/6_final.odb``) was made by 25 stages from four runs, and
four of those stages ran in folders of their own. Stages that ran and were
later replaced, such as top-route-7's first ECO with ``TOP_ECO=swap`` or
top-mend-1's final stage, are left out.

A wall time comes from the tool's own lines where it prints one: the
``Elapsed time`` lines of the ORFS steps and the router's last ``DRT-0267``
line. The stage scripts print no time, so every other figure is read from
file dates and marked *dates*. It runs from the creation of the stage's log,
which ``tee`` opens as the stage starts (``stat -c %w``), to the last write
of its database or log (``ls -l --time-style=full-iso``). A figure in
parentheses is the ``detailed_route`` command alone. Thread counts are the
``-threads`` value on the recipe line that ``make`` printed, or the script
that ran the stage. The Makefile is named where no command line was kept.

cfr_tile
========

Every stage ran in ``build/cfr_tile`` by ``make tile-gds top-tile-lef
top-tile-libs``, whose output is ``build/logs/tile_all.log``. That log
gives each stage's thread count. Paths are under ``build/cfr_tile``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Writes
     - Run
     - Threads
     - Wall time
     - Folder
     - Source of the time
   * - synthesis
     - ``results/asap7/cfr_tile/base/1_2_yosys.v``, ``1_synth.odb``
     - top-route-5 (tile-route-4 rebuilt)
     - 4 (``NUM_CORES``)
     - 1 min 47 s
     - ``build/cfr_tile``, make
     - ``Elapsed time`` of ``1_1_yosys_canonicalize.log``, ``1_2_yosys.log``
       and ``1_synth.log`` in ``logs/asap7/cfr_tile/base``
   * - floorplan
     - ``1_floorplan.odb``
     - top-route-5
     - 4
     - 6 s
     - ``build/cfr_tile``, make
     - ``logs/1_floorplan.log``, dates
   * - power grid
     - ``2_pdn.odb``
     - top-route-5
     - 4
     - 22 s
     - ``build/cfr_tile``, make
     - ``logs/2_pdn.log``, dates
   * - scan
     - ``3_scan.odb``, ``scan_chains.txt``
     - top-route-5
     - 4
     - 16 s
     - ``build/cfr_tile``, make
     - ``logs/3_scan.log``, dates
   * - placement
     - ``4_place.odb``
     - top-route-5
     - 4
     - 4 min 56 s
     - ``build/cfr_tile``, make
     - ``logs/4_place.log``, dates
   * - clock tree
     - ``5_cts.odb``
     - top-route-5
     - 4
     - 1 min 43 s
     - ``build/cfr_tile``, make
     - ``logs/5_cts.log``, dates
   * - global route
     - ``6_1_groute.odb``
     - top-route-5
     - 4
     - 10 min 8 s
     - ``build/cfr_tile``, make
     - ``logs/6_1_groute.log``, dates
   * - detailed route
     - ``6_2_droute.odb``, ``6_route.odb``
     - top-route-5
     - 12
     - 21 min 30 s (19 min 28 s)
     - ``build/cfr_tile``, make
     - ``logs/6_2_droute.log``, dates and ``DRT-0267``
   * - extraction
     - ``6_route.spef``
     - top-route-5
     - 4
     - 10 s
     - ``build/cfr_tile``, make
     - creation of ``logs/6_route_extract.log`` to the SPEF's ``*DATE``
   * - ECO
     - ``6_3_eco.odb``, the same bytes as ``6_route.odb``
     - top-route-5
     - 12
     - 40 s
     - ``build/cfr_tile``, make
     - creation of ``logs/6_3_eco.log`` to ``6_3_eco.odb``, dates
   * - final
     - ``6_final.odb``, ``6_final.v``, ``6_final.spef``
     - top-route-5
     - 4
     - 30 s
     - ``build/cfr_tile``, make
     - ``logs/7_final.log``, dates
   * - GDS
     - ``6_final.gds``
     - top-route-5
     - 4 (``NUM_CORES``)
     - 6 s
     - ``build/cfr_tile``, make
     - ``Elapsed time`` of ``logs/asap7/cfr_tile/base/6_1_merge.log``

The tile's databases are not those of tile-route-4's own run. After the
build machine was replaced, the rebuild recorded in top-route-5 made them
again from committed files, with tile-route-4's router counts (13,769,
2,059, 1,458, 53 and 0) and its sign-off figures (setup +13.7 ps, hold
+3.0 ps). The detailed route took 21 min 30 s on this machine, against
41 min in tile-route-4's run on the earlier one.

cfr_top
=======

Paths are under ``build/cfr_top`` unless given in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - Writes
     - Run
     - Threads
     - Wall time
     - Folder
     - Source of the time and the threads
   * - synthesis
     - ``results/asap7/cfr_top/base/1_2_yosys.v``
     - top-route-5
     - 4 (``NUM_CORES``)
     - 37 s
     - ``build/cfr_top``, make
     - ``Elapsed time`` of ``1_1_yosys_canonicalize.log`` and
       ``1_2_yosys.log`` in ``logs/asap7/cfr_top/base``. Threads from
       ``build/logs/top_synth.log``
   * - tile abstract
     - ``tile/cfr_tile.lef``
     - top-route-5
     - 4
     - 3 s
     - ``build/cfr_top``, the tile's make call
     - ``logs/tile_lef.log``, dates. Threads from ``build/logs/tile_all.log``
   * - tile timing views
     - ``tile/cfr_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - top-route-5
     - 4
     - 1 min 8 s
     - ``build/cfr_top``, the tile's make call
     - ``logs/tile_SS.log``, ``tile_TT.log``, ``tile_FF.log``, dates (22,
       23 and 24 s). Threads from ``build/logs/tile_all.log``
   * - floorplan
     - ``1_floorplan.odb``
     - top-route-5
     - 4
     - 1 s
     - ``build/cfr_top``, ``make top-groute``
     - ``logs/1_floorplan.log``, dates. Threads from the Makefile
   * - power grid
     - ``2_pdn.odb``
     - top-route-5
     - 4
     - 1 min 17 s
     - ``build/cfr_top``, make
     - ``logs/2_pdn.log``, dates. Threads from the Makefile
   * - scan
     - ``3_scan.odb``
     - top-route-5
     - 4
     - 15 s
     - ``build/cfr_top``, make
     - ``logs/3_scan.log``, dates. Threads from the Makefile
   * - placement
     - ``4_place.odb``
     - top-route-5
     - 4
     - 3 min 40 s
     - ``build/cfr_top``, make
     - ``logs/4_place.log``, dates. Threads from the Makefile
   * - clock trees
     - ``5_cts_trees.odb``, ``5_cts.odb``, ``scan_chains.txt``
     - top-route-7 (B)
     - 4
     - 26 min 3 s
     - ``build/runB``, script, copied in
     - ``build/runB/logs/5_cts.log``, dates. Threads from ``build/runB/run.sh``
   * - global route
     - ``6_1_groute.odb``
     - top-route-7 (B)
     - 4
     - 38 min 40 s
     - ``build/runB``, script, copied in
     - ``build/runB/logs/6_1_groute.log``, dates. Threads from ``build/runB/run.sh``
   * - detailed route
     - ``6_2_droute.odb``, ``6_route.odb``
     - top-route-7 (B)
     - 8
     - 1 h 27 min 57 s (1 h 25 min 59 s)
     - ``build/runB``, script, copied in
     - ``build/runB/logs/6_2_droute.log``, dates and ``DRT-0267``. Threads from
       ``build/runB/route.sh``
   * - extraction
     - ``6_route.spef``
     - top-route-7
     - 4
     - 22 s
     - ``build/cfr_top``, make
     - ``logs/6_route_extract.log``, dates. Threads from make's printed output
   * - ECO, full repair (``TOP_ECO=1``)
     - ``6_3_eco.odb``
     - top-route-7
     - 8
     - 1 h 24 min 31 s (1 h 20 min 30 s)
     - ``build/cfr_top``, make
     - creation of make's printed output to the last write of
       ``logs/6_3_eco.log``, dates and ``DRT-0267``. Threads from
       make's printed output
   * - extraction
     - ``6_3_eco.spef``
     - top-route-7
     - 4
     - 30 s
     - ``build/cfr_top``, make
     - ``logs/6_3_eco_extract.log``, dates. Threads from
       make's printed output
   * - swap round
     - ``6_4_swap.odb``
     - top-route-7
     - 4
     - 1 min 22 s
     - ``build/cfr_top``, make
     - ``logs/6_4_swap.log``, dates. Threads from make's printed output
   * - extraction
     - ``6_4_swap.spef``
     - top-mend-1
     - 4
     - 32 s
     - ``build/cfr_top``, make
     - ``logs/6_4_swap_extract.log``, dates. Threads from the Makefile
   * - mend
     - ``6_5_mend.odb``
     - top-mend-1
     - 12
     - 1 h 28 min 53 s (1 h 8 min 56 s)
     - ``build/cfr_top``, make
     - ``logs/6_5_mend.log``, dates and ``DRT-0267``. Threads from
       make's printed output
   * - extraction
     - ``6_5_mend.spef``
     - top-mend-1
     - 4
     - 26 s
     - ``build/cfr_top``, make
     - ``logs/6_5_mend_extract.log``, dates. Threads from make's printed output
   * - fix
     - ``6_6_fix.odb``
     - top-mend-1
     - 12
     - 1 h 4 min 2 s (1 h 0 min 6 s)
     - ``build/cfr_top``, make
     - ``logs/6_6_fix.log``, dates and ``DRT-0267``. Threads from
       make's printed output
   * - extraction
     - ``6_6_fix.spef``
     - top-mend-2
     - 4
     - 24 s
     - ``build/cfr_top``, make
     - ``logs/6_6_fix_extract.log``, dates. Threads from the Makefile
   * - leaf
     - ``6_7_leaf.odb``
     - top-mend-2
     - 10
     - 1 h 21 min 2 s (1 h 12 min 20 s)
     - ``build/leaf``, script, copied in
     - ``build/leaf/leaf.log``, dates and ``DRT-0267``. Threads from the
       top-mend-2 record, since no command line was kept
   * - extraction
     - ``6_7_leaf.spef``
     - top-mend-2
     - 4
     - 26 s
     - ``build/cfr_top``, make
     - ``logs/6_7_leaf_extract.log``, dates. Threads from make's printed output
   * - last swap round
     - ``6_8_swap.odb``
     - top-mend-2
     - 4
     - 1 min 19 s
     - ``build/cfr_top``, make
     - ``logs/6_8_swap.log``, dates. Threads from make's printed output
   * - final
     - ``6_final.odb``, ``6_final.v``, ``6_final.spef``,
       ``reports/final.txt``
     - top-mend-2
     - 4
     - 1 min 51 s
     - ``build/cfr_top``, make
     - ``stamps/final`` to the last write of ``logs/7_final.log``, dates. Threads from
       make's printed output
   * - tile stream
     - ``tile_stream.gds``
     - top-route-7
     - 1 (``python3``)
     - under 1 s
     - ``build/cfr_top``, make
     - ``tile_stream.gds``, dates. Threads from the Makefile
   * - GDS
     - ``6_final.gds``
     - top-mend-2
     - 4 (``NUM_CORES``)
     - 21 s
     - ``build/cfr_top``, make
     - ``Elapsed time`` of ``logs/asap7/cfr_top/base/6_1_merge.log``.
       Threads from make's printed output

The router's own lines for the stages that route::

   build/cfr_tile/logs/6_2_droute.log  cpu time = 03:10:58, elapsed time = 00:19:28
   build/runB/logs/6_2_droute.log      cpu time = 09:31:15, elapsed time = 01:25:59
   build/cfr_top/logs/6_3_eco.log      cpu time = 09:06:11, elapsed time = 01:20:30
   build/cfr_top/logs/6_5_mend.log     cpu time = 10:12:11, elapsed time = 01:08:56
   build/cfr_top/logs/6_6_fix.log      cpu time = 08:59:32, elapsed time = 01:00:06
   build/leaf/leaf.log                 cpu time = 08:44:42, elapsed time = 01:12:20

Stages outside the flow's folder or thread counts
=================================================

Every tile stage ran in ``build/cfr_tile`` by ``make``, on the thread
counts that the Makefile pins now.

Four stages of the top ran outside ``build/cfr_top``, each by running the
stage's script directly in ``openroad``. For top-route-7 these are the
scripts of commit ``7c098b7``, and for the leaf stage the committed script,
as its record states.

- top-route-7's clock tree stage and global route ran in ``build/runB``
  (``run.sh``), on a copy of ``build/cfr_top/4_place.odb``. Their databases
  and logs were copied into ``build/cfr_top`` at 09:18, with the commit of
  the clock tree stage (``7c098b7``), and each stage's stamp was written
  there, so that ``make`` takes them as built. ``5_cts_trees.odb`` and
  ``scan_chains.txt`` were copied with their dates.
- top-route-7's detailed route ran in ``build/runB`` (``route.sh``). Its
  databases and log were copied in at 09:57 with the stage's stamp.
- top-mend-2's leaf stage ran in ``build/leaf`` on copies of
  ``6_6_fix.odb`` and of the extraction that top-mend-1's final stage wrote
  from it (SPEF header 18:31:02). ``make`` then extracted
  ``6_6_fix.spef`` in ``build/cfr_top``, the leaf stamp was written, and
  ``6_7_leaf.odb`` and its log were copied in at 20:27.

Three stages ran on fewer threads than the twelve that the Makefile pins
for them now (``OPENROAD12``). top-route-7's detailed route (``route.sh``)
and its ECO, which ``make`` ran as ``openroad -threads 8``, ran on eight,
and top-mend-2's leaf stage ran on ten.

Every other stage of the top ran on the count that the Makefile pins now.

Totals
======

The tile's stages take 42 min 14 s in the table. The one ``make`` call that
ran them took 42 min 27 s from its start (01:13:27) to ``6_final.gds``
(01:55:55).

The top's 25 stages take 8 h 5 min 42 s. The detailed route and the four
stages that reroute (ECO, mend, fix and leaf) account for 6 h 46 min 25 s
of it, the clock tree stage and global route for 1 h 4 min 43 s, and
everything else for 14 min 34 s. The stages were spread over 19 h 24 min
from the top's synthesis (01:20) to its GDS (20:44), because trials,
sign-off runs and checks ran between them. Both levels together take
8 h 47 min 56 s of stage time.

These are wall times on a shared machine. top-route-7's clock tree stage
and global route ran beside the trials A and C of that record, and its
detailed route and ECO beside C's detailed route on seven threads, so they
are not the times of an idle machine.

Logs that do not hold their run
===============================

- The tile's ``6_route_extract.log`` and ``6_3_eco.log`` were overwritten
  at 22:23 by the extraction and the stopped ECO of release-1.0's first
  attempt (release-1.0, Build stamps), so they hold no line of the run that
  made the databases. Their times come from each log's creation and from
  ``6_3_eco.odb`` or the SPEF's header. ``6_3_eco.odb`` is the same file,
  byte for byte, as ``6_route.odb``, as in tile-route-4, whose ECO found
  nothing to repair.
- In ``build/cfr_top`` the logs of the clock tree stage, global route and
  detailed route are copies of those in ``build/runB``, and their creation
  dates belong to earlier runs. The times come from ``build/runB``.
- ``6_3_eco.odb`` of the top carries 11:30:27, later than the end of its
  log (11:27:18), because its stamp was rewritten and the database touched
  before the swap round ran. The log gives the end.
- The output of ``make top-groute`` (``build/logs/top_groute.log``) was
  overwritten by a later global route, so the thread counts of the top's
  floorplan, power grid, scan and placement are the Makefile's.

From an empty build folder
==========================

The flow has not been run from an empty build folder to both released
databases in one folder, and release-1.0 ran on the kept build. The records
show how far it has run. On the present build machine (top-route-5), one
``make`` call took the tile from an empty ``build/cfr_tile`` to its GDS and
the top's tile views, and ``make top-groute`` took the top from synthesis
through global route in ``build/cfr_top``. The top never ran further from
empty in that folder. top-route-6's clock tree stage was resumed by hand
from its trees database after ``EST-0104``, its detailed route ran in
``build/droute6``, and top-route-7's clock tree stage, global route and
detailed route ran in ``build/runB``. On the earlier machines the tile was
built from empty to GDS in tile-route-2 and in tile-route-3 (whose ECO ended
at 1,407 violations), and top-route-2 reached GDS in ``build/cfr_top`` by
``make`` from an existing scan database with the ECO left out. None of
those build folders is kept.
