==========================================================================
top-route-3: the top's clock trees rebuilt for late arrival, to global route
==========================================================================

The top was taken from top-route-2's placement (same scan chains, sha of
``scan_chains.txt`` unchanged, placement database copied from that run,
whose inputs are unchanged) through a rebuilt clock tree stage and a
rebuilt global route stage. The detailed route was not started in this
pass: it takes about 2 h 40 min at twelve threads on this machine, and
would have ended after this pass had to stop. Figures are from
``logs/5_cts.log`` and ``logs/6_1_groute.log`` of this run; timing is at SS
and FF with 5% OCV on estimated parasitics.

Why the clock tree stage changed
================================

On top-route-2's routed wires (flat timing, SS, late arrival) the top's
registers arrived at 562.8 to 658.9 ps, against 590 ps for every register
of ``clk`` and 100 ps of skew across the block. A probe of the routed
database (arrival at every spine register, grouped by the net that clocks
it) put all the late registers behind the input stage's 16 beat clock
gates: the gates shared one leaf buffer (fanout 16, 47 fF, 88 ps of slew,
48 ps of wire to the farthest gate), and behind each gate two more levels
of buffers. The ungated registers arrived at 563 to 570 ps. The stage had
balanced on the mean of early and late arrival, which the flat check does
not judge; the late arrival of the same register was 89 ps after its early
one at the clock stage's estimate.

What the stage does now
=======================

- Arrivals at SS are read late (``arrival_max_rise``, with the SDC's
  derates), as the flat check judges them.
- The spine's branch starts at a BUFx12f of its own beside the clock port,
  so that the trunk's first buffer drives the H-tree alone, and has two
  buffers (at 115.73, 56.27 and 237.78, 56.27 um) instead of four. The host
  clock's copy follows it.
- The 21 clock gates of the spine hang on a branch of their own
  (``clk_spine_gates``, at their centroid 358.64, 43.12 um), built by the
  tree builder as one more clock net, and are then moved along the tree
  within 150 um by their registers' arrival (the host's gates stay within
  80 um).
- Every net that clocks registers of ``clk`` gets delay buffers (BUFx4)
  beside its driver until the mean of its registers comes up to the latest
  net's mean as it stood before any was added (8 ps of overshoot at most).
- The spine's root is then balanced to the tiles unless its latest register
  would pass 575 ps; root delay buffers go beside the net's driver.

Attempts at this stage, in order (each a full run of the stage):

=====================================  ===================================  ==================================
change                                 spine registers, SS late (estimate)  after the stage's repair
=====================================  ===================================  ==================================
top-route-2's stage                    553.7 to 608.0 (mean of early/late)  setup -34.8 ps
late arrivals, gates moved twice       590 to 702                           stopped before repair
gates on their own branch, root delay  560 to 630                           stopped before repair
beside the first load
leaf nets to the latest mean, target   1,341 leaf buffers in 3 passes,      stopped
moving with the latest net             spine mean 585, overshoot at root
leaf nets to the latest mean, fixed    531.1 to 564.4                       setup -82.3 ps, hold +13.7 ps
target (kept)                                                               (6,662 hold buffers)
gated registers aimed 30 ps late,      513.4 to 633.2                       setup -142.0 ps
third quartile as target
=====================================  ===================================  ==================================

The kept stage (this run)::

   cts: 21 spine clock gates on their own branch from 358.64 43.12
   cts: pass 0, 538 delay buffers on 411 leaf nets, 29.7 ps a buffer
   cts: 560 leaf delay buffers on clk
   cts: spine mean 544.5 ps, latest 564.4 ps, target mean 555.2 ps
   cts: 0 delay buffers on the spine root, 5 on the host root
   cts: SS spine registers 531.1 to 564.4 ps, host registers 524.2 to 571.5 ps
   cts: SS gen_tile[0].u_tile/clk   pin 409.8 ps, registers about 595.8 ps
   worst slack max -82.3, TNS -3538.0; worst slack min 13.7

The tile pins arrive at 408.3 to 410.0 ps (late); this stage's estimate
of the tiles' registers (pin plus the model's clock tree paths) is
594.2 to 596.0 ps, where top-route-2's routed tiles were measured flat at
548.7 to 592.7 ps. The worst setup paths after the stage's repair are the
beat gates' enables (``gen_buffer[1].gen_beat[7].u_beat_gate/u_icg/ENA``,
-82.3 ps): each gate is now clocked about 86 ps before its registers (the
gate and two levels of buffers), and its enable comes from
``s_axis_tvalid`` with the port's 400 ps budget, over 250 ps of wire
across the input stage.

