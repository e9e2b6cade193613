=====================================================
release-1.0: make signoff on a clean checkout
=====================================================

``make signoff`` ran on a clean checkout of commit ``75c9a1b``, with the
build folder of the runs that made the final databases kept (tile-route-4
for the tile, top-mend-2 for the top). Every flow stage is stamped on the
content of its inputs, and none had changed, so no stage was run again.
The target rebuilt the hand-off views' constraint copies, ran both
``signoff run``\ s and then the project's own checks, and took 1 h 38 min.
The layout is that of top-mend-2 (``runs/top-mend-2.png``).

Build stamps
============

A first attempt on commit ``053a485`` re-extracted the tile's
routed database, because the extraction rules depended on the date of
``flow/tile/extract.tcl``, which a new checkout makes new. The SPEF carries
its date, so the tile ECO's stamp changed and the tile's ECO started. It
was stopped within a minute, and the SPEF was given back its former header,
which matched the stamp again. The extractions and the tile's stream for
the top's GDS are now stamped on content like the stages (``3f7bb05``), and
stamps leave out whole-line comments (``75c9a1b``). The kept build's stamps
were rewritten to the new hash only where they matched the old hash of
their current inputs, which every one of the 35 did, and the new extraction stamps were
written with dates before their SPEF files.

Sign-off
========

From ``build/logs/release-1.0_make.log``::

   SIGNOFF PASS cfr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

lock is not applicable in the clean checkout, which has no locked limits
beside it. ``signoff run --only lock`` in the working tree passed at both
levels. The top's drc took 31 min on 549 of the die's 2,744 windows, the
sample that the command draws.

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
   * - static drop, VSS / VDD
     - 0.217% / 0.184%
     - 1.670% / 1.645%
   * - power
     - 16.57 mW
     - 332.57 mW
   * - mutants, all / control
     - 100% / 95% (survivor 97)
     - 100% / 100%
   * - line / branch coverage
     - 100% / 100%
     - 99.82% / 99.64%
   * - placed cells
     - 49,957
     - 43,991 own
   * - router violations, drc
     - 0, 0
     - 0, 0

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-tile``
     - PASS, 2 chains (2,656 and 2,657 flops), 44 s
   * - ``make scan-top``
     - PASS, 17 chains (5,602 to 5,718 flops, and 291), 673 s
   * - ``make xcheck``
     - PASS, every output known in every cycle after the resets
   * - ``make flat-timing``
     - PASS in func and shift at SS and FF, 107 items each
   * - ``make tile-metrics``
     - PASS, read ports +232.5, +240.9, +209.1, +190.4 ps, SLVT 4.1%
   * - ``make check-tile-final``
     - 12 passed, utilization 58.2%
   * - ``make check-top-final``
     - 27 passed, channels 9.774 to 10.000 um

The flat timing, from ``build/checks/flat_*.log``:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
     - Block skew
   * - func, SS
     - +1.2 ps
     - +6.3 ps
     - 97.4 ps (490.0 to 587.4 ps)
   * - func, FF
     - +189.3 ps
     - 0.0 ps
     - 91.7 ps (298.2 to 390.0 ps)
   * - shift, SS
     - +7,300.9 ps
     - +6.3 ps
     - 97.4 ps
   * - shift, FF
     - +7,524.1 ps
     - 0.0 ps
     - 91.7 ps

The tiles' registers arrive at 521.8 to 587.4 ps at SS, the top's own at
490.0 to 561.1 ps, the host registers at 513.4 to 553.7 ps and the SRAM
clock pins at 389.7 to 428.9 ps (estimate). The AXI4-Lite clock's worst
setup slack is +107.2 ps. The read ports' slacks are the same at every
tile, because each path lies inside one tile and the common part of its
clock path is removed. ``make integration-tables INTEGRATION_RUN=release-1.0``
rewrote the integration notes' tables from these logs, and their figures
are those of top-mend-2.

``make bad-inputs`` ran once in the working tree at commit ``e9111c9``
(whose flow differs from ``75c9a1b`` in comments only) and passed: each of
its 8 cases failed on its item.

Not run
=======

The flow was not run from an empty build folder. The route and the four
reroutes of the top alone take over six hours (see ``signoff/pending``,
``cfr_top_route``), so that run does not fit one working session. The
insertion margin, the hold buffer count and the reroute time stay open as
listed in ``signoff/pending``.
