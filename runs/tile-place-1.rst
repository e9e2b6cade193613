==================================
tile-place-1: tile placed at 1 GHz
==================================

.. image:: tile-place-1.png
   :width: 300

``make tile-floorplan tile-pdn tile-scan tile-place tile-report`` took the
synthesized tile (tile-synth-1) through the project's own stages: a square
core at 52% of the synthesized area, every pin on the south edge on M5 with
``clk`` in the middle, M1/M2 rails with M4/M5 straps, 5,313 flops swapped
for scan flops and stitched into two chains by placement, and timing-driven
placement with repair at SS. The picture colours each unit.

Results
=======

From ``build/cfr_tile/reports/placed.txt`` (func mode, SS, 5% OCV,
estimated parasitics, ideal clock)::

   setup WNS 1.2 ps, TNS 0.0 ps
   read port 0 (20 registers):    378.4 ps   8 levels
   read port 1 (20 registers):    373.2 ps   7 levels
   read port 2 (20 registers):    206.8 ps   9 levels
   read port 3 (20 registers):    354.5 ps   6 levels
   cells 46674, cell area 6597.3 um2, taps 47.6 um2, core 12075.8 um2
   utilization 55.0% (cells and taps over the core)
   SLVT 4.0% of cells

Global routing of the placed tile reported no overflow (M2 39.5%, M3 35.1%,
M4 8.4%, M5 3.3% used). The ten worst paths all end in the clip unit and the
filter, between +1.2 and +7.7 ps, with 19 to 27 logic levels:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Levels
     - Start
     - End
   * - 1.2
     - 23
     - ``u_ctrl/filter_valid``
     - ``u_filter/pair_sum[31]``
   * - 2.3
     - 22
     - ``u_cmac0/out_valid``
     - ``u_clip/cross_product[27]``
   * - 3.3
     - 27
     - ``u_ctrl/second_diff_valid_q``
     - ``u_clip/limit_cross[13]``

Synthesis mapped about a third of the cells to SLVT, over the 28% limit.
The placement stage returns every SLVT cell with more than 100 ps of slack
to LVT and repairs again, which leaves 4.0%.

The scan chains hold 2,656 and 2,657 flops. SDFH has only QN, so every link
inverts, and ``build/cfr_tile/scan_chains.txt`` records the order for the
shift test.

Target check
============

``make check-tile`` (``flow/check_targets.tcl``) passed 12 of 12 targets on
``4_place.odb``: square outline, 55.0% utilization, ``clk`` at the middle of
the south edge, all 303 signal pins south on M5, nothing above M5, routing
on M2 to M5, full scan, two chains from ``scan_in`` to ``scan_out`` that
hold every scan flop, balanced to one flop. On ``2_pdn.odb``, before scan,
the same script failed full scan and both chains, as it must.

Early sign-off
==============

``signoff run signoff/cfr_tile.toml --early build/cfr_tile/4_place.odb``
passed lock, placement (taps), sdc (20 of 20), constrained (19 of 19) and
exceptions, with the verdict SIGNOFF PARTIAL.

What was not run
================

No clock tree, so the slack is with an ideal clock, and hold was not
analysed. The placement does not follow the plan's arrangement (register
file in the middle): the placer put the register file on the west side, and
no fence was added because every read port has over 200 ps of slack. The
margin of +1.2 ps is small for the clock tree and routing, and the clip unit
and filter are the paths to watch.
