=====================================================
tile-route-2: tile route, ECO, extraction, GDS, views
=====================================================

The whole tile flow was run again from synthesis on an empty build folder
(``make tile-gds top-tile-lef top-tile-libs``), with the global-route repair
given a slew margin of 25% and a capacitance margin of 10%, and the ECO stage
that mends the slew misses left after detailed routing.

Global route
============

No overflow on M2 to M5 (26.4% of the tracks used after repair)::

   worst slack max -53.4     (before repair)
   [INFO RSZ-0038] Inserted 122 buffers in 60 nets.
   [INFO RSZ-0032] Inserted 82 hold buffers.
   worst slack max -9.1      (after repair, global-route parasitics)
   worst slack min 8.7

Detailed route
==============

Detailed routing took 28 min 34 s at eight threads to zero violations::

   [INFO DRT-0199]   Number of violations = 1456.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

ECO
===

``6_3_eco.tcl`` read the extracted route. Four select nets of the register
file remained over the 320 ps slew limit (worst 462 ps at
``u_regfile/set_group[1].u_set/_4172_/B``); the stage added 16 buffers,
resized one gate, rerouted 168 nets to zero violations, and found no hold
miss.

Extracted result
================

From ``reports/final.txt`` (``8_report.tcl``, extracted parasitics, one
corner at a time):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS
     - +5.7 ps
     - +160.7 ps
   * - hold WNS
     - +15.6 ps
     - +4.1 ps
   * - read ports 0 to 3, setup
     - +338.0, +334.6, +279.2, +282.9 ps
     - \-

The tile holds 49,773 cells without fill and taps, 4.1% of them SLVT.
``make tile-metrics`` gave the same read-port figures and SLVT share and
passed; with a targets file whose SLVT limit is 1% it failed (1 of 6 items),
and with a SPEF path that does not exist it stopped with a failure.

Sign-off
========

``signoff run signoff/cfr_tile.toml -j 4`` on this layout (signoff 1.6d)::

   SIGNOFF FAIL cfr_tile (not signed off): 26 passed; failed: record;
   not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every judged check passed, among them drc, lvs, routing, electrical, slack
(30 of 30), gatesim, mutants, coverage and ir. The only failure was the
missing row in ``runs/signoff.csv``; the run with ``--record`` followed.
Reported figures: setup slack +5.7 ps, hold slack +3.0 ps, 21,614 timed
endpoints, power 16.3 mW, cell area 6,956.8 um2, wire length 192,880 um.
The drc check ran the deck on 36 of the die's 144 windows. Mutant 97 of the
tile (``u_cmac2.term_valid_q`` stuck at 1) survives; it is listed as pending.

The layout picture (M3 to M5 of the GDS, ``flow/picture_gds.py``) is
``tile-route-2.png``.
