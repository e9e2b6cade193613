=====================================================
release-1.2: make signoff on a clean checkout
=====================================================

``make signoff`` ran on a clean checkout of commit ``221faf5``, with the
build folder of the final databases kept (tile-route-4 for the tile,
top-route-12 for the top). No flow stage ran again. The target timed each
level's hand-off views in each mode and corner, ran both ``signoff run``\ s,
compared the hand-off sessions with them and ran the project's own checks.
It took 82 min 46 s (``build/logs/release-1.2_make.log``). The hand-off
timing sessions ran again, since their logs are plain ``make`` targets and
the checkout's files were new; the hand-off views themselves, which hang on
the stamps, were not rebuilt. The layout is that of top-route-12
(``runs/top-route-12-instances.png``, ``runs/top-route-12-routing.png``).

CI (``bash .ci/run`` with an empty HOME) passed 8 of 8 steps on clean
clones of ``221faf5`` and of ``7bfdaee``, beside this run.

Sign-off
========

From ``build/logs/release-1.2_make.log``::

   SIGNOFF PASS cfr_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS cfr_top: 30 passed; not applicable: lock, frozen, antenna, faults

lock is not applicable in a clean checkout, which has no locked limits
beside it; ``signoff lock`` in the working tree passed. ``rebuilt`` passed
at both levels: it compares the views in ``views/`` (LEF, Liberty at SS, TT
and FF, the six hand-off SDC files and the final netlist of each level)
with those that ``make handoff`` built, and the top's views were committed
from top-route-12's ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cfr_tile``
     - ``cfr_top``
   * - setup at SS, func
     - +13.7 ps
     - +2.7 ps
   * - hold at FF, func and shift
     - +3.0 ps
     - +3.5 ps
   * - port skew at SS, ``clk``
     - \-
     - 45.1 ps (at most 50)
   * - static drop, VSS
     - 0.217%
     - 1.670%
   * - power
     - 16.57 mW
     - 332.30 mW
   * - mutants, all / control
     - 100% / 95%
     - 100% / 100%
   * - placed cells
     - 49,957
     - 45,045 own

Hand-off timing
===============

The hand-off sessions timed each level in each mode at SS, TT and FF from
the hand-off views and the hand-off SDC alone, in an OpenROAD session with
the sign-off installation off its search path. All 12 sessions passed, with
every port slack of the closed block within 0.002 ps (600 port slacks of
the tile and 522 or 558 of the top in each session). After sign-off, ``make
handoff-signoff`` compared each session's worst setup and hold slack, and
its worst output setup and hold slack, with the sign-off run's; all passed,
and the largest gap was 0.047 ps, where the sign-off run prints its output
slacks to five significant digits.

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
     - PASS in func and shift at SS and FF, 107 items each. Setup +2.7 ps
       at SS, hold +3.5 ps at FF, as in top-route-12
   * - ``make tile-metrics``
     - PASS, read ports +232.5, +240.9, +209.1, +190.4 ps, SLVT 4.1%
   * - ``make check-tile-final``
     - 12 passed
   * - ``make check-top-final``
     - 27 passed

``make bad-inputs`` was not run for this release. ``make
integration-tables INTEGRATION_RUN=top-route-12`` rewrote the integration
notes' tables from the flat timing of top-route-12 in the working tree,
on the same databases as this run.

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
     - ``2e0021614a406a185c1ed20a01154cac8213c49d9169129886093d13658b2db9``
   * - ``build/cfr_tile/6_final.spef`` (``cfr_tile/cfr_tile_*.spef``)
     - ``e671efac7f47f824c393f3dd7a4d981379e64793287fc4a7c5a4ff299325bc96``
   * - ``build/cfr_top/6_final.odb``
     - ``8ba27a005737c8960968e5c49f930b641c61aa9d829f143614d84ee1880dd457``
   * - ``build/cfr_top/6_final.gds`` (``cfr_top.gds``)
     - ``f326cfc78634d4dcafd3ce39193f839aa8d109b83e9bb1415f74f936d5ac547f``
   * - ``build/cfr_top/6_final.spef`` (``cfr_top_*.spef``)
     - ``9ea019ed45a4748870bbdd8083b1108e29f8865a3a7a682564b00608a172b044``

The names in parentheses are the hand-off copies in ``build/handoff``. The
tile's final database is byte for byte that of release 1.0.1; its GDS and
SPEF differ from the sums in release-1.0.1's record, since the rebuild of
top-route-8 wrote them again. The cause of that difference was not
examined.

How far the flow has run from an empty build
============================================

The tile's stages ran in one ``make`` call from an empty folder
(tile-route-4, again in top-route-8). For the top, ``make`` ran every stage
from an empty folder through top-route-10's ECO and swap round. The
useful-skew, launch and trim stages and the final stage ran by hand in the
same folder with the Makefile's commands and thread counts (top-route-11,
top-route-12), and their stamps were written afterwards without running a
stage. This release run rebuilt no stage, so it does not show that the
committed flow reaches these databases from an empty build in one call.
