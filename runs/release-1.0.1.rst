=====================================================
release-1.0.1: make signoff on a clean checkout
=====================================================

``make signoff`` ran on a clean checkout of commit ``84193c4``, with the
build folder of the final databases kept (tile-route-4 for the tile,
top-mend-2 for the top). No flow stage ran again. The target wrote the
hand-off constraints of both levels in each mode and corner, timed each of
them from the hand-off views alone, ran both ``signoff run``\ s, compared
the hand-off sessions with them and ran the project's own checks. It took
77 min 46 s (``build/logs/release-1.0.1_make.log``). The layout is that of
top-mend-2 (``runs/top-mend-2-instances.png``,
``runs/top-mend-2-routing.png``).

A first attempt on the same commit was stopped after its top sign-off was
killed for lack of memory, about half an hour into the run, while the
tile's detailed route of a rebuild and a global-route trial of the top ran
beside it. Its tile sign-off had passed. The second attempt, recorded
here, ran beside a clock tree and global route trial of the top and two
analysis sessions, with at most 31 GB of the 47 GB in use.

Sign-off
========

From ``build/logs/release-1.0.1_make.log``::

   SIGNOFF PASS cfr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS cfr_top: 30 passed; not applicable: lock, frozen, antenna, faults

``rebuilt`` now runs at both levels and passed 11 of 11 items at each. It
compares the released views in ``views/`` (LEF, Liberty at SS, TT and FF,
the six hand-off SDC files and the final netlist of each level) with those
that ``make handoff`` built. lock is not applicable in a clean checkout,
which has no locked limits beside it. ``signoff run --only lock`` in the
working tree passed at both levels.

Every figure is that of release-1.0, since the databases are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cfr_tile``
     - ``cfr_top``
   * - setup at SS, func
     - +13.7 ps
     - +1.2 ps
   * - hold at FF, func and shift
     - +3.0 ps
     - +0.03 ps
   * - static drop, VSS
     - 0.217%
     - 1.670%
   * - power
     - 16.57 mW
     - 332.57 mW
   * - mutants, all / control
     - 100% / 95%
     - 100% / 100%
   * - placed cells
     - 49,957
     - 43,991 own

Hand-off timing
===============

``make handoff`` timed each level in each mode at SS, TT and FF from the
hand-off views and the hand-off SDC alone, in an OpenROAD session with the
sign-off installation off its search path. All 12 sessions passed. The
largest gap to the closed block's port slacks was 0.002 ps, over 600 port
slacks of the tile and 522 (func) or 558 (shift) of the top in each session.
After sign-off, ``make handoff-signoff`` compared each session's worst
setup and hold slack, and its worst output setup and hold slack, with the
sign-off run's. The largest gap was 0.043 ps, where the sign-off run prints
its output slacks to five significant digits.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-tile``
     - PASS, 2 chains
   * - ``make scan-top``
     - PASS, 17 chains
   * - ``make xcheck``
     - PASS
   * - ``make flat-timing``
     - PASS in func and shift at SS and FF, 107 items each. Setup +1.2 ps
       at SS, hold 0.0 ps at FF, as in release-1.0
   * - ``make tile-metrics``
     - PASS, read ports +232.5, +240.9, +209.1, +190.4 ps, SLVT 4.1%
   * - ``make check-tile-final``
     - 12 passed
   * - ``make check-top-final``
     - 27 passed

``make bad-inputs`` ran in the working tree at commit ``84193c4`` and
passed: each of its 11 cases failed on its item, the three new ones on an
unresolved SDC, a tile budget moved by 50 ps and a sign-off figure moved by
1 ps. ``make integration-tables INTEGRATION_RUN=release-1.0.1`` rewrote the
integration notes' tables from this run's flat timing, with the same
figures.

Released files
==============

The GDS, SPEF and final databases are too large to commit. Their SHA-256
sums, the same before and after this run, are:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/cfr_tile/6_final.odb``
     - ``ae414233569dec35944bfe015de89050a5d6cc4dc500cfe4d243e22e03032275``
   * - ``build/cfr_tile/6_final.gds`` (``cfr_tile/cfr_tile.gds``)
     - ``993ec722ac7fdf0655f446e49f88c283aeb69c42407bf8905961b34013044a8c``
   * - ``build/cfr_tile/6_final.spef`` (``cfr_tile/cfr_tile_*.spef``)
     - ``96fe25675e7651b190336dec08d47c29304b3ad6bed192946304b207a02981f4``
   * - ``build/cfr_top/6_final.odb``
     - ``8015552645c3d97c1c6704a93bcd0d54665b95b8bd0809aa71cecc312041aca8``
   * - ``build/cfr_top/6_final.gds`` (``cfr_top.gds``)
     - ``e419d964f06bb94b1226c8be13696fdc1db68455f385c7eec7358b228bb3418f``
   * - ``build/cfr_top/6_final.spef`` (``cfr_top_*.spef``)
     - ``e54ac8460ab8bb7527dcc25db2b82308f380eade51ebd631f17e8eb6459dc863``

The names in parentheses are the hand-off copies in ``build/handoff``.

How far the flow has run from an empty build
============================================

``runs/final-stages.rst`` gives every stage of both final databases with
its thread count, its time and the folder that it ran in. The tile's
stages ran in one ``make`` call from an empty folder. The top's final
database was not made that way: four of its stages ran by script in
folders of their own, three ran on fewer threads than the Makefile pins
now, and ``make`` has taken the top from an empty folder only through
global route. This release run rebuilt no stage, so it does not show that
the committed flow reaches these databases from an empty build.
