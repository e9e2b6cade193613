==========================================
top-cts-1: the top's designed clock trees
==========================================

``flow/top/5_cts.tcl`` builds the compute clock at the top by hand down to
the 16 tile pins and lets the tree builder do only the spine's and the host
clock's local trees. It was run five times on the placed top with trial
views of the tile, and then on the routed tile's views. Timing is at SS and
FF with 5% OCV on estimated parasitics; tile registers are counted as the
pin's arrival plus the tile model's clock tree path (168.4 to 203.7 ps at
SS, 103.7 to 128.0 ps at FF).

The tree
========

The trunk leaves the ``clk`` port at the middle of the south edge and runs
north in two legs of 120.27 um through the middle column channel to the
centre buffer. The H-tree's middle, quadrant and leaf points are placed
midway between the tile pins, so every path from the centre is
122.05 + 122.05 + 122.05 um with its horizontal runs over the tiles on M6
and M7. Each leaf buffer sits 3.5 um below its tile's pin. All 25 buffers are
``BUFx12f_ASAP7_75t_L``, legalized once and then fixed::

   cts: SS gen_tile[0].u_tile/clk   pin 322.0 ps, registers about 508.1 ps
   cts: FF gen_tile[0].u_tile/clk   pin 210.7 ps, registers about 326.5 ps

The 16 pins arrive within 1 ps of each other at both corners.

Spine and host
==============

The first runs showed three problems, each fixed in the next run:

.. list-table::
   :header-rows: 1

   * - Problem seen
     - Cause
     - Fix
   * - registers behind the small clock gates arrived up to 100 ps before
       the others (spine 440 to 596 ps at SS), and the input stage's gate
       enables failed by 213 ps
     - the builder balances every gate's subtree against the deepest one
       (the loader's 353-register gate)
     - each gate is moved to the tree net whose arrival brings its own
       registers to the mean of the ungated ones, and buffers after the gate
       make up the rest; the gates are LVT
   * - 9,720 hold buffers, most at the SRAM inputs (-93 ps)
     - SRAMs on leaf nets beside their registers
     - each SRAM gets a buffer of its own from the net that feeds its
       nearest leaf: 6,781, then 4,965 hold buffers
   * - spine registers up to 609 ps from the port, block skew 119 ps
     - a full copy of a tile's path plus the spine's tree, which is one
       buffer deeper than a tile's own
     - the spine's copy stops one buffer short; the host clock runs beside
       it and is balanced to the spine with four more buffers

With the routed tile's views and the last script:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - tiles (pin plus model)
     - 490.4 to 525.7 ps
     - 314.4 to 338.7 ps
   * - spine, ``clk``
     - 476.6 to 561.9 ps
     - 308.9 to 363.7 ps
   * - host, ``axil_clk``
     - 508.7 to 539.0 ps
     - 309.8 to 328.3 ps
   * - spread across the block
     - 85.3 ps
     - 54.8 ps

Setup after repair is +0.8 ps and hold +14.0 ps, with 4,965 hold buffers.
The latest register is 561.9 ps from the port, inside the 590 ps bound.
These figures rest on the tile's timing model and on placement estimates,
so they are estimates until the flat timing of the routed top.

Open
====

Sixteen of the 31 host clock gates found no tree net within 80 um and stay
where the builder put them. A trial in which the builder ignored the gates'
insertion delay (``-no_insertion_delay``) spread the spine from 509 to
686 ps and was dropped.
