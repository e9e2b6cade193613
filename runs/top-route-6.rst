==========================================================================
top-route-6: clock trees judged on a global route
==========================================================================

top-route-5's placement was taken through a clock tree stage that sets
its leaf padding, the roots' balance and the SRAMs' taps on a global route
of its own, and through global route (commits ``28941ae`` and
``7667647``). The first pass of the stage stopped with ``EST-0104`` when
its repairs read the parasitics of its finished global route; the stage
was then resumed from its trees database (``5_cts_trees.odb``, written
just before the repairs) with the repairs on placement estimates, which is
what commit ``7667647`` runs from the start. Timing is at SS and FF with
5% OCV; each figure names the log that gave it.

What changed against top-route-5
================================

- After the trees are built and the gates rehung, the stage routes
  globally (about 1 minute, with 3 minutes of pin access) and reads
  global-route parasitics from then on, under incremental routing, for the
  leaf padding, the roots' balance and the SRAMs' taps.
- When the spine's registers cannot come down to the tiles', the H-tree
  is delayed at its root, so that spine and tiles stay balanced.

Clock tree stage
================

From ``logs/5_cts.log`` (first pass, up to the repairs) and the resumed
stage's log::

   cts: pass 0, 589 leaf nets of clk, register means 482.6 to 631.7 ps, target 614.6 ps
   cts: 1094 leaf delay buffers on clk
   cts: SS mean arrival: tile registers 608.5 ps, spine registers 607.4 ps, host registers 604.4 ps
   cts: 2 delay buffers on the H-tree root
   trees: SS tile  registers 581.8 to 629.4 ps (16 tile pins)
   trees: SS spine registers 595.3 to 663.9 ps (5360 registers)
   [INFO RSZ-0046] Found 2413 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4055 hold buffers.
   worst slack max -78.9, TNS -2023.5; worst slack min 13.1

On the stage's own global route the leaves' means ran from 482.6 to
631.7 ps before padding. The spine could not come down to the tiles, so
the H-tree took two delay buffers and spine and tiles met at about 608 ps
(mean, SS). The stage's repairs read placement estimates, on which the
tiles now stand 30 ps later than the spine; its hold repair put in 4,055
buffers against top-route-5's 3,245.

Global route
============

From ``logs/6_1_groute.log``::

   route: global route, before repair      setup -73.8 ps, hold -20.6 ps
   [INFO RSZ-0038] Inserted 1680 buffers in 1256 nets.
   route: global route after slew repair   setup -62.9 ps, hold -22.8 ps
   hold: 218 buffers put by hand
   hold: 302 buffers put by hand
   worst slack max -48.1, TNS -310.5; worst slack min +8.6; no overflow (15.00%)
   route: SS tile  registers 568.0 to 614.9 ps (16 tile pins)
   route: SS spine registers 593.5 to 677.8 ps (5360 registers)
   route: SS host  registers 608.4 to 651.2 ps (291 registers)
   route: FF spine registers 347.5 to 421.3 ps (5360 registers)

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-4
     - top-route-5
     - top-route-6
   * - hold buffers, clock tree stage
     - 6,593
     - 3,245
     - 4,055
   * - hold buffers, global route
     - 1,494
     - 872
     - 520
   * - hold buffers in the delay line's channel
     - about 1,073
     - 1,286
     - 802
   * - setup, SS (ps)
     - +0.3
     - -29.0
     - -48.1
   * - hold, FF (ps)
     - -2.2
     - -1.2
     - +8.6
   * - SRAM lead at FF (ps)
     - \-
     - 66.0 to 79.3
     - 50.0 to 86.9

The setup misses are the input stage's beat gate enables alone (13
endpoints, -48.1 ps), which are clocked about 90 ps ahead of their
registers. Block skew at SS is about 110 ps on this estimate (tile
registers from 568.0 ps, spine registers to 677.8 ps), and the spine's own
spread is 84 ps: the padding brings every leaf up to the 95th percentile,
but the latest leaves, the delay line's and output stage's registers at the
far east end of the spine, stay above it.

Of the channel's 802 hold buffers, 300 sit at the delay line registers' D
pins and about 500 at SI pins of the output stage and delay line
registers, where chains change leaf net.

Trials on this run's clock trees
================================

Both trials started from this run's trees database and ran outside the
flow's build folder, from scripts assembled out of the stage's own
sections.

- Hold left to global route: the clock tree stage's hold repair skipped,
  then global route as committed. Global route mended hold with 1,602 and
  746 buffers, 2,348 in all against 4,575, with setup -38.2 ps (TNS
  -192.3 ps), hold +4.8 ps and no overflow, and 464 hold buffers in the
  delay line's channel against 802. The stage now leaves hold to global
  route.
- Leaf nets kept to one chain: each leaf net's flops given to the compute
  chain that held most of them, before the regrouping. On the bare trees
  (placement estimates) the leaf changes fell from about 75 to about 37 a
  chain, and the SI pins short of hold at FF from 415 to 216 (all
  endpoints from 1,174 to 973). The chains then hold 289 to 405 of the
  top's flops. With the first trial's change as well, global route
  mended hold with 1,349 and 566 buffers, 1,915 in all, with setup
  -44.4 ps (TNS -206.7 ps), hold +3.3 ps and no overflow, and 345 hold
  buffers in the delay line's channel. The stage now does both.

Detailed route
==============

The detailed route ran on eight threads from this run's global route
(``6_2_droute.tcl``, outside the build folder) and converged to zero
violations in nine iterations and 1 h 47 min, where top-route-4's had
stalled in the delay line's channel:

.. list-table::
   :header-rows: 1

   * - Iteration
     - top-route-4 violations
     - top-route-6 violations
     - top-route-6 elapsed
   * - 0
     - 15,874
     - 15,612
     - 32 min 53 s
   * - 1
     - 4,057
     - 3,200
     - 41 min 14 s
   * - 2
     - 3,488
     - 2,945
     - 14 min 51 s
   * - 3
     - 998
     - 349
     - 10 min 9 s
   * - 4
     - 710
     - 71
     - 2 min 49 s
   * - 5 to 8
     - 665 to 566
     - 5, 1, 1, 0
     - about 5 min

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 11:58:37, elapsed time = 01:47:17, memory = 11998.22 (MB), peak = 15233.8
   [INFO ANT-0001] Found 0 pin violations.
   droute: wrote .../6_route.odb

The routed database is that of the flow before its last two changes (hold
left to global route, leaf nets kept to one chain), so it was not taken
further.

Not run
=======

Extraction, ECO, final database, GDS, views, flat timing, scan flushes and
sign-off of the routed top.