Two weaknesses of this stage are left:

- The host root's delay buffers (BUFx4) stand beside the copy's last
  buffer and drive the long wire to the host tree's root: 349 ps of slew
  at the host's clock gates after the stage, and 380.2 ps at
  ``clkbuf_regs_1_/A`` at global route, against 320 ps. The root's delay
  buffers need the drive of the designed buffers (BUFx12f). Not yet
  changed or run.
- 6,662 hold buffers at this stage, against 4,899 in top-route-2, since
  the spine now runs ahead of the tiles.

Global route
============

The stage now:

- repairs slew with a 35% margin and capacitance with 15%. With
  global-route parasitics, every repeater made the global router reroute
  the nets around it, in incremental mode or not, and repair_design sat
  20 minutes on its first nets (seen twice, by a stack trace of the
  process); it now runs on placement parasitics, and the global route is
  run again over the repaired placement;
- no longer mends test-mode hold: that moved to the end of the clock
  tree stage (below).

Shift-mode hold on the reset ports
==================================

``mend_shift_hold`` lays test mode over func's constraints (test mode held
at 1, the reset ports' hold exceptions lifted, their shift input delays
set) and puts a chain of BUFx2 between each reset port and its loads until
the worst hold from the port is 8 ps over the limit at SS and FF. On
top-route-2's clock tree database, with placement parasitics, it measured
-118.0 ps from ``axil_rst_n`` (sign-off had -120.2 ps) and +45.8 ps after
11 buffers; ``rst_n`` had +125.9 ps. Run inside the global route stage,
first after func's hold mending under incremental routing and then after
the slew repair, it put its 11 buffers in and then stopped the stage both
times with a Tcl list error while putting func's settings back (test mode
at 0, the reset ports false), though the same procedure alone on the same
clock tree database ran through. It now runs last in the clock tree
stage, which writes its database next and ends, so nothing has to be put
back.

The two stopped global routes gave, before repair: no overflow after the
extra iterations, setup -41.0 ps (TNS -1,360.8 ps), hold -36.3 ps; after
the slew repair (1,335 slew violations at the 35% margin, 1,733 buffers on
1,279 nets) and a second global route: setup -30.9 ps, hold -36.5 ps, one
pin over the slew limit (the host clock root above) and one output 1.8 fF
over its capacitance limit; repair_timing reached -11.3 ps (7 endpoints,
beat gate enables), and func's hold mending put 1,005 buffers in three
rounds.

Result of this run
==================

The clock tree stage, with the shift chain at its end::

   hold: shift mode, worst hold from rst_n 155.9 ps after 0 bypass buffers
   hold: shift mode, worst hold from axil_rst_n -116.2 ps after 0 bypass buffers
   hold: shift mode, worst hold from axil_rst_n 43.4 ps after 11 bypass buffers

From ``logs/6_1_groute.log`` (about 37 minutes)::

   route: global route, before repair       setup -38.2 ps, TNS -1,268.8 ps, hold -36.9 ps
   repair_design: 1,733 buffers on 1,279 nets (1,335 slew violations at the margin)
   route: global route after slew repair    setup -42.6 ps, TNS -1,027.7 ps, hold -37.2 ps
   repair_timing: 6 buffers, 18 cells resized, setup +1.0 ps
   hold: 1042 buffers put by hand (522, 419, 101)
   no overflow after the final incremental route, 14.85% of the tracks
   worst slack max 1.5, TNS 0.0, worst slack min -11.7, TNS -26.4
   37 pins over the slew limit: 31 on the host clock tree (up to 381.2 ps at
   clkbuf_regs_1_/A), the rest on repair buffers at the delay line's low
   SRAM (364.1 ps) and in the input stage (353.0 ps)

Clock arrival at SS, late, on this database's global-route parasitics (a
probe script outside the flow, reading 6_1_groute.odb with the SS
libraries and the func SDC): the spine's 4,454 registers 515.9 to
592.4 ps, the tile clock pins 380.2 to 393.9 ps, the SRAM clock pins
487.0 to 553.3 ps. Not run: detailed route, ECO, final, GDS, views,
flat timing and sign-off on this run.
