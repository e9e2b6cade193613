======================================================
tile-cts-1: tile clock tree, global and detailed route
======================================================

``flow/tile/5_cts.tcl`` built the tile's clock tree on ``4_place.odb``
(tile-place-1) with LVT buffers and clock wires estimated on M5, re-read the
SDC with the tree built, repaired setup at SS and hold at FF with a 10 ps
margin, and saved ``5_cts.odb``. ``flow/tile/6_route.tcl`` then routed it
globally on M2 to M5, repaired and rerouted, and started detailed routing,
which was stopped in its fourth iteration.

Clock tree
==========

The builder makes one tree for the 77 clock gates and one for the 3,590
free registers and balances the two::

   [INFO CTS-0011]  Clock net "clk" for macros has 77 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3590 sinks.
   cts: 1261 clock buffers and inverters
   [INFO RSZ-0032] Inserted 1598 hold buffers.
   worst slack max 1.2
   worst slack min 8.9

.. list-table::
   :header-rows: 1

   * - Figure (estimated parasitics)
     - SS
     - FF
   * - insertion at registers, with 5% OCV
     - 204.4 to 274.2 ps
     - 116.8 to 159.5 ps
   * - mean arrival at registers
     - 220.8 to 256.2 ps
     - 125.7 to 149.3 ps
   * - skew between registers (mean arrivals)
     - 35.4 ps
     - 23.6 ps
   * - setup WNS, TNS
     - +1.2 ps, 0
     - \-
   * - hold WNS, TNS
     - \-
     - +8.9 ps, 0

The insertion figures start at the ``clk`` port and include about 36 ps of
the SDC's driving cell. From the pin the tile's own insertion is about
220 ps mean and 235 ps late, inside the 250 ps share of the budget. Counted
with the port model the late mean is 256 ps, 6 ps over it. The skew of
35.4 ps is inside the tile's 50 ps share. ``report_clock_skew`` gives 148 ps
at SS, but it pairs a register with a clock gate's own clock pin, which sits
about 110 ps ahead of its registers by design. SLVT stays at 4.0% of 49,536
cells.

With the gates clocked early, the enable paths from the static ``tile_id``
port into the sample store's clock gates failed by 126.1 ps before repair,
and by 19.4 ps after it with RVT gates (69 ps setup time). The script now
swaps the 77 gates to ``ICGx1_ASAP7_75t_L`` (47.6 ps) before the tree, and
repair closes with +3.0 ps on those enables.

Routing
=======

Global routing had no overflow (M2 49.7%, M3 42.8% used, 270,956 um). At
global route setup was -53.4 ps (TNS -1,689.8) before repair; after the
repair and an incremental reroute it was -8.7 ps at SS (TNS -36.8, ending at
``u_clip/cross_product[27]``) and hold +8.7 ps at FF. Detailed routing left
14,632 violations after iteration 0, 1,913 after iteration 1 and 1,323 after
iteration 2, most of them M2 end-of-line keep-outs (747), and was stopped at
30% of iteration 3 after 68 minutes.

What was not run
================

No routed database exists yet, so there is no extracted timing, DRC count or
sign-off run. Shift mode was not timed after the tree. The swap of the clock
gates to LVT has not been through the ``equiv`` and ``rtl`` checks. The
timing of the static ``tile_id`` with the full 600 ps port budget is what
made the gate enables critical, and its +3.0 ps is thin.
