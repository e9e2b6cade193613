==========================================================================
top-route-7: a short spine branch, gates clocked late, routed and repaired
==========================================================================

top-route-6's placement (unchanged since top-route-5) was taken through a
clock tree stage with three changes, global route, detailed route, extraction
and an ECO on the extracted wires, to a final database and GDS (commits
``593fd94`` and ``7c098b7``). Two other clock tree stages ran beside it on
the same placement as trials. Timing is at SS and FF with 5% OCV; each
figure names the log that gave it.

What changed against top-route-6
================================

- The delay buffers that every leaf behind a clock gate shares are moved
  ahead of the gate's clock pin. A gate pulled up its tree and then padded
  below had been clocked early by its own padding: the beat gates whose
  enables missed setup at global route were clocked at 316 to 336 ps
  against their registers' 600 ps.
- The spine's branch is two buffers, from the port to the middle of the
  spine, where it had copied a tile's path (two more buffers and 300 um of
  wire, about 150 ps). The spine's own tree, seven levels over 5,360
  registers, takes 330 to 390 ps at SS, so with the copy every spine
  register came after the tiles' latest and the H-tree was delayed at its
  root to meet them.
- Leaf padding goes ahead of the leaf's tree buffer, which keeps driving its
  registers. A BUFx4 that drove a whole cluster had moved by up to 40 ps
  from the stage's estimate to global route.

Global route
============

Three clock tree stages ran from the same placement, each followed by the
committed global route. A is the flow with the first change only, B the
committed flow with all three (this run), and C is B with the trunk's and
H-tree's nets at twice the default width and spacing and the gates' own
delay buffers also ahead of them. From each run's ``6_1_groute.log``:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - top-route-6
     - A
     - B (top-route-7)
     - C (trial)
   * - setup, SS (ps)
     - -48.1
     - -17.8
     - +0.4
     - -4.1
   * - hold, FF (ps)
     - +8.6
     - +3.0
     - +0.8
     - +1.1
   * - hold buffers, clock tree stage and global route
     - 4,055 + 520
     - 0 + 1,743
     - 0 + 2,312
     - 0 + 2,094
   * - hold buffers in the delay line's channel
     - 802
     - 238
     - 648
     - 961
   * - tile clock pins, SS (ps)
     - \-
     - 385.7 to 400.1
     - 379.0 to 393.2
     - 334.7 to 340.4
   * - tile registers, SS (ps)
     - 568.0 to 614.9
     - 555.1 to 602.7
     - 548.4 to 595.8
     - 504.0 to 543.0
   * - spine registers, SS (ps)
     - 593.5 to 677.8
     - 576.4 to 647.5
     - 509.9 to 580.2
     - 501.3 to 590.7
   * - host registers, SS (ps)
     - 608.4 to 651.2
     - 603.9 to 648.5
     - 522.7 to 564.3
     - 536.7 to 577.1
   * - tile registers, FF (ps)
     - \-
     - 339.0 to 375.5
     - 341.9 to 378.2
     - 296.6 to 326.2
   * - spine registers, FF (ps)
     - 347.5 to 421.3
     - 340.6 to 399.1
     - 291.0 to 352.8
     - 284.4 to 357.4
   * - overflow
     - 0
     - 0
     - 0
     - 0

