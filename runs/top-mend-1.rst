==============================================================
top-mend-1: sign-off misses of top-route-7 mended on its wires
==============================================================

top-route-7's routed, repaired and swapped database (``6_4_swap.odb``) was
taken through two new stages on its extracted wires, a mend
(``flow/top/6_5_mend.tcl``, commit ``c30a74b``) and a fix
(``flow/top/6_6_fix.tcl``, commit ``31fe0a5``), then to a final database,
GDS and a whole ``signoff run``. Placement, clock trees and the first
detailed route are top-route-7's. Timing is at SS and FF with 5% OCV.

Causes
======

top-route-7's sign-off failed four checks, and the flat timing two items:

- ir (2.034% on VDD): the core grid's M5 straps stand 10.8 um apart, and the
  one that would fall at 381.5 um lies in the halo of the delay line's
  ``u_ram_low``. The rails west of the macro ran 10.4 um past their last
  strap, fed from one side, and the clock tree had piled about 40 BUFx12
  clock buffers on the last sites before the macro. The same holds beside
  two of the matrix store's SRAMs (dead ends of 8 to 10 um).
- clocks (7 pins at 69.7 ps at TT): the input stage's beat registers lie
  on both sides of ``u_ram_low``, and four leaf nets reached their far
  registers around the macro.
- electrical: one BUFx5 drove 51 loads in the output stage (up to
  326.4 ps), and an AOI21x1 drove a 39 um wire under ``u_ram_low`` to a
  write data register (24.36 fF against 23.04 fF). The ECO had repaired on
  its own global route, without margin.
- crossings: the scan inputs' entry, added after the run.
- Flat setup (-37.0 ps at ``bc_x_data``): the flat check read the port
  budgets from the mean arrival over every register, tiles included
  (556.7 ps), where sign-off counts the top's own registers (482.6 ps).
  With the sign-off's reference the port paths pass, and the worst flat
  path becomes -14.9 ps from tile 12 into column 0's foot register, 16 ps
  worse than on the tile's timing view.
- Flat hold (-5.6 ps at FF into tiles 0 and 1): the tile's view reads hold
  at its input pins about 10 ps better than the flat netlist does.

Mend and fix
============

From ``logs/6_5_mend.log``::

   mend: 247 tile input pins under 12.0 ps of hold at FF, 234 launch registers, 234 one flavour slower, 0 kept
   mend: 53 cells on paths from the tiles one flavour faster
   mend: 7 register clock pins over 55.0 ps of slew at TT
   mend: 4 clock leaf nets split
   [INFO RSZ-0038] Inserted 8 buffers in 17 nets.
   mend: strap pair at 378.684 um (R end at 381.132 um), rails 2.16 to 50.76 um, 744 shapes
   mend: strap pair at 223.884 um (L end at 221.346 um), rails 2.16 to 45.90 um, 671 shapes
   mend: strap pair at 173.052 um (R end at 175.500 um), rails 2.16 to 45.90 um, 671 shapes
   mend: 688 signal nets on the new straps lose their wires

The swaps need no new wire. The straps are copies of the last strap pair,
its via stacks and landing shapes, moved by whole track pitches to 2.5 um
inside the rails' end. 1,746 nets were rerouted, to zero violations in
eight iterations (6,990, 749, 504, 55, 35, 28, 2, 0) and 1 h 9 min on
twelve threads.

The mend's extraction left four misses. repair_design times routed nets on
wire load models in this session (EST-0027), so it did not see the two
electrical nets; the sibling buffer on ``beat_clk[15]`` loaded the net
above it and moved its leaves 10 ps later at FF (-9.8 ps at one SI pin);
and one leaf over the macro reached 61.8 ps at TT after the reroute. The
fix stage (``logs/6_6_fix.log``) put a buffer beside the AOI21x1, one
halfway along the long bus wire and one hold buffer, and moved that leaf's
driver from BUFx12 to BUFx16f. Its 295 nets rerouted to zero violations in
seven iterations and 1 h 0 min. Both reroutes miss the hour that the ECO
may take; the router's first iteration spans the whole die however few
nets change.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7
     - top-mend-1
   * - setup at SS, tile views (``reports/final.txt``)
     - +1.1 ps
     - +1.1 ps
   * - hold at FF, tile views
     - +1.2 ps
     - +0.5 ps
   * - static drop, VDD / VSS (sign-off ``ir``)
     - 2.034% / 1.791%
     - 1.645% / 1.670%
   * - pins over the slew limit, SS
     - 8 (326.4 ps)
     - 0
   * - pins over the capacitance limit
     - 1 (24.36 fF)
     - 0
   * - clock pins over 60 ps at TT
     - 7 (69.7 ps)
     - 1 (72.0 ps)
   * - flat setup, SS
     - -37.0 ps
     - +1.1 ps
   * - flat hold, FF
     - -5.6 ps
     - +0.5 ps
   * - latest register, SS (flat)
     - 587.4 ps
     - 587.4 ps
   * - block skew, SS / FF (flat)
     - 98.3 / 92.0 ps
     - 97.5 / 91.8 ps
   * - own cells, SLVT share
     - 43,974, 17.9%
     - 43,990, 18.0%

The flat figures of top-route-7 were read with the earlier port reference.
The one clock pin left over the limit belongs to an input stage register
placed east of ``u_ram_low``, 48 um from its leaf driver around the macro:
the larger driver did not help, because the wire sets the slew, and its
reroute came out longer (61.8 ps became 72.0 ps).

Sign-off
========

``signoff run signoff/cfr_top.toml --out build/signoff/cfr_top -j 6
--record`` ran whole on the final database in about 70 minutes (drc alone
68 min)::

   SIGNOFF FAIL cfr_top (not signed off): 25 passed; failed: crossings, ir,
   electrical; open: clocks

crossings, ir and electrical failed only on their pending rows, which now
matched nothing: the scan inputs' 16 crossings are listed, the drop is
1.645% on VDD and 1.670% on VSS (worst at tiles 9 and 10, no longer at the
delay line), and no pin is over its slew (worst 315.8 ps) or capacitance
limit (worst 22.86 fF). The rows were removed, and
``signoff run --only crossings,ir,electrical`` on the same database then
passed all three. clocks fails on the one pin above, listed in pending.
drc, lvs, routing, equivalence, the RTL check, gate-level simulation,
mutants and slack at every corner and mode (setup +1.1 ps at SS, hold
+0.5 ps at FF) passed. The power at the sustained workload is 332.6 mW.

Flat timing (``make flat-timing``) passes in all four sessions: func setup
+1.1 ps at SS, hold +0.5 ps at FF, shift hold +6.2 ps at SS and +0.5 ps at
FF, with the port budgets from the mean of the top's own registers
(483.5 ps at SS). The tiles' registers arrive at 521.8 to 587.4 ps at SS,
the top's own at 489.9 to 561.1 ps, the SRAM clock pins at 389.7 to
429.0 ps (estimate), and the host registers at 513.6 to 553.7 ps from
``axil_clk``. ``make check-top-final`` passed 27 of 27, ``make scan-top`` flushed all
17 chains of the final netlist (5,602 to 5,718 flops on the compute chains,
291 on the host's) and ``make xcheck`` passed.

Not run
=======

The tile's sign-off was not run again (its database is unchanged since its
SIGNOFF PASS). ``make bad-inputs`` was not run again. The mend and fix
stages repeat the fill and report code of the ECO stage rather than
sharing it.
