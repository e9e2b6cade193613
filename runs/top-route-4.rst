==========================================================================
top-route-4: the rebuilt clock trees into detailed route
==========================================================================

The top was taken from top-route-2's placement (the same placement
database and scan chains as top-route-3) through the clock tree stage and
global route (``make top-groute``), and into detailed route by ``make
top-gds TOP_ECO=swap``, on commit ``dbf73d4``. The detailed route did not
converge: after twelve iterations and about 4 h it still had 356
violations, all in the channel between the delay line's two SRAMs, and it
was still running, on about one core, when this pass had to end. No
routed database, ECO, final database, GDS, views, flat timing or sign-off
came from this run, so the top's final database is still top-route-2's. Timing is at SS and FF with 5% OCV on estimated
parasitics; the figures name the log that gave them.

What changed against top-route-3
================================

- The root delay buffers of the clock tree stage are BUFx12f, as the
  designed buffers are. With BUFx4, the last of the host root's buffers
  drove the wire to the host tree at 381.2 ps of slew (top-route-3, global
  route). The host root now takes 12 of them (7, then 5) where it took 5
  BUFx4; the first is taken at 30 ps a buffer and measured at 16.7 ps.
- Global route mends hold a second time after its last route, down to
  10 ps of slack with the same 30 ps of setup room: on top-route-3 the
  first pass, which reads the incremental route's estimates, left the
  delay line SRAMs' data pins at -11.7 ps after the route's end, and on
  top-route-2 the worst hold fell by 8.8 ps from global route to the
  extracted wires.
- The ECO has a swap-only mode (``TOP_ECO=swap``): threshold-voltage
  swaps on the drivers of slew violators and on the cells of failing setup
  paths, which need no new wire, and then the database is written with
  what is left.

Clock tree stage
================

From ``logs/5_cts.log`` (about 20 minutes)::

   cts: 560 leaf delay buffers on clk
   cts: SS mean arrival: tile registers 595.1 ps, spine registers 544.5 ps, host registers 345.5 ps
   cts: 0 delay buffers on the spine root, 12 on the host root
   cts: SS spine registers 531.1 to 564.4 ps, host registers 535.6 to 572.9 ps
   cts: FF spine registers 312.5 to 344.8 ps, host registers 333.6 to 360.0 ps
   worst slack max -82.3, TNS -3538.0; worst slack min 13.7 (6,593 hold buffers)
   hold: shift mode, worst hold from rst_n 129.3 ps after 0 bypass buffers
   hold: shift mode, worst hold from axil_rst_n -98.6 ps after 0 bypass buffers
   hold: shift mode, worst hold from axil_rst_n 21.9 ps after 9 bypass buffers

Global route
============

From ``logs/6_1_groute.log`` (about 40 minutes)::

   route: global route, before repair       setup -25.4 ps, TNS -577.9 ps, hold -21.0 ps
   repair_design: 1,729 buffers on 1,277 nets, 57 cells resized
   route: global route after slew repair    setup -28.5 ps, TNS -656.0 ps, hold -38.8 ps
   repair_timing: 3 buffers, 18 cells resized
   hold: 1131 buffers put by hand (508, 499, 123, 1)
   hold: 363 buffers put by hand (360, 3), the second pass to 10 ps
   no overflow, 14.86% of the tracks
   worst slack max 0.3, TNS 0.0, worst slack min -2.2, TNS -2.2
   4 pins over the slew limit, up to 349.4 ps (a repair buffer at the
   delay line's high SRAM); none on a clock net

The host clock's slew misses of top-route-3 are gone. Clock arrival at SS,
late, on this database's global-route parasitics (a probe script outside
the flow, reading 6_1_groute.odb with the SS libraries and the func SDC):
the spine's 4,454 registers 516.3 to 598.9 ps, 147 of them after 580 ps,
the tile clock pins 365.7 to 379.5 ps, the SRAM clock pins 487.9 to
555.7 ps. The latest registers are column 3's bus pipe (``corr_column``,
``ld_addr``), ``u_turn_y1`` and the output stage, on leaf nets that the
clock stage had padded with delay buffers to 550 ps on placement
estimates: their long leaf wires read up to 45 ps later with the global
route. The clock stage pads every leaf net on placement estimates only.

