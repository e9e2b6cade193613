=============================================================
top-reroute-1: an ECO reroute with the rest held as fixed
=============================================================

Every reroute of the routed top has taken an hour or more, however few
nets changed (the leaf stage of top-mend-2: 62 nets, 1 h 12 min on ten
threads). This trial measured where that time goes and tried one way to
cut it. It ran on scratch copies outside the flow, and changes neither the
flow nor any database of the release.

What the reroute changes
========================

The DEF of the fix stage's database (``6_6_fix.odb``) and the leaf stage's
(``6_7_leaf.odb``) were compared net by net. Of 47,066 nets, 196 carry
different wires after the leaf reroute, and one is new. These are the 62
nets that the stage rerouted, their neighbours and the clock trunks near
them. Every other net keeps its wires, so the reroute keeps the rest of the
routing, and its time is not spent rerouting the die. It goes into the
router's iterations, each of which visits every region of the die, and
the leaf reroute's first two took 28.5 and 26.7 minutes.

Set-up
======

In a copy of ``6_7_leaf.odb`` with the fillers removed, the wires of those
197 nets were destroyed, keeping their route guides. Two detailed routes
then ran from that database on six threads each, side by side:

* A, the flow's way: ``detailed_route`` on the database as it is.
* B, held: every other routed net (46,857) was made a special net, its
  wires turned into special wires (438,465 rectangles and 535,107 vias),
  and its guides cleared, so that the router takes them as fixed shapes
  and routes only the 197 nets.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - A, flow's way
     - B, rest held
   * - pin access
     - 2 min 53 s
     - 1 min 25 s
   * - iteration 0 (violations after it)
     - 36 min 31 s (1,888)
     - 6 min 59 s (1,343)
   * - iteration 1
     - 39 min 35 s (177)
     - 8 min 27 s (358)
   * - iterations 2 and 3
     - 10 min 25 s (12)
     - 6 min 47 s (58)
   * - later iterations
     - 1 min 9 s (0 after iteration 4)
     - 62 min, iteration 7 alone 24 min 26 s (1 after 60 iterations)
   * - whole detailed route
     - 1 h 31 min, 0 violations
     - 1 h 25 min, 1 violation, then a crash
   * - peak memory
     - about 14 GB
     - 15.8 GB

B's router stopped with signal 11 in ``odb::dbITerm::setAccessPoint`` while
writing its result back (``drt::io::Writer::updateDbAccessPoints``), so it
left no database, and the splice of its 197 nets back into the unheld
database was never tried.

Conclusion
==========

Holding the rest cut each whole-die iteration to about a fifth, since the
router no longer checks and repairs the routed nets of every region. The
time was lost again in the end game. With the neighbours fixed, the last
violations could not be cleared by moving them, and the stubborn-tile
iterations, whose regions grow, ran for an hour on one or two violations.
B neither converged nor finished, so it is no way to reroute the top, and
the flow keeps A.

A's route shows that the time lies in iterations 0 and 1, which take over
an hour however few nets changed. A reroute well under an hour would need
the router to limit those iterations to the regions around the changed
nets, which the installed ``detailed_route`` has no option for. The miss
stays in ``signoff/pending`` (``cfr_top_route``). The trial's scripts are in
``runs/top-reroute-1/`` (``write_def.tcl`` and ``compare_nets.py`` for the
comparison, ``prep.tcl``, ``special.py`` and ``dr.tcl`` for the routes,
run from the project's root with the net list that the comparison gives).
They belong to no stage of the flow.
