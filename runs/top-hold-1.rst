=============================================================
top-hold-1: hold cells at their cause, judged at global route
=============================================================

Release 1.0's top (top-mend-2) carries 2,408 hold cells: 2,312 from
top-route-7's global route, 85 from its ECO, 9 shift-mode reset bypass
buffers and 2 from later stages. Its own cells total 43,991 and
7,194.6 um2 (``make cell-classes`` on ``build/cfr_top/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic
     - 27,553
     - 3,323.5
   * - registers
     - 5,651
     - 2,059.8
   * - clock tree
     - 1,495
     - 249.4
   * - hold cells
     - 2,408
     - 175.5
   * - other repair buffers
     - 6,884
     - 1,386.4

This record covers the trials that looked for the cause of those cells
and the flow changes that came of them. Each trial ran the flow's clock
tree stage and global route, or global route alone, by script in a scratch
folder on a copy of top-route-7's placement (``build/cfr_top/4_place.odb``),
on four threads. None of them is a database of the flow.

Where the hold cells stand
==========================

Counted on top-route-7's global route database by the pin that each cell
feeds, with chained cells followed to their sink:

.. list-table::
   :header-rows: 1

   * - Sink
     - Cells
     - Launched by
   * - AXI4-Lite register D pins
     - 703
     - the ``s_axil`` ports (660), the loader (33)
   * - delay line write-data registers (``u_ram_high``, ``u_ram_low``)
     - 582
     - the input stage's beat-gated registers
   * - tile inputs, all in row 0
     - 636
     - the bus pipes
   * - scan inputs of spine registers
     - 299
     - mostly the same unit
   * - other D pins
     - 92
     - bus pipes, loader, output stage

Every group fails at FF only with the 5% derate on clock branches that
share no path, and passes without it by 11 to 25 ps (median of each
group). Three structures set the gaps:

- Every register pin that missed hold got a buffer of its own, so one
  AXI4-Lite write-data port that feeds eight registers took eight
  buffers, each a ``BUFx2`` of about 15 ps at FF, added in as many rounds as
  the miss needed.
- The beat-gated input stage registers of beats 4 to 6 arrive about 48 ps
  (SS, no derate) before the write-data registers they feed, which arrive
  30 ps after the rest of the spine. The write-data registers' leaf nets
  share the tree nets that the SRAM clock taps load with their long wires.
- The tiles' registers arrive about 57 ps after the bus pipes at SS and at
  FF. Their clock path from the port is about a third wire at SS and half
  at FF, against a tenth for the spine's, and it shares no path with the
  bus pipes' clock.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold cells at global route
     - Setup / hold at global route
   * - top-route-7 (reference)
     - \-
     - 1,613 + 699 = 2,312 (``BUFx2``), 168.5 um2
     - +0.4 / +5.0 ps
   * - A
     - one cell for all the misses on one net; the smallest of ``BUFx2``,
       ``HB2xp67``, ``HB3xp67`` and ``HB4xp67`` that covers the miss within
       the pin's setup room
     - 932 + 593 = 1,525
     - +0.4 / +3.9 ps
   * - B
     - A, with the first pass aimed at the second pass's 10 ps limit, and
       late leaf nets moved up their tree in the clock tree stage
     - 1,288 + 10 = 1,298 (742 ``BUFx2``, 556 hold cells), 102.4 um2
     - -4.7 / +6.0 ps
   * - C
     - B, with tile views that carry the derates, SRAM clock taps beside
       the driver of the tapped net, gated groups brought to the ungated
       registers, and slow clock leaves split at TT
     - 1,443 + 17 = 1,460 (620 ``BUFx2``, 838 hold cells), 122.5 um2
     - -0.9 / +9.8 ps

In B the worst setup paths end at the input stage's beat gate enables and
its ``bc_x_data`` registers (-4.7 and -3.8 ps), as in every top run so far,
which the ECO's swaps have always closed. B's cells by sink: 335 at the
delay line's write-data registers, 187 at AXI4-Lite registers, 523 at tile
inputs, 223 at scan inputs and 30 elsewhere. Sharing cut the AXI4-Lite
group to a quarter. The delay line and tile groups follow from the clock
arrivals and need the tree changes of C.

The tile's views
================

The tile's timing views read hold at the tile inputs up to 9.8 ps, and
setup out of the tiles up to 32.6 ps, better than flat timing. The cause is
``write_timing_model``, which writes every arc without the OCV derates:
views written with derates of 1.0, 0.95/1.05 and 0.5/1.5 are the same file.
The top derates the model's delay arcs, but never its setup and hold
values, so the tile's own clock and input paths lose their derate. The
output arcs scale the driver's table with the load and leave out the
tile's wire to its pin, and the views assumed an ideal clock ramp at the
tile's clock pin.

``flow/top/tile_views.tcl`` now gives the clock pin the transition that
the tile's root buffers see in flat timing, measures every setup and hold
value again with the derates on, and measures each output table at the pin
for loads of 0 to 64 fF, one session for each load. On top-mend-2, against
flat timing over the tile pins with the worst slack:

.. list-table::
   :header-rows: 1

   * - View minus flat (ps)
     - Old views
     - New views
   * - FF hold, 300 pins
     - +3.75 to +9.79
     - -7.25 to +0.18
   * - FF setup, 77 pins
     - +3.78 to +32.57
     - -6.21 to +0.15
   * - SS setup, 76 pins
     - +3.07 to +26.69
     - -7.86 to +0.46

The new views never read better than flat timing by more than 0.46 ps, so
the margins that the top's repairs carried for them are no longer needed.
They do not meet the 3 ps agreement: they read up to 7.9 ps worse at the
worst paths, and up to 36 ps worse on SS hold paths with over 80 ps of
slack, because the model's checks assume an ideal data ramp at the pin.
Check tables indexed by input slew read up to 8.3 ps better than flat on
pins with long internal wires, so they were not kept. The TT view and
shift mode were not compared.

Trial C
=======

C ran the clock tree stage and global route of the present flow on
top-route-7's placement, with the new tile views. The clock tree stage
split 3 leaf nets for 7 register clock pins over 50 ps at TT, and found no
gated group more than 10 ps before the ungated registers at SS, so it added
no delay ahead of a gate. Its cells by sink: 684 at tile inputs, 345 at the
delay line's write-data registers, 167 at AXI4-Lite registers, 221 at scan
inputs and 41 elsewhere. The tile group grew by 161 over B because the new
views read the tiles' input hold with the derates (3.7 ps worse on average
at FF, and never better than flat timing). The delay line group did not
move: the taps beside the driver left the write-data registers as late as
before.

