==========================================================================
top-route-5: SRAM input registers and the scan order, to global route
==========================================================================

The whole design was rebuilt from committed files on a new machine: the
tile through its final database and views (``make tile-gds top-tile-lef
top-tile-libs``), and the top from synthesis through global route (``make
top-groute``), with the SRAM input registers of commit ``c0bd6ec`` and the
flow changes of this record. The tile's detailed route gave the same
violation counts as tile-route-4 (1,458, 53, 0), and ``signoff run
signoff/cfr_tile.toml`` on it gave SIGNOFF PASS (setup +13.7 ps, hold
+3.0 ps, 49,243 synthesized cells, die 12,555 um2 against the goal of
12,560 um2). The top
was not routed in detail: its global route left setup at -29.0 ps and put
1,286 hold buffers in the delay line's channel, which is where
top-route-4's detailed route stalled. Timing is at SS and FF with 5% OCV on
estimated parasitics; each figure names the log that gave it.

What changed against top-route-4
================================

- Every SRAM wrapper registers its macro's enables, address and write data
  (898 flops in all), and the placement stage locks each register in the
  free sites nearest its pin row, within 14 um of the macro's pin edge,
  before global placement (``place: 898 SRAM input registers locked beside
  their pins``).
- The clock tree stage feeds each SRAM's clock pin from the first tree
  level above its input registers' leaf net that gives a lead of at least
  60 ps at FF.
- Each compute chain runs from ``scan_in[k]`` through tile k's two chains
  and then the top's own flops, as the RTL connects the tile. The func
  constraints make setup from ``scan_in`` and to ``scan_out`` a false path.
- The clock tree stage regroups each chain's top flops by clock leaf net
  (see below).
- Global route's setup repair no longer removes buffers: with removal, the
  stage stopped with ``GRT-0229`` (an edge usage of 65535) under incremental
  routing.
- A clock report by group (tiles, spine, host, each SRAM's clock pin and
  lead) closes the clock tree stage and global route.

Clock tree stage
================

The stage ran three times on the same placement. The first kept
top-route-4's scan order and leaf padding:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Hold buffers
     - On SI pins
     - Spine at SS (ps)
   * - scan order of the scan stage, leaves padded to the latest
     - 7,153
     - 5,658
     - 574.0 to 628.0
   * - chains regrouped by leaf net, leaves padded to the 95th percentile
     - 3,245
     - about 1,800
     - 567.6 to 620.0

Hold buffers at the SRAMs' own pins all but vanished (30 at the delay line
registers' D pins in the first run). Most of the rest stood on the SI pins
of chain neighbours that hang on different leaf nets. Regrouping each chain
so that the flops of one leaf net follow each other took the leaf changes
from about 260 to about 75 a chain. A trial order that also went from later
to earlier leaves left the violations as they were: on the bare trees 351
of the 395 violating SI links at FF joined leaves whose arrivals differ by
less than 5 ps, so the miss comes from the 5% derate on the clock paths
below the point where the two leaves part, not from skew.

Padding every leaf net to the latest one put the whole spine late, since
the input stage's beat-gated registers, now beside the delay line, came
out up to 100 ps after the ungated ones. A second run that moved late
gates up their tree made it worse (leaf means up to 620.3 ps) and was not
kept. The third pads to the 95th percentile of the leaf means.

From ``logs/5_cts.log`` of the third run::

   cts: pass 0, 589 leaf nets of clk, register means 472.8 to 593.8 ps, target 585.6 ps
   cts: 951 leaf delay buffers on clk
   cts: u_datapath/u_delay_line/u_ram_low/u_macro leads its 264 input registers by 73.2 ps at FF, 124.9 ps at SS
   cts: u_datapath/u_delay_line/u_ram_high/u_macro leads its 264 input registers by 65.7 ps at FF, 108.6 ps at SS
   cts: chain 0, 335 top flops, leaf changes 258 before and 52 after
   [INFO RSZ-0046] Found 2244 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3245 hold buffers.
   cts: SS tile  registers 577.3 to 613.3 ps (16 tile pins)
   cts: SS spine registers 567.6 to 620.0 ps (5360 registers)
   cts: SS host  registers 576.7 to 616.8 ps (291 registers)

Global route
============

From ``logs/6_1_groute.log``::

   route: global route, before repair      setup -65.3 ps, hold -40.6 ps, no overflow
   [INFO RSZ-0038] Inserted 1667 buffers in 1255 nets.
   route: global route after slew repair   setup -75.8 ps, hold -32.5 ps
   hold: 628 buffers put by hand
   hold: 244 buffers put by hand
   worst slack max -29.0, TNS -184.3; worst slack min -1.2
   route: SS tile  registers 531.2 to 578.5 ps (16 tile pins)
   route: SS spine registers 571.1 to 670.5 ps (5360 registers)
   route: SS host  registers 577.4 to 620.5 ps (291 registers)
   route: SS tile clock pins 361.9 to 375.9 ps
   route: FF SRAM u_datapath/u_delay_line/u_ram_high/u_macro    clock pin 332.2 ps, lead 73.0 ps

The setup misses are the input stage's beat gate enables (-29.0 ps) and
the output stage's slot registers (-21.6 ps). On the global route the
spine's registers came out up to 50 ps later than the stage's estimate and
the tiles' 35 ps earlier, because the leaf nets run on M2 and M3 and the
H-tree on M4 to M7, while the stage estimated every clock wire as M5.
Spine and tiles then stood 100 ps apart, and the skew between the input
stage and the delay line registers called for 673 hold buffers at those
registers' D pins. In the 36 um channel between the delay line's SRAMs
stood 1,286 hold buffers in all (top-route-4: about 1,073).

A trial that routed the clock's non-leaf nets on M6 and M7 only, from the
same clock tree stage, gave setup -249.2 ps before repair against -65.3 ps
and was not kept.

Fix for the next run
====================

The clock tree stage judges the leaf padding, the roots' balance and the
SRAMs' taps on a global route of its own, under incremental routing, and
delays the H-tree at its root when the spine cannot come down to the
tiles (top-route-6).

Not run
=======

Detailed route, ECO, final database, GDS, views, flat timing, scan
flushes and sign-off of the top.