Detailed route
==============

From ``logs/6_2_droute.log`` (twelve threads)::

   iteration  violations  elapsed
   0          15,874      43 min
   1           4,057      50 min
   2           3,488      23 min
   3             998      23 min
   4             710      12 min
   5             665       8 min
   6             645      10 min
   7             590       9 min
   8             566      14 min
   9             500      11 min
   10            388      12 min
   11            356      18 min

top-route-2's route had 12,937, 2,536, 1,935 and 76 after its first four
iterations and was clean after 2 h 33 min. From the fifth iteration on,
this route worked one region alone on about one core. Its report after the
fifth iteration (``reports/6_route_drc.rpt-5.rpt``) put all 665
violations, and its report after the tenth all 388, in x 400 to 440 um, y 0 to 40 um (301 end-of-line keep-out, 169
shorts, 74 end-of-line spacing, 62 metal spacing, 50 cut spacing, 9 cut
shorts, on M2 to M4), among hold buffers on the nets of the delay line's
low SRAM and the output stage. That window is the 36 um channel between
the low SRAM (x 383.2 to 416.4 um) and the high SRAM (x 452.3 to
485.6 um), which both SRAMs' pins face. A probe of the global route
databases (instances whose origin lies in the window, by name, outside the
flow) counted:

=============  ===============  ==================  ==================
run            clock stage      global route hold   leaf delay buffers
               hold buffers     buffers
=============  ===============  ==================  ==================
top-route-2    453              0                   (none made)
top-route-3    472              523                 64
top-route-4    472              601 (554 + 47)      64
=============  ===============  ==================  ==================

with about 2,600 other cells in the window in each. Of the 1,494 buffers
that this run's global route put in for hold, 507 drive an SRAM input
directly.

Cause, as read
==============

The SRAMs want 50 ps of hold at their inputs. Across global route's slew repair
(1,729 buffers at the 35% margin) worst
hold went from -21.0 to -38.8 ps; ``mend_hold`` then put each of
its BUFx2 at the pin that it mends, so about 600 of them landed in the
channel in front of the SRAMs' pins, beside the clock stage's 472, where
top-route-2 routed clean with the clock stage's 453 alone. The clock stage
now also brings every leaf net, those of the registers that launch into
the SRAMs among them, to one late arrival (the SRAM clock pins read 548.3
and 555.7 ps at global route), which leaves the SRAM inputs no skew to
spare.

A trial of the first remedy
===========================

The clock tree and global route stages were run once more (outside the
flow's build folder, from the same placement) with one change to the
clock tree stage: the delay line's two SRAMs hung one clock buffer level
higher (on ``clknet_3_6_0_clk_spine_2_out_regs`` instead of the leaf
buffer's input net). The change was taken back afterwards and is not in
the committed scripts. From that trial's logs::

   clock stage: 6,445 hold buffers (6,593 in this run); worst slack max -81.1, min 13.4
   global route: hold 873 + 317 buffers put by hand (1,131 + 363 in this run)
   worst slack max -7.7 (the high SRAM's wd_in[115], a write-data setup),
   TNS -11.1, worst slack min 5.9, no overflow, 2 pins over the slew limit

The same probe counted 534 global route hold buffers in the channel (484 +
50), against 601 in this run, with the clock stage's 468. One level earlier
took about a tenth of the buffers out of the channel and cost the SRAMs'
write data its setup, so it is not enough alone, and the detailed route
was not tried on it.

What comes next
===============

- Find why the delay line SRAMs' write inputs need so much hold and so
  little setup at once (not yet traced: the high SRAM's write data may
  come across the low one), and give those inputs room: hold buffers back from
  the pins, along each net, rather than at the pin, and the write data's
  registers nearer the pins.
- Judge the leaf nets' padding on global-route parasitics as well: 147
  spine registers read after 580 ps there and 28 after 590 ps.
- Then route again. Not run in this pass.