Over the trials the hold cells fell from 2,312 to between 1,298 and 1,460,
and their area from 168.5 um2 to 102.4 um2 (B) and 122.5 um2 (C). The goal of 600 is not
met. What is left follows from the clock arrivals, not from the repair:

- The tiles' registers arrive about 57 ps after the bus pipes, and the two
  clock paths share nothing, so their 5% derates do not cancel. Clocking
  the bus pipes that drive the tiles from the H-tree, or speeding up the
  H-tree so that the tiles arrive with the spine, would cut both.
- The delay line's write-data registers arrive after the rest of the spine
  for a cause that the SRAM taps do not explain. The leaf nets of those
  registers are the next thing to trace.

Not run: detailed route, extraction and sign-off on any trial. The trials
ran on top-route-7's placement, not on the placement of the present flow,
which also feeds the rails beside the macros at the power grid stage. In
the rebuild below, the clock tree stage stopped with GRT-0116 (congestion)
at an incremental route that only gives the trees their parasitics. That
route now lets overflow through, and the global route stage routes in full
as before.

Rebuild from an empty build folder
==================================

A build folder of its own was started empty for the next release.
``make tile-gds`` made the tile there in 52 min 31 s at the Makefile's
thread counts, with tile-route-4's router counts (13,769, 2,059, 1,458, 53
and 0) and ECO figures (setup +10.1 ps, hold +5.6 ps). Its netlist and
SPEF equal tile-route-4's, past their headers. ``make top-groute`` then
took the top through synthesis, floorplan, power grid (three strap pairs
at the rail ends beside macros, as the mend stage used to add), scan and
placement. Its clock tree stage stopped twice: once at the congested
incremental route above, and once when it was stopped for the fixes that
the review of this change called for (the design review, H1, H3, H5 and
H9). The split of slow leaves now runs before the roots' balance and the
SRAM taps, padding buffers that a moved leaf leaves without a load are
removed, every gated group over 10 ps early gets at least one buffer, and
the hold cells' SS delays are those of their slow fall at about 2 fF. The
stage was running again when this record was written. Trial C ran before
these fixes.
