===================================================
top-rebuild-1: the top's clock trees, rebuilt by make
===================================================

The databases of release 1.1 are built by ``make`` at the Makefile's thread
counts in a build folder that started empty. The tile came out there as
tile-route-4, and the top went through synthesis, floorplan, power grid,
scan and placement (top-hold-1). This record covers the top's clock tree
stage and global route in that folder. Four runs of the clock tree stage
ended before global route, and each gave a fix that is now in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Time
     - End
   * - 1
     - ``a873084``
     - \-
     - GRT-0116 at an incremental route used only for parasitics (top-hold-1)
   * - 2
     - ``2ba862a``
     - \-
     - stopped by the end of the working session after over 80 late-leaf moves
   * - 3
     - ``2ba862a``
     - 1 h 41 min
     - complete, but the spine's latest register at 606.7 ps at SS; stopped
       at global route
   * - 4
     - ``78feb67``, ``5611998``
     - \-
     - stopped twice within ten minutes for the fixes below
   * - 5
     - ``e1379b5``
     - 47 min
     - GRT-0116 at the route that reports the trees, after every tree was
       built and balanced
   * - 6
     - ``8cc1556``
     - 48 min
     - complete; global route followed

Gated groups past the insertion limit
=====================================

Run 3 finished its trees with the spine's registers at 493.7 to 606.7 ps
at SS on global route, against the 590 ps limit. Every register after
580 ps sat behind a clock gate that the gate balance had given two to four
delay buffers at once, as many as its gap held at an assumed 25 ps each:

::

   cts: u_datapath/u_input_stage/gen_buffer\[1\].gen_beat\[4\].u_beat_gate/u_icg takes 4 delay buffers, registers 429.4 to 601.0 ps against 517.3 ps
   cts: u_datapath/u_output_stage/u_tdata_gate/u_icg takes 4 delay buffers, registers 413.5 to 594.6 ps against 517.3 ps
   trees: SS spine registers 493.7 to 606.7 ps (5360 registers)

A probe on run 3's database with a full global route measured each buffer
ahead of a gate at 26 to 29 ps, except the first of a chain, which is
driven from the gates' branch net with a slow ramp and took 48 ps. The
gated groups moved by 40 to 57 ps a buffer, so the gated registers ended up
to 90 ps after the ungated ones. The padding moved ahead of the gates
(hoisted) is driven the same way, so a hoisted buffer can give more than
the leaf buffers it replaces.

The gate balance now adds one buffer a pass and measures it. A gate's
first buffer counts as 30 ps against its gap and 50 ps against the 575 ps
bound of the roots' balance, and later ones as what its last one gave.
Hoisted padding is given back where a group came out more than 12 ps late.
The change was read by one reviewer with the requirements, the
specification and the diff only (the design review, G1 to G10), and G1 and
G9 were fixed before run 6.

Other fixes
===========

- Run 3 left 8 of its 1,464 clock buffers without a load. They are the host
  tree's leaf buffers, empty once every host gate has moved up its tree.
  Release 1.0's top carries 9 such buffers. The stage now removes them, 11
  with their parents.
- Run 5 stopped at the last route of the stage, which only reports the
  trees, on overflow from the incremental routes before it. That route and
  the stage's first now let overflow through, as the incremental ones did.
  The global route stage still routes in full and fails on overflow.

Run 6
=====

.. list-table::
   :header-rows: 1

   * - Figure at SS, stage's own routes
     - Run 3
     - Run 6
   * - leaf target
     - 452.0 ps
     - 437.0 ps
   * - leaf delay buffers, first padding
     - 900
     - 604
   * - moves of late gates and late leaves
     - 12 and 161
     - 0 and 59
   * - hoisted buffers given back
     - \-
     - 1 of 13
   * - buffers ahead of gates at the balance
     - 36
     - 0
   * - spine mean and latest at the roots' balance
     - 515.3 and 572.1 ps
     - 540.1 and 570.8 ps
   * - tiles' mean
     - 563.2 ps
     - 563.2 ps
   * - spine registers, global route
     - 493.7 to 606.7 ps
     - 509.7 to 575.9 ps
   * - tile registers, global route
     - 539.0 to 586.7 ps
     - 539.0 to 586.7 ps
   * - stage time
     - 1 h 41 min
     - 48 min

Run 6 left 18 register clock pins over 50 ps at TT and split four leaf
nets. The gate balance found no gate that a buffer would bring nearer
without passing its bound: the input stage's groups of ``gen_buffer[0]``
stay 12 to 19 ps before the ungated registers, and those of
``gen_buffer[1]``, the output stage and the loader 10 to 18 ps after them.
The spine's mean now stands 23 ps before the tiles', against 48 ps in run
3, so the tiles' input hold has less to mend.

The delay line's write-data registers
=====================================

On run 3's trees with a full global route, the 25 leaf nets of
``u_ram_high``'s input registers average 547.9 ps at SS against 538.3 ps
for the input stage's, and ten of them stand at 575 to 579 ps without any
padding. They are the leaf nets that set the padding's target. Each is a
long net along the macro's pin edge, so moving its buffer up the tree does
not make it earlier, and the beat registers that launch into them are
padded to the target. Splitting those leaf nets is the next change to
try. Run 6 was not probed in the same way.

Global route
============

Run 6's global route stage (``make top-groute``, 28 min on four threads)
routed without overflow before and after its repairs. Figures from its log
and from ``make hold-census`` and ``make cell-classes`` on its database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-mend-2, final)
     - Run 6, global route
   * - hold cells
     - 2,408, 175.5 um2
     - 1,533 (1,491 + 33 mended here, 9 reset bypass cells from the clock tree stage), 123.0 um2
   * - at the delay line's write-data registers
     - 583
     - 516
   * - at tile inputs
     - 687
     - 511
   * - at AXI4-Lite register D pins
     - 703
     - 151
   * - clock tree cells
     - 1,495, 249.4 um2
     - 1,273, 225.6 um2
   * - own cells, area
     - 43,991, 7,194.6 um2
     - 44,453, 6,886.6 um2
   * - setup at SS, hold at FF
     - \-
     - -12.4 ps (TNS -90.3 ps), +1.1 ps
   * - spine registers at SS
     - \-
     - 502.7 to 601.9 ps
   * - tile registers at SS
     - \-
     - 541.8 to 589.1 ps

The hold cells are 1,533, not the 600 of the goal. The worst setup path
ends at the input stage's beat gate enable, as in every top run so far.
Six data pins are over the stage's 320 ps slew limit, worst 404.2 ps at a
delay line write-data D pin.

The spine's latest register came out at 601.9 ps at SS, where the clock
tree stage's own route had 575.9 ps. A probe with a full global route of
the stage's database found every register after 590 ps on the 16 leaf nets
under ``clkbuf_5_22_0_clk_spine_1_out_regs``, the delay line's write-data
registers, at 602.9 to 608.9 ps:

::

   late: clknet_leaf_230_clk_spine_1_out_regs   mean 608.2 max 608.9 n 12
   late: clknet_leaf_247_clk_spine_1_out_regs   mean 607.8 max 608.1 n 12

The clock tree stage balances on incremental routes that let overflow
through, and around the delay line those routes are shorter than the full
route that follows (the design review, H7). In top-route-7 the latest
register fell by 8.4 ps from global route to the extracted wires, so this
database is expected to miss the 590 ps limit after routing as well. It
was not routed in detail.

Not run: detailed route, extraction, ECO, final and sign-off of run 6, and
the flat timing of any run here. The rebuild's folder keeps the tile and
run 6's databases through global route.