In A the last beat gate enable is clocked at 418.8 ps (336.3 ps in
top-route-6's trial) and misses by 17.8 ps through an AND4x2 with 66.8 ps
of slew into the gate, whose setup time then grows to 83.8 ps. With the
short branch the spine no longer holds the block late: the H-tree needs no
root delay, the spine's root takes 4 buffers to meet the tiles at SS, and
the latest register of the block falls from 677.8 ps to 595.8 ps on this
estimate. The tiles, at 548.4 to 595.8 ps, are now the latest, since the
path from the port to a tile pin alone takes 379.0 to 393.2 ps.

The price is hold. The spine's path is now made of buffers and the tiles'
of wire as much as of buffers, and inside the spine the beat-gated
registers (behind their gate and its hoisted buffers) track the ungated
leaves less well: at FF the input stage's registers are clocked about
55 ps before the delay line's write data registers that they feed, where
the two are balanced at SS. Of B's 2,312 hold buffers, 648 stand in the
delay line's channel (450 at ``u_ram_high/write_data_q`` D pins). C's
wide H-tree nets took 45 ps off the tile pins on the estimate, but the
spine then limited the block at 590.7 ps, and its channel held 961 hold
buffers, so B went on.

Detailed route
==============

B's global route was routed in detail on eight threads (``6_2_droute.tcl``)
and converged to zero violations in six iterations and 1 h 28 min:

::

   [INFO DRT-0199]   Number of violations = 14827.
   [INFO DRT-0199]   Number of violations = 2701.
   [INFO DRT-0199]   Number of violations = 2311.
   [INFO DRT-0199]   Number of violations = 182.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

C's detailed route ran beside it on seven threads and did not converge:
16,800, 3,349, 3,249, 592, 289 and 167 violations in its first six
iterations, then 134 down to 97 and 163 in the 18th, where its process grew
to 31 GB beside this run's ECO and was stopped by the system for memory.
Its wide H-tree nets are not in the flow.

ECO on the extracted wires
==========================

From ``logs/6_3_eco.log``, before any repair::

   worst slack max -46.3
   tns max -590.1
   worst slack min -17.3
   tns min -166.0
   eco: 50 setup, 32 hold, 230 slew and 2 capacitance violations

Setup fails at column 0's bus pipe (``e1_column[18]``, -46.3 ps) and the
output stage's slot registers, hold at FF on scan inputs of the input
stage's beat-gated registers, the loader and the output stage (-17.3 ps),
and slew on long nets into the delay line's write data registers (up to
391.7 ps). The stage's default (``TOP_ECO=swap``) met setup with 85
threshold-voltage swaps and no new wire, but left the 32 hold misses and
179 pins over the slew limit, so the full repair (``TOP_ECO=1``) ran
instead::

   eco: after 31 driver swaps, 50 setup, 32 hold, 179 slew violations
   [INFO RSZ-0038] Inserted 12 buffers in 16 nets.
   [INFO RSZ-0051] Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT
   hold: 85 buffers put by hand
   eco: 109 cells new, resized or moved, 2131 cells beside them, 3964 nets to reroute

The reroute converged to zero violations in nine iterations (10,319,
1,125, 788, 42, 2, 1, 1, 1, 0) in 1 h 20 min on eight threads, well over
the hour that the ECO may take. On the new wires setup was -19.6 ps at SS
(``bc_x_data[27]``), so a second round of swaps was added to the flow
(``6_4_swap.log``)::

   eco: 11 setup, 0 hold, 8 slew and 1 capacitance violations
   eco: after 28 swaps, 0 setup, 0 hold, 8 slew and 1 capacitance violations

The final report (``reports/final.txt``) gives setup +1.1 ps at SS and hold
+1.2 ps at FF on the tile models, 43,974 own cells and 17.9% SLVT.

Sign-off
========

``signoff run signoff/cfr_top.toml --out build/signoff/cfr_top -j 6
--record`` ran whole on the final database::

   SIGNOFF FAIL cfr_top (not signed off): 22 passed; failed: equiv, rtl,
   crossings, ir, slack, clocks; open: electrical

equiv, rtl and slack fail only because their pending rows now match
nothing: the tile scan inputs agree with the RTL, the 18 set-index
registers are settled (18 of 21,057 compare points rest on 20,000 random
cycles, not a proof), and setup and hold pass at every corner and mode.
The rows are removed. The real misses:

- electrical: 8 pins over 320 ps of slew (up to 326.4 ps, output stage
  and ``u_turn_e2``) and one pin at 24.36 fF against 23.04 fF (input
  stage), whose drivers had no faster flavour to swap to.
- clocks: 7 register clock pins at 69.7 ps of slew at TT against 60 ps,
  in the input stage's ``gen_buffer[1].gen_beat[7]`` group.
- crossings: the 16 paths from ``scan_in[k]`` to tile ``k``'s scan input
  had no entry; one is added (func only, scan_en held at 0) and has not
  yet been through the check.
- ir: 2.034% on VDD against 2%, at a clock buffer beside the delay line.

drc, lvs, routing, mutants and the rest passed. Flat timing
(``make flat-timing``): block skew 98.3 ps at SS and 92.0 ps at FF, the
latest register at 587.4 ps at SS (tiles 0, 1, 4 and 5), the top's own at
489.1 to 560.9 ps; setup -37.0 ps at SS (TNS -1060.6 ps) at the input
stage's ``bc_x_data`` and hold -5.6 ps at FF into tiles 0 and 1.

Not run
=======

``make scan-top`` was started and stopped for time, so the chains were not
flushed on this netlist. The tile's sign-off was not run again (its
database is unchanged since its last SIGNOFF PASS). The integration tables
were not regenerated from this run, and the crossing entry, the slew,
capacitance and clock slew misses and the drop have no fix in this run.
