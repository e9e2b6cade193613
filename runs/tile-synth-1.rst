============================================
tile-synth-1: first synthesis of the tile
============================================

``make tile-synth tile-cells`` synthesized ``cfr_tile`` hierarchically in
ORFS with LVT first, no stock adder map and DFFHQx4 barred, at the SS corner
for a 1000 ps clock. ``flow/tile/unit_cells.tcl`` counted the cells of each
unit in the netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - First synthesis (cells)
     - Flops
   * - coefficient register file
     - 7,000
     - 6,185
     - 1,392
   * - four multiply-accumulators
     - 16,000
     - 20,216
     - 1,196
   * - clip unit
     - part of 5,000
     - 10,433
     - 781
   * - filter
     - part of 5,000
     - 7,420
     - 808
   * - control and sample retention
     - part of 5,000
     - 4,869
     - 972
   * - edge registers
     - \-
     - 339
     - 164
   * - tile total
     - 28,000
     - 49,462
     - 5,313

The tile is 1.77 times the plan. The register file is close to its estimate
and is not the unit that moves the size most. The clip unit and the filter,
planned at 5,000 cells together with control, take 17,853, because each
splits its 16-bit multiplies into registered 8-bit partial products to meet
1.0 GHz at SS (the clip unit holds fifteen such multipliers, the filter four).

MATRIX_SETS
===========

``MATRIX_SETS`` stays at 2. One set would save about 3,100 cells (half the
register file), which leaves the tile at about 46,000 cells, still far from
28,000. It would also stall the stream for about ten slots at every set
change, against the hitless switch that the requirements ask of a two-set
register file. Three sets would add about 3,100 cells. The size target of
28,000 cells is therefore missed at every allowed value, and the miss is
listed in ``signoff/pending``.

What was not run
================

The count is of the synthesized netlist, before scan, taps and repair.
Equivalence of the netlist with the RTL was not checked in this run.
