=================================
top-place-2: top placed at 1 GHz
=================================

.. image:: top-place-2.png
   :width: 400

``make top-synth top-floorplan top-pdn top-scan top-place top-report``
synthesized ``cfr_top`` with the tile as a black box, read the tile's
abstract and SS/FF timing views written from the placed tile
(tile-place-1), and placed 16 tiles in a 4 by 4 array over the south
spine, five ``fakeram_256x64`` and two ``fakeram7_64x256``, with 17 scan
chains and timing-driven placement. It repeats top-place-1 on the RTL of
commit 5018d07, with signal and clock routing set to M2 to M7 in the
placement script.

Floorplan
=========

The tile from tile-place-1 is 112.05 um square, so the die comes out at
488.6 by 550.5 um with a spine 67.0 um tall, against the plan's 420 by
485 um for 95 um tiles. Every channel between tiles is 10.000 um (12 along
each axis). The channels hold only bus buffers (6,044) and ties.

Results
=======

From ``build/cfr_top/reports/placed_func.txt`` (func mode, SS for setup and
FF for hold, estimated parasitics, ideal clocks)::

   group           setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   clk                   0.0          0.0        0       -8.4        -88.8       32
   axil_clk            327.8          0.0        0       13.6          0.0        0
   max      0.0 ps  u_datapath/u_input_stage/bc_x_data[16]$_SDFF_PN0_/D
   max      2.2 ps  u_datapath/u_output_stage/gen_slot[1].contents[493]$_DFF_P_/D
   min     -7.0 ps  u_datapath/u_delay_line/u_ram_high/u_macro/wd_in[213]
   core 264514 um2, 38348 cells 6523 um2, 21938 taps 640 um2, 23 macros 207507 um2

The worst setup path ends at the ``bc_x`` launch register of the input
stage, with 0.0 ps to spare. The hold misses (32 endpoints) are on the delay
line SRAMs' write-data pins, which the plan budgets hold buffers for at the
pin edges (R9); the flow has no hold repair before the clock tree. In shift mode every path meets setup by over 7 ns and
hold by at least 5.6 ps.

Own cells per unit (``build/cfr_top/reports/unit_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - input stage
     - 4,270
     - 1,083
   * - slot sequencer
     - 336
     - 62
   * - bus pipelines (four columns)
     - 6,960
     - 1,504
   * - turnarounds (three)
     - 1,233
     - 198
   * - delay line
     - 65
     - 12
   * - output stage
     - 6,496
     - 1,104
   * - AXI4-Lite registers and crossing
     - 1,403
     - 290
   * - loader and rotator
     - 5,639
     - 445
   * - counters, set control, reset synchronizers and glue
     - 299
     - 47
   * - top total
     - 26,701
     - 4,745

SLVT cells are 6,692 of the 38,348 placed cells (17.5%), counted from the
database. The top's own logic is 2.0 times the plan's 13,500 cells. The 512-bit
vector buffers of the input and output stages and the column-foot
registers of every bus dominate.

Target check and early sign-off
===============================

``make check-top`` passed the outline (aspect 1.13), ``clk`` at the middle
of the south edge, every signal pin on its side (s_axis west, m_axis east,
the rest south), nothing above M7, all 16 tiles in R0 with pins south, full
scan, and 17 chains from ``scan_in`` to ``scan_out``: chains 0 to 15 hold
280 or 281 elements (the top's flops and tile k's two chains), chain 16
holds the 291 AXI4-Lite flops. On top-place-1 the same check found no
``set_routing_layers`` in the placement script, which led to this run.

``signoff run signoff/cfr_top.toml --early build/cfr_top/4_place.odb``,
with the tile's SS, TT and FF views, passed lock, placement (taps), sdc (21
of 21), constrained (19 of 19) and exceptions (3 of 3), verdict SIGNOFF
PARTIAL. Its first attempt, on top-place-1, stopped because the tile had no
typical view.

What was not run
================

No clock tree, so insertion delay and skew are not measured, and the hold
figures are before any repair. The tile's timing views come from the placed
tile, not a routed one.
